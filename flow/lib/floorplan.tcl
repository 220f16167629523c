set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
source flow/lib/platform.tcl

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

# scan flops go in ahead of sizing, so the outline counts their area
source flow/lib/scan_replace.tcl

# outline, macros and pins
source $floorplan_script

# taps
# the kit wants a tap within 30 um of every cell, 25 um leaves room for rows cut short by macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $pdn_script
pdngen
global_connect

# pins go in last, clear of the grid's straps
source $pin_script

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_abstract_lef -bloat_occupied_layers $build/$design.lef
