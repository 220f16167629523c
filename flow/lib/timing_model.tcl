proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "ERROR missing file $path"
    exit 2
  }
  return $path
}

set build $::env(FLOW_BUILD)
set view $::env(FLOW_VIEW)
if {[info exists ::env(FLOW_SETUP)]} {
  source $::env(FLOW_SETUP)
} else {
  set design $::env(FLOW_DESIGN)
  set macros {}
}
set mode [setting FLOW_MODE func]
if {[info exists sdc_files($mode)]} {
  set sdc [setting FLOW_SDC $sdc_files($mode)]
} else {
  set sdc [setting FLOW_SDC constraints/$design.$mode.sdc]
}

# The latest database gives the view, with extracted parasitics once the block is routed. The
# hand-off names its final database and SPEF instead, and a missing one stops the session.
set stage 3_place
foreach candidate {4_cts 6_final} {
  if {[file exists $build/$candidate.odb]} {
    set stage $candidate
  }
}
set database [need_file [setting FLOW_DATABASE $build/$stage.odb]]
set spef [setting FLOW_SPEF [expr {$stage eq "6_final" ? "$build/6_final.spef" : ""}]]
if {$spef ne ""} {
  need_file $spef
}

# libraries
# A Liberty view is written in a session of its one corner, or the fast view takes the slow
# clock-to-output. SDC is written with both sign-off corners, so that the reference register
# of each port budget is the one nearest the mean arrival at either corner.
if {$view in {slow typical fast}} {
  source flow/lib/platform.tcl
  set corners [list $corner]
} elseif {$view eq "sdc"} {
  source flow/lib/corners.tcl
  set corners {SS FF}
  foreach corner $corners {
    foreach path [setting FLOW_BLOCK_LIBS_$corner {}] {
      read_liberty -corner $corner [need_file $path]
    }
  }
} elseif {$view ne "abstract"} {
  puts "ERROR unknown view $view"
  exit 2
}
read_db $database

if {$view eq "abstract"} {
  # Supply pins go out as abutting pieces of the same straps. The top's drop analysis puts a
  # block's current into one node for each pin shape, at its centre, so a full-height strap pin
  # fed the whole slice at mid-height through one thin strap (4.96% at the top, against 0.58%
  # with pieces of 5.4 um on the same grids).
  set piece [setting FLOW_SUPPLY_PIN_PIECE 0]
  if {$piece > 0} {
    set block [ord::get_db_block]
    set step [expr {round($piece * [$block getDbUnitsPerMicron])}]
    foreach net {VDD VSS} {
      foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
          set boxes {}
          foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          set status [$bpin getPlacementStatus]
          odb::dbBPin_destroy $bpin
          foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set new [odb::dbBPin_create $bterm]
            if {$y1 - $y0 > $x1 - $x0} {
              for {set y $y0} {$y < $y1} {set y [expr {min($y + $step, $y1)}]} {
                odb::dbBox_create $new $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
              }
            } else {
              odb::dbBox_create $new $layer $x0 $y0 $x1 $y1
            }
            $new setPlacementStatus $status
          }
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers [setting FLOW_VIEW_OUT $build/$design.lef]
  puts "abstract $design from [file tail $database]"
  exit 0
}

# parasitics
source flow/lib/rc.tcl
if {[file rootname [file tail $database]] ne "3_place"} {
  set ::clock_tree_built 1
}

proc read_parasitics {} {
  global spef corners
  if {$spef eq ""} {
    estimate_parasitics -placement
  } elseif {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# hand-off SDC
# The committed constraints of one mode are written out with every port budget resolved to its
# reference register, so that they can be read without the sign-off command's SDC procedures. The
# parasitics come first, so that the register nearest the mean arrival is found on the routed tree.
if {$view eq "sdc"} {
  read_parasitics
  read_sdc [need_file $sdc]
  write_sdc -no_timestamp [setting FLOW_VIEW_OUT $build/$design.$mode.sdc]
  puts "sdc $design $mode from [file tail $database]"
  exit 0
}

# timing model
# The view stands for the slice inside the top, so it carries the top's clock slew at the slice's
# clock pin and no driving cell on any input: the top times its own driver and wire into each pin,
# and write_timing_model would otherwise count a BUFx4 into every check as well. The slice's
# constraints put a driving cell on the data inputs, and a driving cell cannot be taken off again
# (a later set_input_transition does not replace it), so while they are read here set_driving_cell
# keeps only the clock ports, where the check below must still find a driver.
# The clock slews are the largest late and smallest early slew at the eight slice clock pins of the
# routed top (Top sign-off on the signed-off slice), in ps, rounded outwards.
set clock_slews [dict create SS {41 30} TT {34 24} FF {31 22}]
lassign [dict get $clock_slews $corner] clock_late_slew clock_early_slew

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[catch {get_full_name $port} name]} {
      set name $port
    }
    if {$name in [clock_port_names]} {
      lappend kept $name
    }
  }
  if {$kept ne {}} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $kept]
  }
}

