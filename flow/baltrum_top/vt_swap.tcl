source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/clock_report.tcl
source flow/lib/vt_swap_procs.tcl
source flow/lib/eco_slew_procs.tcl

# Vt swaps on the extracted routes of the second ECO round, for the last setup and slew misses,
# with no routing. A swap may take hold down to the flow's 5 ps margin, or to hold as routed if that is
# lower already.
set target_ps 1.0
set max_swaps 50

read_db $build/5_4_eco.odb
set block [ord::get_db_block]
source flow/lib/rc.tcl

# Setup is taken as sign-off takes it in the functional mode, with scan_en held low. Left free, as
# the other stages leave it for repair, it ends at the slice view's setup on scan_en, which no swap
# on the top can meet (-6.4 ps at u_slice7/scan_en after the first round).
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_5_routed.spef
}
# after the parasitics, which set the port budgets' reference registers (flow/baltrum_top/eco_slew.tcl)
read_sdc constraints/baltrum_top.func.sdc

set start_hold [hold_ps]
puts [format "routed: setup %.1f ps, hold %.1f ps" [setup_ps] $start_hold]
vt_swap_to_target $target_ps $max_swaps [expr {min($start_hold, 5.0)}]
vt_swap_slew $build/5_5_slew.rpt $max_swaps [expr {min($start_hold, 5.0)}]
write_db $build/5_5_vt.odb

write_top_clock_report $build/5_5_vt.clock.rpt [clock_branches]
source flow/lib/report.tcl
write_reports $build/5_5_vt
