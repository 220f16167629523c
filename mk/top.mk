TOP_BUILD := build/baltrum_top
TOP_FLOW := flow/baltrum_top
# pinned, so that a run repeats exactly; the slice's back end runs at the same count
TOP_THREADS ?= 8

# The top is built on the slice's final views: the abstract and the slow and fast timing views that
# the slice's own rules write from its routed and extracted database. They are prerequisites of
# the top's stamps, which hold their contents, so the top reruns only when the finished slice or
# the top's own inputs change.
SLICE_LEF ?= $(SLICE_BUILD)/baltrum_slice_views.lef
SLICE_LIB ?= $(SLICE_BUILD)/baltrum_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_BUILD)/baltrum_slice_fast.lib
SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds

TOP_ENV := TMPDIR=/tmp TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB=$(SLICE_LIB) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit

TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv tb/models/fakeregfile_*.v)) \
  $(TOP_FLOW)/synth.tcl flow/lib/clock_gate.v
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(SLICE_LEF) flow/lib/platform.tcl \
  $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl scan_replace.tcl pins.tcl pdn.tcl bumps.tcl)
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/lib/platform.tcl flow/lib/rc.tcl \
  flow/lib/dont_use.tcl $(addprefix $(TOP_FLOW)/,setup.tcl place.tcl pins.tcl scan_stitch.tcl bands.tcl report.tcl) \
  constraints/baltrum_top.func.sdc $(SLICE_LIB) $(SLICE_LIB_FAST)
TOP_BACKEND_COMMON = flow/lib/corners.tcl flow/lib/rc.tcl flow/lib/dont_use.tcl flow/lib/report.tcl \
  $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/clock_report.tcl constraints/baltrum_top.func.sdc $(SLICE_LIB) $(SLICE_LIB_FAST)
TOP_CTS_INPUTS = $(TOP_BUILD)/3_place.odb $(TOP_BACKEND_COMMON) $(addprefix $(TOP_FLOW)/,cts.tcl bands.tcl matching.tcl)
TOP_GLOBAL_ROUTE_INPUTS = $(TOP_BUILD)/4_cts.odb $(TOP_BACKEND_COMMON) $(addprefix $(TOP_FLOW)/,global_route.tcl matching.tcl)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/5_1_global_route.odb $(TOP_BACKEND_COMMON) $(TOP_FLOW)/route.tcl
TOP_ECO_INPUTS = $(TOP_BUILD)/5_route.odb $(TOP_BACKEND_COMMON) flow/lib/platform.tcl flow/lib/extract.tcl \
  $(addprefix $(TOP_FLOW)/,setup.tcl extract_routes.tcl eco.tcl eco_steps.tcl) flow/lib/eco_procs.tcl flow/lib/eco_attempts.sh
TOP_ECO_SLEW_INPUTS = $(TOP_BUILD)/5_3_eco.odb $(TOP_BACKEND_COMMON) flow/lib/platform.tcl flow/lib/extract.tcl \
  $(addprefix $(TOP_FLOW)/,setup.tcl extract_db.tcl eco_slew.tcl eco_steps.tcl) flow/lib/eco_procs.tcl flow/lib/eco_slew_procs.tcl \
  flow/lib/eco_attempts.sh
TOP_VT_SWAP_INPUTS = $(TOP_BUILD)/5_4_eco.odb $(TOP_BACKEND_COMMON) flow/lib/platform.tcl flow/lib/extract.tcl \
  $(addprefix $(TOP_FLOW)/,setup.tcl extract_db.tcl vt_swap.tcl) flow/lib/vt_swap_procs.tcl flow/lib/eco_slew_procs.tcl
TOP_FINAL_INPUTS = $(TOP_BUILD)/5_5_vt.odb $(TOP_BACKEND_COMMON) $(TOP_FLOW)/final.tcl flow/lib/extract.tcl
TOP_GDS_INPUTS = $(TOP_BUILD)/6_final.def flow/lib/stream.py $(SLICE_GDS) $(SLICE_LEF)

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage, show the end of its log when it fails, and add its wall time to build/stage_times.txt
define top_run
	@echo '$(subst ','\'',$(2))'
	@start=$$(date +%s); $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$$(date -u +%FT%TZ) baltrum_top $(1) $$(( $$(date +%s) - start )) s" >> build/stage_times.txt
endef

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-ci top-clean FORCE
.PHONY: vt-swap-bad

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_5_vt.odb
top-final: $(TOP_BUILD)/6_final.gds

# CI runs sign-off's early check on the synthesized netlist
top-ci: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/synth.stamp: FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb $(SLICE_LIB) $(SLICE_LIB_FAST) FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	$(call top_run,1_synth,$(TOP_ENV) yosys -c $(TOP_FLOW)/synth.tcl)
	@cat $(TOP_BUILD)/1_synth_cells.txt | grep -E "cells$$|Chip area"

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_run,2_floorplan,$(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/1_synth.v $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	$(call top_run,3_place,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@cat $(TOP_BUILD)/3_place_summary.txt

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call top_stamp,$(TOP_CTS_INPUTS))

$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call top_stamp,$(TOP_GLOBAL_ROUTE_INPUTS))

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_1_global_route.odb FORCE
	$(call top_stamp,$(TOP_ROUTE_INPUTS))

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_route.odb FORCE
	$(call top_stamp,$(TOP_ECO_INPUTS))

