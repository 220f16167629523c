# Vt swaps for the last setup misses, on extracted routes, for both levels. A cell and its twin in
# another Vt share footprint and pin shapes, so a swap needs no routing.

proc setup_ps {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_ps {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

proc faster_twin {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[regsub "${from}\$" $master $to twin] && [[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# a cell goes to its faster twin unless that takes hold below floor_ps; gives "MASTER to TWIN" or ""
proc swap_to_twin {name floor_ps label} {
  set master [get_property [get_cells $name] ref_name]
  set twin [faster_twin $master]
  if {$twin eq ""} {
    return ""
  }
  replace_cell $name $twin
  if {[hold_ps] < $floor_ps} {
    replace_cell $name $master
    puts "$label: $name to $twin undone, hold [format %.1f [hold_ps]] ps"
    return ""
  }
  return "$master to $twin"
}

# The stages of the worst setup path, slowest first, as {instance delay} pairs. The timer gives one
# path for each path group in an order of its own (the top's reset bounds ahead of clk), so the
# paths are sorted by slack. Cells are named as the timer names them, since the database holds
# flattened names with escaped brackets.
proc worst_path_stages {} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

# Each step takes the worst setup path and swaps the stage on it with the longest delay that has a
# faster twin (R to L, L to SL). A swap that takes hold below floor_ps is undone, and a cell is
# tried once only. The stage fails unless setup ends at or above target_ps.
proc vt_swap_to_target {target_ps max_swaps floor_ps} {
  set tried {}
  set swaps 0
  while {[setup_ps] < $target_ps && $swaps < $max_swaps} {
    set done 0
    foreach stage [worst_path_stages] {
      set name [lindex $stage 0]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set swap [swap_to_twin $name $floor_ps "vt swap"]
      if {$swap eq ""} continue
      incr swaps
      puts [format "vt swap: %s %s, setup %.1f ps" $name $swap [setup_ps]]
      set done 1
      break
    }
    if {!$done} {
      break
    }
  }
  puts [format "after %d swaps: setup %.1f ps, hold %.1f ps" $swaps [setup_ps] [hold_ps]]
  if {[setup_ps] < $target_ps} {
    error "vt swap: setup [format %.1f [setup_ps]] ps is short of $target_ps ps after $swaps swaps"
  }
  return $swaps
}

# The driver of a net over the slew limit goes to its faster twin, which drives the same wire with
# more current, so the slew falls with no routing. Each driver is tried once, and a swap that takes
# hold below floor_ps is undone. The pins still over the limit are reported and left to sign-off.
proc vt_swap_slew {report max_swaps floor_ps} {
  set tried {}
  set swaps 0
  while {$swaps < $max_swaps} {
    set done 0
    foreach pin [slew_violators $report] {
      set sta_pin [get_pins $pin]
      if {[get_property $sta_pin direction] eq "output"} {
        set driver_pins [list $sta_pin]
      } else {
        set driver_pins [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"]
      }
      foreach driver_pin $driver_pins {
        set name [get_full_name [get_cells -of_objects $driver_pin]]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set swap [swap_to_twin $name $floor_ps "vt slew"]
        if {$swap eq ""} continue
        incr swaps
        puts "vt slew: $name $swap for $pin"
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} break
  }
  set left [llength [slew_violators $report]]
  puts [format "after %d slew swaps: %d pins over the slew limit, setup %.1f ps, hold %.1f ps" \
    $swaps $left [setup_ps] [hold_ps]]
  return $left
}
