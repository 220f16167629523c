set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
source flow/lib/corners.tcl
source [file dirname $::env(FLOW_SETUP)]/cts.tcl
source flow/lib/clock_report.tcl

read_db $build/4_cts.odb
set block [ord::get_db_block]
source flow/lib/rc.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $sdc_files(func)
source flow/lib/dont_use.tcl

# routing layers
# M1 carries the cell pins and rails, so signal routes start on M2. The clock range binds only the
# clock nets that drive no register, the tree's upper levels, which the tree's estimate puts on M5
# (flow/lib/rc.tcl); the global router routes the leaf nets as signal nets on M2 to M5. Routed on
# M2 to M5 throughout, floorplan B put 73% of its clock wire on M2 and M3, and the routed slice's
# flop insertion spread over 111.9 ps at the slow corner, against 49.8 ps at the tree.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# With 0.5, 0.3 and 0.2 the slice's global route kept its overflow through 50 iterations and
# began to drop the clock nets' rule. These lower figures converged with no overflow.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$max_layer 0.1

# global route
# On the floorplan whose middle column lies in the eastern half, the route after the tree kept 11
# gcells over by one track (5 on M2, 6 on M4) through 50 iterations, all at x = 23.4 um in the
# channel between the west column's SRAMs, where the west-east traffic meets a strap's via stacks.
# A few such gcells are left to the detailed router, as after the repairs below; more than
# flow_overflow_gcells stop the stage, since the floorplan then needs changing.
set flow_overflow_gcells 40
file delete -force $build/5_global_route.congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $build/5_global_route.congestion.rpt -verbose \
  -allow_congestion
set overflow_gcells 0
if {[file exists $build/5_global_route.congestion.rpt]} {
  set report [open $build/5_global_route.congestion.rpt]
  set overflow_gcells [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "global route: $overflow_gcells gcells over capacity"
if {$overflow_gcells > $flow_overflow_gcells} {
  error "global route: $overflow_gcells gcells over capacity, more than $flow_overflow_gcells"
}
write_db $build/5_1_global_route.odb
write_guides $build/5_1_global_route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the routes
# Nets whose cells the placer put on both sides of an SRAM wall detour through its channel, which
# placement parasitics do not show (-252.8 ps at the slice's first converged global route).
# The incremental routes after repair may keep a little overflow in the spine-pin channel. Held to
# none, the last incremental run was still rerouting after an hour, so the detailed router takes it.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_repair_design.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_repair_timing.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "after repair on the routes: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
report_tns -digits 1
write_db $build/5_2_repair.odb
write_clock_report $build/5_1_global_route.clock.rpt
