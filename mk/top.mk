TOP_BUILD := build/baltrum_top
TOP_FLOW := flow/baltrum_top
TOP_THREADS ?= 4
SLICE_LEF ?= build/baltrum_slice/baltrum_slice.lef
SLICE_LIB ?= build/baltrum_slice/baltrum_slice_slow.lib
SLICE_LIB_FAST ?= build/baltrum_slice/baltrum_slice_fast.lib

TOP_ENV := TMPDIR=/tmp TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB=$(SLICE_LIB) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit

TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv tb/models/fakeregfile_*.v)) \
  $(TOP_FLOW)/synth.tcl flow/lib/clock_gate.v
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(SLICE_LEF) flow/lib/platform.tcl \
  $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl scan_replace.tcl pins.tcl pdn.tcl bumps.tcl)
TOP_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/lib/platform.tcl flow/lib/rc.tcl \
  flow/lib/dont_use.tcl $(addprefix $(TOP_FLOW)/,setup.tcl place.tcl pins.tcl scan_stitch.tcl report.tcl) \
  constraints/baltrum_top.func.sdc $(wildcard $(SLICE_LIB) $(SLICE_LIB_FAST))

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-floorplan top-place top-ci top-clean FORCE

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

# CI runs sign-off's early check on the synthesized netlist
top-ci: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/synth.stamp: FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	$(TOP_ENV) yosys -c $(TOP_FLOW)/synth.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1)
	@cat $(TOP_BUILD)/1_synth_cells.txt | grep -E "cells$$|Chip area"

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/1_synth.v $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl \
	  > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/2_floorplan.log; exit 1)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl \
	  > $(TOP_BUILD)/logs/3_place.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1)
	@cat $(TOP_BUILD)/3_place_summary.txt

top-clean:
	rm -rf $(TOP_BUILD)
