source $::env(TOP_FLOW)/setup.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# scan_en stays free in the flow, so that shift paths are timed and repaired too
set ::scan_enable_free 1
read_sdc constraints/baltrum_top.func.sdc
source flow/lib/rc.tcl

# signals stay below the M8 and M9 mesh, and only M6 and M7 are free over the slices
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/lib/dont_use.tcl

# a fanout bound for the flow alone, so that wide enables get a buffer tree instead of a buffer chain
set_max_fanout 16 [current_design]

# port buffers
# Without the slice's timing view, buffer_ports passes over inputs that reach nothing but slice pins,
# so those get their buffers here.
buffer_ports -inputs -outputs
set slice_only_inputs 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set cell_loads [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
  }]
  if {[llength $cell_loads] == 0} {
    incr slice_only_inputs
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name input_buffer$slice_only_inputs -net_name input_net$slice_only_inputs
  }
}
puts "port buffers: $slice_only_inputs inputs that reach only slices"

# spread the top logic, place the host and link pins against it, then place again
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1
source $::env(TOP_FLOW)/pins.tcl
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

source $::env(TOP_FLOW)/scan_stitch.tcl

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

detailed_placement
optimize_mirroring
check_placement -verbose

# buffers from repair join the supplies
global_connect

write_db $build/3_place.odb
source $::env(TOP_FLOW)/report.tcl
