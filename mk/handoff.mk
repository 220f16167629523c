HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_TIME_LIMIT ?= 3600
HANDOFF_OPENROAD = timeout $(HANDOFF_TIME_LIMIT) openroad -threads $(HANDOFF_THREADS) -no_init -exit
# timing views at one thread, the only count at which they repeat exactly
HANDOFF_VIEW_OPENROAD = timeout $(HANDOFF_TIME_LIMIT) openroad -threads 1 -no_init -exit
HANDOFF_CORNERS := slow typical fast
corner_of = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# The views are made from the final databases as they stand. make handoff runs no flow stage, so
# make slice-final and make top-final come first, and a missing database stops it.
HANDOFF_SLICE_FINAL ?= build/baltrum_slice/6_final
HANDOFF_TOP_FINAL ?= build/baltrum_top/6_final
HANDOFF_SLICE_INPUTS = $(addprefix $(HANDOFF_SLICE_FINAL).,odb spef v gds)
HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP_FINAL).,odb spef v gds)

HANDOFF_SLICE := $(HANDOFF)/slice/baltrum_slice
HANDOFF_TOP := $(HANDOFF)/top/baltrum_top
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE).lef $(HANDOFF_SLICE).gds $(HANDOFF_SLICE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)_$(corner).lib $(HANDOFF_SLICE)_$(corner).spef) \
  $(HANDOFF_SLICE).func.sdc $(HANDOFF_SLICE).shift.sdc
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP).lef $(HANDOFF_TOP).gds $(HANDOFF_TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef) \
  $(HANDOFF_TOP).func.sdc $(HANDOFF_TOP).shift.sdc

PORT_BUDGETS_TABLE ?= doc/generated/port_budgets.rst
CLOCK_ARRIVALS_TABLE ?= doc/generated/clock_arrivals.rst

.PHONY: handoff handoff-views port-budgets clock-arrival-table handoff-bad port-budgets-bad clock-arrival-table-bad

handoff: handoff-views port-budgets clock-arrival-table
handoff-views: $(HANDOFF)/manifest.txt
port-budgets: $(PORT_BUDGETS_TABLE)

# A stamp holds the hashes of a level's final database and of the scripts that read it, and is
# rewritten only when they change, so the views follow new content and never a new date alone.
define handoff_stamp
	@mkdir -p $(@D)/logs
	@for file in $(1); do \
	  [ -s $$file ] || { echo "FAIL handoff: missing $$file, which the level's final stage writes"; exit 1; }; \
	done
	@sha1sum $(1) $(2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a session writes its view under a temporary name, which is renamed once the session has ended well
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(2) FLOW_VIEW_OUT=$@.partial $(HANDOFF_VIEW_OPENROAD) flow/lib/timing_model.tcl > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/$(1).log; rm -f $@.partial; exit 1)
	@mv $@.partial $@
endef

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@.partial
	@mv $@.partial $@
endef

$(HANDOFF_WORK)/slice.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_SLICE_INPUTS),flow/lib/timing_model.tcl flow/lib/view_checks.py flow/lib/platform.tcl flow/lib/corners.tcl \
	  flow/lib/rc.tcl flow/baltrum_slice/setup.tcl constraints/baltrum_slice.func.sdc constraints/baltrum_slice.shift.sdc)

# the top's constraints are resolved against the slice's own views
$(HANDOFF_WORK)/top.stamp: $(HANDOFF_SLICE)_slow.lib $(HANDOFF_SLICE)_fast.lib FORCE
	$(call handoff_stamp,$(HANDOFF_TOP_INPUTS),$(HANDOFF_SLICE)_slow.lib $(HANDOFF_SLICE)_fast.lib \
	  flow/lib/timing_model.tcl flow/lib/corners.tcl flow/lib/rc.tcl \
	  constraints/baltrum_top.func.sdc constraints/baltrum_top.shift.sdc)

# slice
HANDOFF_SLICE_ENV = FLOW_BUILD=$(dir $(HANDOFF_SLICE_FINAL)) FLOW_SETUP=flow/baltrum_slice/setup.tcl \
  FLOW_DATABASE=$(HANDOFF_SLICE_FINAL).odb FLOW_SPEF=$(HANDOFF_SLICE_FINAL).spef

