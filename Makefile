SHELL := /bin/bash
THREADS ?= 4
export TMPDIR := /tmp

OPENROAD := openroad -threads $(THREADS) -no_init -exit

.PHONY: all FORCE
all: slice-place

# A stamp holds the sha1 of a stage's inputs and is replaced only when they change, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)/logs
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, show the end of its log when it fails, and add its wall time to build/stage_times.txt
define run
	@echo '$(subst ','\'',$(2))'
	@start=$$(date +%s); $(2) > $(SLICE_BUILD)/logs/$(1).log 2>&1 || { tail -25 $(SLICE_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$$(date -u +%FT%TZ) baltrum_slice $(1) $$(( $$(date +%s) - start )) s" >> build/stage_times.txt
endef

SLICE_BUILD := build/baltrum_slice
SLICE_FLOW := flow/baltrum_slice
SLICE_ENV := FLOW_BUILD=$(SLICE_BUILD) FLOW_SETUP=$(SLICE_FLOW)/setup.tcl
SLICE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC := constraints/baltrum_slice.func.sdc constraints/baltrum_slice.shift.sdc
SLICE_SCRIPTS := $(filter-out $(SLICE_FLOW)/cts.tcl,$(sort $(wildcard $(SLICE_FLOW)/*)))

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-views slice-clean
.PHONY: ci-slice check-floorplan check-floorplan-bad

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-abstract: $(SLICE_BUILD)/baltrum_slice.lef
slice-views: $(SLICE_BUILD)/baltrum_slice_slow.lib $(SLICE_BUILD)/baltrum_slice_typical.lib $(SLICE_BUILD)/baltrum_slice_fast.lib \
  $(SLICE_BUILD)/baltrum_slice_views.lef

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(addprefix flow/lib/,synth.tcl clock_gate.v abc_delay.script) $(SLICE_FLOW)/setup.tcl)

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/1_synth.v FORCE
	$(call stamp,$< $(addprefix flow/lib/,floorplan.tcl platform.tcl scan_replace.tcl) $(SLICE_SCRIPTS))

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(addprefix flow/lib/,place.tcl platform.tcl rc.tcl dont_use.tcl scan_stitch.tcl report.tcl) \
	  $(SLICE_SCRIPTS) $(SLICE_SDC))

# The views come from the final database and its parasitics, so the top is always built on the
# routed slice. CI makes them from placement instead (SLICE_VIEW_STAGE=3_place).
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_INPUTS := $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_BUILD)/6_final.spef)
SLICE_VIEW_ENV := FLOW_DATABASE=$(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb \
  FLOW_SPEF=$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_BUILD)/6_final.spef)
$(SLICE_BUILD)/views.stamp: $(SLICE_VIEW_INPUTS) FORCE
	$(call stamp,$(SLICE_VIEW_INPUTS) $(addprefix flow/lib/,timing_model.tcl view_checks.py platform.tcl rc.tcl) $(SLICE_FLOW)/setup.tcl $(SLICE_SDC))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/synth.stamp
	$(call run,1_synth,$(SLICE_ENV) yosys -c flow/lib/synth.tcl)
	@grep -E "cells$$|Chip area" $(SLICE_BUILD)/1_synth_cells.txt

# the floorplan stage also writes the abstract, since the pins are fixed from there on
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call run,2_floorplan,$(SLICE_ENV) $(OPENROAD) flow/lib/floorplan.tcl)
	@grep -E "^(outline|scan):" $(SLICE_BUILD)/logs/2_floorplan.log

$(SLICE_BUILD)/baltrum_slice.lef: $(SLICE_BUILD)/2_floorplan.odb

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.stamp
	$(call run,3_place,$(SLICE_ENV) $(OPENROAD) flow/lib/place.tcl)
	@cat $(SLICE_BUILD)/3_place.summary.rpt

# The views are written at one thread, since their margin measurement differs between runs at
# four. Each corner has a session of its own, or the fast view takes the slow clock-to-output.
VIEW_OPENROAD := openroad -threads 1 -no_init -exit
$(SLICE_BUILD)/baltrum_slice_%.lib: $(SLICE_BUILD)/views.stamp
	$(call run,views_$*,$(SLICE_ENV) $(SLICE_VIEW_ENV) FLOW_CORNER=$(if $(filter slow,$*),SS,$(if $(filter typical,$*),TT,FF)) FLOW_VIEW=$* $(VIEW_OPENROAD) flow/lib/timing_model.tcl)

# the abstract that the top is built on, with its supply pins in pieces of 5.4 um
$(SLICE_BUILD)/baltrum_slice_views.lef: $(SLICE_BUILD)/views.stamp
	$(call run,views_abstract,$(SLICE_ENV) $(SLICE_VIEW_ENV) FLOW_VIEW=abstract FLOW_SUPPLY_PIN_PIECE=5.4 FLOW_VIEW_OUT=$@ $(VIEW_OPENROAD) flow/lib/timing_model.tcl)

# CI: synthesis through placement, then constraints, macros and supplies on the placed database
ci-slice: $(SLICE_BUILD)/3_place.odb
	@for mode in func shift; do \
	  $(SLICE_ENV) FLOW_MODE=$$mode $(OPENROAD) flow/lib/ci_check.tcl > $(SLICE_BUILD)/logs/ci_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E "^FAIL|^note|\[WARNING STA|^ci " $(SLICE_BUILD)/logs/ci_$$mode.log; \
	  if [ $$status -ne 0 ] || grep -q "\[WARNING STA" $(SLICE_BUILD)/logs/ci_$$mode.log; then exit 1; fi; \
	done

check-floorplan: $(SLICE_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan-def $(SLICE_BUILD)/2_floorplan.def --def $(SLICE_BUILD)/3_place.def \
	  --setup $(SLICE_FLOW)/setup.tcl

# the check must reject a floorplan with known faults, and reject it for those faults
BAD_FLOORPLAN_FAULTS := "FAIL macro" "FAIL keep-outs" "FAIL pin sides" "FAIL routing layers" "FAIL scan chain 1" "FAIL scan coverage"

check-floorplan-bad:
	@mkdir -p $(SLICE_BUILD)
	@python3 scripts/check_floorplan.py --floorplan-def tests/cases/bad_floorplan.def --def tests/cases/bad_floorplan.def \
	  --setup tests/cases/bad_floorplan_setup.tcl > $(SLICE_BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then cat $(SLICE_BUILD)/check_floorplan_bad.log; echo "expected exit 1, got $$status"; exit 1; fi
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "^$$fault" $(SLICE_BUILD)/check_floorplan_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "bad floorplan rejected: $$(grep -c '^FAIL' $(SLICE_BUILD)/check_floorplan_bad.log) failures"

slice-clean:
	rm -rf $(SLICE_BUILD)

FORCE:

include $(wildcard mk/*.mk)