# scan_en stays free, so the model keeps shift and functional arcs. The model is written before
# any other timing query, because after a timing update it adds each output's set_load to every
# load of its tables (12.7 ps on clk to busy at SS).
set ::scan_enable_free 1
set ::timing_model_view 1
read_sdc [need_file $sdc]
foreach port [clock_port_names] {
  set_input_transition -max $clock_late_slew [get_ports $port]
  set_input_transition -min $clock_early_slew [get_ports $port]
}
read_parasitics
set out [setting FLOW_VIEW_OUT $build/${design}_$view.lib]
set stock $out.stock
write_timing_model -library_name ${design}_$view $stock

# A driving cell on the clock port would be counted into every arc (about 25 ps), so the view is
# removed again unless the clock arrives at its pin with no delay and the slew set above.
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival != 0} {
      puts "ERROR clock port [get_full_name $pin] has arrival_max_rise $arrival, so it has a driver"
      file delete $stock
      exit 2
    }
    foreach {property value} [list slew_max $clock_late_slew slew_min $clock_early_slew] {
      set slew [get_property $pin $property]
      if {abs($slew - $value) > 0.01} {
        puts "ERROR clock port [get_full_name $pin] has $property $slew, not the $value set for the view, so it has a driver"
        file delete $stock
        exit 2
      }
    }
  }
}

# Setup and hold checks as tables over the data pin's slew
# write_timing_model sets the derates aside and gives each input one setup and one hold value,
# taken at the slew that its driver gives. At the top a pin's slew comes from the top's driver and
# wire (up to 592 ps on scan_in before repair), and the slice's paths carry its on-chip variation
# and the SRAM derates. So each input's margin is measured here with the constraints' derates in
# place, with no clock uncertainty (the top applies its own), the pin at the clock's edge and no
# output constraint, at each slew below: setup as the period less the worst slack, hold as the
# negative worst slack, over every endpoint the pin reaches. The view's scalar checks are then
# replaced by these tables, and each data input gets the sign-off slew limit as its
# max_transition, so the top repairs a pin's slew as it repairs its own.
set period [get_property [lindex [all_clocks] 0] period]
set data_inputs [all_inputs -no_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_input_delay $data_inputs
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
unset_output_delay [all_outputs]
set_load 0 [all_outputs]
set slews [setting FLOW_VIEW_SLEWS {5 10 20 40 80 160 320 640}]
set margins_path $out.margins
set channel [open $margins_path w]
foreach slew $slews {
  set_input_transition $slew $data_inputs
  foreach rf {rise fall} {
    foreach {delay check} {max setup min hold} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${rf}_from $data_inputs -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 16 -unique_paths_to_endpoint] {
        set port [get_full_name [get_property $path_end startpoint]]
        set slack [get_property $path_end slack]
        set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
        if {![dict exists $worst $port] || $margin > [dict get $worst $port]} {
          dict set worst $port $margin
        }
      }
      dict for {port margin} $worst {
        puts $channel "$slew $port $rf $check [format %.4f $margin]"
      }
    }
  }
}
close $channel
set max_transition [setting FLOW_VIEW_MAX_TRANSITION 320]
if {[catch {exec python3 flow/lib/view_checks.py $stock $margins_path $out.partial $max_transition} message]} {
  puts $message
  puts "ERROR the view's check tables were not written"
  file delete $stock $margins_path $out.partial
  exit 2
}
puts $message
file rename -force $out.partial $out
file delete $stock $margins_path
puts "timing model ${design}_$view from [file tail $database] at corner $corner, clock slew $clock_late_slew/$clock_early_slew ps, checks over [llength $slews] input slews"
