set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
source flow/lib/platform.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
source flow/lib/rc.tcl

# scan_en stays free in the flow, so that shift paths are timed and repaired too
set ::scan_enable_free 1
read_sdc $sdc_files(func)
source flow/lib/dont_use.tcl

# port buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/lib/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

source flow/lib/report.tcl
write_reports $build/3_place
