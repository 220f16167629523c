set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl

read_db $build/4_cts.odb
set block [ord::get_db_block]
source flow/lib/rc.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $sdc_files(func)
source flow/lib/dont_use.tcl

# routing layers
# M1 carries the cell pins and rails, so signal routes start on M2
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_layer 0.2

# global route
global_route -congestion_iterations 50 -congestion_report_file $build/5_global_route.congestion.rpt -verbose
write_db $build/5_1_global_route.odb
write_guides $build/5_1_global_route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_clock_report $build/5_1_global_route.clock.rpt

# detailed route
detailed_route -output_drc $build/5_route.drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb

estimate_parasitics -placement
source flow/lib/report.tcl
write_reports $build/5_route
