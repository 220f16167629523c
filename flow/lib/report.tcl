proc unit_of {pin} {
  set name [string trimleft $pin \\]
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc write_reports {prefix} {
  set block [ord::get_db_block]

  # worst endpoint by unit
  set worst {}
  set count {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    set unit [unit_of $endpoint]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $startpoint $endpoint]
    }
  }
  set out [open $prefix.units.rpt w]
  puts $out [format "%-14s %10s %9s  %s" unit "worst(ps)" failing "startpoint -> endpoint"]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack startpoint endpoint
    puts $out [format "%-14s %10.1f %9d  %s -> %s" $unit $slack [dict get $count $unit] $startpoint $endpoint]
  }
  close $out

  # cells and area by Vt
  set cells 0
  set area 0.0
  set by_vt {}
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + $inst_area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr by_vt $vt
  }
  set die [$block getDieArea]
  set core_area [expr {[um [$die dx]] * [um [$die dy]]}]

  set out [open $prefix.summary.rpt w]
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "core_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
  puts $out [format "utilization_pct %.1f" [expr {100 * ($area + $macro_area) / $core_area}]]
  dict for {vt number} $by_vt {
    puts $out [format "cells_%s %d (%.1f%%)" $vt $number [expr {100.0 * $number / $cells}]]
  }
  puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $out

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  puts [exec cat $prefix.summary.rpt]
}