$(TOP_BUILD)/eco_slew.stamp: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call top_stamp,$(TOP_ECO_SLEW_INPUTS))

$(TOP_BUILD)/vt_swap.stamp: $(TOP_BUILD)/5_4_eco.odb FORCE
	$(call top_stamp,$(TOP_VT_SWAP_INPUTS))

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_5_vt.odb FORCE
	$(call top_stamp,$(TOP_FINAL_INPUTS))

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/6_final.def $(SLICE_GDS) $(SLICE_LEF) FORCE
	$(call top_stamp,$(TOP_GDS_INPUTS))

# clock tree, delay matching of the branches and the slice ports, and timing repair
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_run,4_cts,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)
	@cat $(TOP_BUILD)/4_cts.clock.rpt $(TOP_BUILD)/4_cts.summary.rpt
	@grep -E "^(delay|hold buffers|insertion target)" $(TOP_BUILD)/logs/4_cts.log

# global route alone, so that overflow and timing are judged before detailed routing
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/global_route.stamp
	$(call top_run,5_1_global_route,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl)
	@grep -E "^Total|^M[2-7] |worst slack|tns" $(TOP_BUILD)/logs/5_1_global_route.log

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	$(call top_run,5_route,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl)
	@cat $(TOP_BUILD)/5_route.summary.rpt

# setup, hold and slew repair on the extracted routes, and detailed routing of what changed
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_run,5_3_extract,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/extract_routes.tcl)
	$(call top_run,5_3_eco,flow/lib/eco_attempts.sh $(TOP_BUILD)/logs/5_3_eco env $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)
	@grep -E "^(routed|eco|after the eco)" $(TOP_BUILD)/logs/5_3_eco.log

# a second round on the first round's extracted routes, for the slew misses that repair_design's
# wire estimate does not see
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/eco_slew.stamp
	$(call top_run,5_4_extract,$(TOP_ENV) EXTRACT_DB=5_3_eco.odb EXTRACT_SPEF=5_4_routed.spef $(TOP_OPENROAD) $(TOP_FLOW)/extract_db.tcl)
	$(call top_run,5_4_eco,flow/lib/eco_attempts.sh $(TOP_BUILD)/logs/5_4_eco env $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/eco_slew.tcl)
	@grep -E "^(first round|eco|after the second round)" $(TOP_BUILD)/logs/5_4_eco.log

# Vt swaps on the second round's extracted routes, for the last setup misses, with no routing
$(TOP_BUILD)/5_5_vt.odb: $(TOP_BUILD)/vt_swap.stamp
	$(call top_run,5_5_extract,$(TOP_ENV) EXTRACT_DB=5_4_eco.odb EXTRACT_SPEF=5_5_routed.spef $(TOP_OPENROAD) $(TOP_FLOW)/extract_db.tcl)
	$(call top_run,5_5_vt,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/vt_swap.tcl)
	@grep -E "^(routed|vt swap|after)" $(TOP_BUILD)/logs/5_5_vt.log

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: $(TOP_BUILD)/final.stamp
	$(call top_run,6_final,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl)
	@cat $(TOP_BUILD)/6_final.clock.rpt $(TOP_BUILD)/6_final.summary.rpt

# The technology file names its LEF relative to the DEF, so the stream script gives KLayout the
# LEF by its full path instead. Each slice comes from its own GDS, and the fakeregfiles inside it
# have no layout in the kit.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	$(call top_run,6_gds,klayout -zz -rd flow_home=$(FLOW_HOME) -rd design=baltrum_top -rd in_def=$(TOP_BUILD)/6_final.def -rd block_files="$(SLICE_GDS)" -rd block_lefs="$(SLICE_LEF)" -rd out_file=$@ -rd allow_empty='fakeregfile.*' \
  -r flow/lib/stream.py)
	@tail -1 $(TOP_BUILD)/logs/6_gds.log

# The Vt stage's swap loop must fail on a register path that no swap can bring within its clock,
# after swapping what it can.
VT_SWAP_BAD_DIR ?= build/vt_swap_bad

vt-swap-bad:
	@mkdir -p $(VT_SWAP_BAD_DIR)
	@openroad -threads 1 -no_init -exit tests/cases/vt_swap_short.tcl > $(VT_SWAP_BAD_DIR)/vt_swap_short.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(VT_SWAP_BAD_DIR)/vt_swap_short.log; echo "vt_swap_short: expected exit 1, got $$status"; exit 1; fi; \
	grep -q '^vt swap: stage\[2\] ' $(VT_SWAP_BAD_DIR)/vt_swap_short.log || \
	  { cat $(VT_SWAP_BAD_DIR)/vt_swap_short.log; echo "vt_swap_short: stage[2] not swapped"; exit 1; }; \
	grep -q "vt swap: setup -[0-9.]* ps is short of 1.0 ps after [1-9][0-9]* swaps" $(VT_SWAP_BAD_DIR)/vt_swap_short.log || \
	  { cat $(VT_SWAP_BAD_DIR)/vt_swap_short.log; echo "vt_swap_short: missed the shortfall"; exit 1; }; \
	echo "vt_swap_short: rejected, $$(grep -o 'vt swap: setup.*' $(VT_SWAP_BAD_DIR)/vt_swap_short.log)"

top-clean:
	rm -rf $(TOP_BUILD)
