set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
source flow/lib/corners.tcl
source [file dirname $::env(FLOW_SETUP)]/cts.tcl
source flow/lib/clock_report.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
source flow/lib/rc.tcl

set ::scan_enable_free 1
read_sdc $sdc_files(func)
source flow/lib/dont_use.tcl

# sram clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs far ahead of their
# flops. Their clock pins are taken off here and hung on the register tree once it is built.
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    lappend sram_clock_iterms $iterm
    $iterm disconnect
  }
}

# tree structure set ahead of the tree builder
if {[info exists pre_cts_script]} {
  source $pre_cts_script
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
detailed_placement

# sram clock pins on the register tree
# each pin joins the leaf net whose buffer is nearest, so it sees about the flops' insertion.
# Only nets that clock flops count as leaves: a pin on a net that feeds only clock gates came
# 75 ps ahead of the flops, and with the clock ribs two pins joined the gates' tree below its
# balancing delay buffers and came 60 ps ahead.
set leaves {}
set pending [list [$block findNet $clock_port]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops >= 2 && $driver ne "NULL"} {
    lappend leaves $net [lrange [$driver getAvgXY] 1 2]
  }
}
# Each SRAM clock pin (25 fF in the view) gets a buffer of its own at the pin, driven from the
# input net of the nearest leaf buffer. Hung on the leaf net itself, an SRAM's two pins loaded one
# leaf with 50 fF more than its neighbours: on the routed floorplan-B slice, clknet_leaf_199 drove
# 56.2 fF at 91.3 ps, and its 12 flops and the SRAM came last, 106.6 ps after the earliest flop.
set sram_buffer_index 0
foreach iterm $sram_clock_iterms {
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best_distance {}
  foreach {net location} $leaves {
    lassign $location x y
    # with clock ribs, only a leaf in the pin's strip, since a parent net across a column detours
    if {[info procs strip_of] ne "" && [strip_of $x] != [strip_of $pin_x]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  set leaf_buffer [[$best_net getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clkbuf_sram_$sram_buffer_index
  incr sram_buffer_index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s/%s on %s below %s, %.1f um from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$parent getName] [um $best_distance] [$leaf_buffer getName]]
}
# the new buffers stand on the pins until legalized
detailed_placement

# timing with the built tree
set ::clock_tree_built 1
read_sdc $sdc_files(func)
estimate_parasitics -placement
report_cts
report_clock_skew
write_clock_report $build/4_cts.clock.rpt
puts "before repair: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# setup repair
repair_timing -setup -skip_last_gasp
puts "after setup repair: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ps"

# hold repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# hold buffer share
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]

estimate_parasitics -placement
write_db $build/4_cts.odb
write_def $build/4_cts.def
write_clock_report $build/4_cts.clock.rpt

source flow/lib/report.tcl
write_reports $build/4_cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