$(HANDOFF_SLICE).lef: $(HANDOFF_WORK)/slice.stamp
	$(call handoff_session,slice_abstract,$(HANDOFF_SLICE_ENV) FLOW_VIEW=abstract)

# each corner in a session of its own, or the fast view takes the slow clock-to-output
$(HANDOFF_SLICE)_%.lib: $(HANDOFF_WORK)/slice.stamp
	$(call handoff_session,slice_$*,$(HANDOFF_SLICE_ENV) FLOW_VIEW=$* FLOW_CORNER=$(call corner_of,$*))

$(HANDOFF_SLICE).%.sdc: $(HANDOFF_WORK)/slice.stamp
	$(call handoff_session,slice_$*_sdc,$(HANDOFF_SLICE_ENV) FLOW_VIEW=sdc FLOW_MODE=$*)

# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
$(HANDOFF_SLICE)_%.spef: $(HANDOFF_WORK)/slice.stamp
	$(call handoff_copy,$(HANDOFF_SLICE_FINAL).spef)

$(HANDOFF_SLICE).v: $(HANDOFF_WORK)/slice.stamp
	$(call handoff_copy,$(HANDOFF_SLICE_FINAL).v)

$(HANDOFF_SLICE).gds: $(HANDOFF_WORK)/slice.stamp
	$(call handoff_copy,$(HANDOFF_SLICE_FINAL).gds)

# top
HANDOFF_TOP_ENV = FLOW_BUILD=$(dir $(HANDOFF_TOP_FINAL)) FLOW_DESIGN=baltrum_top \
  FLOW_DATABASE=$(HANDOFF_TOP_FINAL).odb FLOW_SPEF=$(HANDOFF_TOP_FINAL).spef \
  FLOW_BLOCK_LIBS_SS=$(HANDOFF_SLICE)_slow.lib FLOW_BLOCK_LIBS_FF=$(HANDOFF_SLICE)_fast.lib

$(HANDOFF_TOP).lef: $(HANDOFF_WORK)/top.stamp
	$(call handoff_session,top_abstract,$(HANDOFF_TOP_ENV) FLOW_VIEW=abstract)

$(HANDOFF_TOP).%.sdc: $(HANDOFF_WORK)/top.stamp
	$(call handoff_session,top_$*_sdc,$(HANDOFF_TOP_ENV) FLOW_VIEW=sdc FLOW_MODE=$*)

$(HANDOFF_TOP)_%.spef: $(HANDOFF_WORK)/top.stamp
	$(call handoff_copy,$(HANDOFF_TOP_FINAL).spef)

$(HANDOFF_TOP).v: $(HANDOFF_WORK)/top.stamp
	$(call handoff_copy,$(HANDOFF_TOP_FINAL).v)

# the top's GDS already holds each slice's GDS, merged by the stream step of make top-final
$(HANDOFF_TOP).gds: $(HANDOFF_WORK)/top.stamp
	$(call handoff_copy,$(HANDOFF_TOP_FINAL).gds)

$(HANDOFF)/manifest.txt: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS)
	@(echo "commit $$(git describe --always --dirty)"; \
	  sed 's/^/source /' $(HANDOFF_WORK)/slice.stamp $(HANDOFF_WORK)/top.stamp; \
	  cd $(HANDOFF) && sha1sum $(patsubst $(HANDOFF)/%,%,$^)) > $@.partial
	@mv $@.partial $@
	@echo "hand-off views in $(HANDOFF): $(words $^) files"

# port budgets
# the slice's budgets are read from its hand-off SDC, which write_sdc made of the committed constraints
PORT_BUDGETS_INPUTS = $(HANDOFF_SLICE).func.sdc $(HANDOFF_SLICE).shift.sdc $(HANDOFF_SLICE)_slow.lib \
  $(HANDOFF_SLICE)_fast.lib $(HANDOFF_WORK)/top.stamp scripts/port_budgets.py scripts/port_budgets.tcl

$(PORT_BUDGETS_TABLE): $(PORT_BUDGETS_INPUTS)
	python3 scripts/port_budgets.py --slice-database $(HANDOFF_SLICE_FINAL).odb --slice-spef $(HANDOFF_SLICE_FINAL).spef \
	  --top-database $(HANDOFF_TOP_FINAL).odb --top-spef $(HANDOFF_TOP_FINAL).spef \
	  --slice-lib SS=$(HANDOFF_SLICE)_slow.lib FF=$(HANDOFF_SLICE)_fast.lib \
	  --slice-sdc func=$(HANDOFF_SLICE).func.sdc shift=$(HANDOFF_SLICE).shift.sdc \
	  --top-sdc func=constraints/baltrum_top.func.sdc shift=constraints/baltrum_top.shift.sdc \
	  --work $(HANDOFF_WORK)/port_budgets --threads $(HANDOFF_THREADS) --time-limit $(HANDOFF_TIME_LIMIT) --table $@

# clock arrivals
# The flat sessions of the clock-arrival check run again here, on the final netlists and parasitics
# and the slice's hand-off views. The check's verdict stands in its own report, and the table is
# written whenever every row of it could be measured.
HANDOFF_FLAT = FLAT_DIR=$(HANDOFF_WORK)/flat FLAT_TOP_NETLIST=$(HANDOFF_TOP_FINAL).v FLAT_TOP_SPEF=$(HANDOFF_TOP_FINAL).spef \
  FLAT_SLICE_NETLIST=$(HANDOFF_SLICE_FINAL).v FLAT_SLICE_SPEF=$(HANDOFF_SLICE_FINAL).spef \
  FLAT_SLICE_LIB_SS=$(HANDOFF_SLICE)_slow.lib FLAT_SLICE_LIB_FF=$(HANDOFF_SLICE)_fast.lib

# The top sessions and the stamps are named as goals too: make would not chain the figures rule
# into itself, and would delete the stamps as intermediate files, so every session would rerun.
handoff_flat_sessions = $(foreach file,$(call flat_sessions,top flat,func,$(1)),$(file) $(dir $(file))session.stamp)

define clock_table
	@python3 checks/clock_arrivals.py --dir $(1) $(2) --report $(1)/clock_arrivals.rpt --table $(3) \
	  > $(1)/clock_arrivals.log 2>&1; \
	status=$$?; \
	tail -4 $(1)/clock_arrivals.log; \
	if [ $$status -gt 1 ] || ! grep -q "^table written to $(3)$$" $(1)/clock_arrivals.log; then \
	  echo "FAIL clock-arrival table: not written (exit $$status, log $(1)/clock_arrivals.log)"; exit 1; \
	fi
endef

clock-arrival-table: $(HANDOFF_SLICE)_slow.lib $(HANDOFF_SLICE)_fast.lib
	$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(HANDOFF_FLAT) $(call handoff_flat_sessions,$(HANDOFF_WORK)/flat)
	$(call clock_table,$(HANDOFF_WORK)/flat,--corners SS FF,$(CLOCK_ARRIVALS_TABLE))

# bad inputs
# Each case must stop with exit status 1 and name its fault: a missing final database, a timing
# view from constraints that drive the clock port, an unparsed line in the slice's constraints and
# in a session's output, and a clock-arrival run with a register that no clock reaches.
define expect_handoff_fault
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(2) > $(HANDOFF_WORK)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(4) ]; then cat $(HANDOFF_WORK)/bad/$(1).log; echo "$(1): expected exit $(4), got $$status"; exit 1; fi; \
	grep -q -e $(3) $(HANDOFF_WORK)/bad/$(1).log || { cat $(HANDOFF_WORK)/bad/$(1).log; echo "$(1): missed $(3)"; exit 1; }; \
	echo "$(1): rejected, $$(grep -m1 -e $(3) $(HANDOFF_WORK)/bad/$(1).log)"
endef

# the driven clock is judged on the placed slice, which the landing checks build
HANDOFF_BAD_DATABASE ?= build/baltrum_slice/3_place.odb

handoff-bad:
	$(call expect_handoff_fault,missing_database,$(MAKE) --no-print-directory handoff-views \
	  HANDOFF=$(HANDOFF_WORK)/bad/views HANDOFF_WORK=$(HANDOFF_WORK)/bad/work \
	  HANDOFF_SLICE_FINAL=tests/cases/handoff_missing/6_final,"^FAIL handoff: missing tests/cases/handoff_missing/6_final.odb",2)
	$(call expect_handoff_fault,clock_driver,env FLOW_BUILD=$(HANDOFF_WORK)/bad FLOW_SETUP=flow/baltrum_slice/setup.tcl \
	  FLOW_DATABASE=$(HANDOFF_BAD_DATABASE) FLOW_VIEW=fast FLOW_CORNER=FF FLOW_SDC=tests/cases/timing_model_clock_driver.sdc \
	  FLOW_VIEW_OUT=$(HANDOFF_WORK)/bad/clock_driver.lib $(HANDOFF_OPENROAD) flow/lib/timing_model.tcl,\
	  "^ERROR clock port clk has slew_max",2)
	@[ ! -e $(HANDOFF_WORK)/bad/clock_driver.lib ] || { echo "clock_driver: the view was kept"; exit 1; }
	$(call expect_handoff_fault,view_checks,python3 flow/lib/view_checks.py tests/cases/view_checks/stock.lib \
	  tests/cases/view_checks/margins_missing.txt $(HANDOFF_WORK)/bad/view_checks.lib 320,"^ERROR no hold margin for d.0. fall at slew 40",1)
	@[ ! -e $(HANDOFF_WORK)/bad/view_checks.lib ] || { echo "view_checks: the view was written"; exit 1; }

port-budgets-bad:
	$(call expect_handoff_fault,missing_top,python3 scripts/port_budgets.py --slice-database $(HANDOFF_SLICE_FINAL).odb \
	  --slice-spef $(HANDOFF_SLICE_FINAL).spef --top-database tests/cases/handoff_missing/6_final.odb \
	  --top-spef $(HANDOFF_TOP_FINAL).spef --slice-lib SS=$(HANDOFF_SLICE)_slow.lib FF=$(HANDOFF_SLICE)_fast.lib \
	  --slice-sdc func=tests/cases/port_budgets/slice.func.sdc --top-sdc func=constraints/baltrum_top.func.sdc \
	  --work $(HANDOFF_WORK)/bad/port_budgets --table $(HANDOFF_WORK)/bad/port_budgets.rst,\
	  "^FAIL port budgets: missing tests/cases/handoff_missing/6_final.odb",1)
	$(call expect_handoff_fault,unparsed,python3 scripts/port_budgets.py --sessions tests/cases/port_budgets \
	  --slice-sdc func=tests/cases/port_budgets/slice.func.sdc --slices u_slice0 \
	  --table $(HANDOFF_WORK)/bad/port_budgets.rst,"^FAIL port budgets: .*unparsed line",1)
	@grep -q "^FAIL port budgets: tests/cases/port_budgets/top-func-FF.txt: unparsed line" \
	  $(HANDOFF_WORK)/bad/unparsed.log || { echo "unparsed: missed the session line"; exit 1; }
	@[ ! -e $(HANDOFF_WORK)/bad/port_budgets.rst ] || { echo "unparsed: a table was written"; exit 1; }

clock-arrival-table-bad:
	$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(filter-out FLAT_DIR=%,$(FLAT_BAD)) FLAT_DIR=$(HANDOFF_WORK)/flat_bad \
	  $(call handoff_flat_sessions,$(HANDOFF_WORK)/flat_bad)
	$(call expect_handoff_fault,clock_table,python3 checks/clock_arrivals.py --dir $(HANDOFF_WORK)/flat_bad \
	  --slices u_slice0 --report $(HANDOFF_WORK)/flat_bad/clock_arrivals.rpt \
	  --table $(HANDOFF_WORK)/bad/clock_arrivals.rst,"^table not written: ",1)
	@[ ! -e $(HANDOFF_WORK)/bad/clock_arrivals.rst ] || { echo "clock_table: a table was written"; exit 1; }
