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

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# SRAM macros and their clock pins, as the slice flow names them
source flow/baltrum_slice/setup.tcl
source flow/baltrum_slice/cts.tcl

set view [setting FLAT_VIEW flat]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set out [setting FLAT_OUT build/timing/flat/$view-$mode-$corner]
set slices [setting FLAT_SLICES {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}]
set slice_module [setting FLAT_SLICE_MODULE baltrum_slice]
set top_netlist [need_file [setting FLAT_TOP_NETLIST build/baltrum_top/6_final.v]]
set top_spef [need_file [setting FLAT_TOP_SPEF build/baltrum_top/6_final.spef]]
if {$view eq "flat"} {
  set sdc [need_file [setting FLAT_SDC [file dirname $out]/top-$mode-$corner/constraints.sdc]]
} else {
  set sdc [need_file [setting FLAT_SDC constraints/baltrum_top.$mode.sdc]]
}
if {$view eq "flat"} {
  set slice_netlist [need_file [setting FLAT_SLICE_NETLIST build/baltrum_slice/6_final.v]]
  set slice_spef [need_file [setting FLAT_SLICE_SPEF build/baltrum_slice/6_final.spef]]
} elseif {$view eq "top"} {
  set view_name [dict get {SS slow FF fast} $corner]
  set slice_lib [need_file [setting FLAT_SLICE_LIB build/baltrum_slice/baltrum_slice_$view_name.lib]]
} else {
  puts "ERROR unknown view $view"
  exit 2
}
file mkdir $out
set figures [open $out/figures.txt w]
puts $figures "session $view $mode $corner"

# libraries of one corner
# the same sets as the flow's platform files, with the SRAMs' typical view at every corner
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $libdir/$macro.lib
}
if {$view eq "top"} {
  read_liberty $slice_lib
}

# netlists
if {$view eq "flat"} {
  read_verilog $slice_netlist
}
read_verilog $top_netlist
link_design baltrum_top

# linkage
# Fill, decap and tap cells have no Liberty and link as empty black boxes. Any other black box,
# or one with a connection, is a module that did not link.
foreach inst $slices {
  set cell [get_cells -quiet $inst]
  if {$cell eq ""} {
    puts $figures "unlinked $inst missing"
  } elseif {[get_property $cell ref_name] ne $slice_module} {
    puts $figures "unlinked $inst [get_property $cell ref_name]"
  } elseif {$view eq "flat" && ![get_property $cell is_hierarchical]} {
    puts $figures "unlinked $inst not_hierarchical"
  } elseif {$view eq "top" && [get_property $cell liberty_cell] eq "NULL"} {
    puts $figures "unlinked $inst no_liberty"
  }
}
set leaves 0
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  set ref [get_property $cell ref_name]
  set connected [llength [get_nets -quiet -of_objects $cell]]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref] && $connected == 0} {
    incr physical
  } else {
    puts $figures "unlinked [get_full_name $cell] $ref"
  }
}
puts $figures "leaf_cells $leaves"
puts $figures "physical_only_cells $physical"

# parasitics
read_spef $top_spef
if {$view eq "flat"} {
  foreach inst $slices {
    if {[get_cells -quiet $inst] ne ""} {
      read_spef -path $inst $slice_spef
    }
  }
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# a driver with no load has nothing to annotate
proc drives_load {pin} {
  set found 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      set found 1
      break
    }
  }
  $connected finish
  return $found
}

set section ""
set channel [open $out/annotation.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    puts $figures "annotation_count [string map {" " _} $section] $count"
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![drives_load $pin]} {
      puts $figures "annotation_unloaded $name"
    } else {
      puts $figures "annotation_missing [string map {" " _} $section] $name"
    }
  } elseif {[string trim $line] ne ""} {
    puts $figures "annotation_unparsed $line"
  }
}
close $channel

# constraints
# The top view reads the top's SDC and writes it out resolved. Its port delays then count from the
# register that the top's own sign-off picks as the mean clock arrival, and the flat view reads that
# file, since a flat mean would be taken over every slice flop as well. The top's SDC has no SRAMs,
# so the slice's SRAM derate for their typical-only view is applied here.
set ::clock_tree_built 1
puts "sdc begin"
read_sdc $sdc
if {$view eq "top"} {
  write_sdc -no_timestamp $out/constraints.sdc
}
if {$view eq "flat" && [get_lib_cells -quiet */fakeregfile_*] ne ""} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
}
puts "sdc end"

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every register
# behind a clock gate untimed in shift. The SDC holds scan_en high to open the gates, so their SE pins
# are set to don't-care here instead, and the clock runs through as it does in the functional mode.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}
# ASAP7's scan flops carry their D checks under 'when !SE' and their SI checks under 'when SE', each
# beside an unconditional check that OpenSTA applies in every state of SE. Each mode holds scan_en by
# case analysis, so the scan mux passes one input only; on each scan flop whose SE the mode holds, the
# checks of the input that the mux does not pass are disabled, as the Liberty's conditions say. A scan
# flop whose SE the mode does not hold keeps both checks and is counted, and the report fails on it.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
set deselected {D {} SI {}}
set se_free {}
foreach pin [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"] {
  set value [sta::pin_sim_logic_value $pin]
  set cell [get_cells -of_objects $pin]
  if {$value eq "1"} {
    dict lappend deselected D $cell
  } elseif {$value eq "0"} {
    dict lappend deselected SI $cell
  } else {
    lappend se_free [get_full_name $pin]
  }
}
foreach input {D SI} {
  set cells [dict get $deselected $input]
  if {[llength $cells]} {
    set_disable_timing -from CLK -to $input $cells
  }
  puts $figures "deselected_checks $input [llength $cells]"
}
puts $figures "scan_flops [llength $scan_flops] se_free [llength $se_free]"
foreach name [lrange $se_free 0 9] {
  puts $figures "se_free_pin $name"
}
foreach clock [all_clocks] {
  puts $figures "clock [get_name $clock] [format %.1f [get_property $clock period]] propagated [get_property $clock is_propagated]"
}
# Shift holds scan_en high, which leaves every functional data pin without a path, so unconstrained
# endpoints are judged in the functional mode only.
if {$mode eq "func"} {
  check_setup -verbose > $out/check_setup.rpt
} else {
  check_setup -verbose -no_input_delay -no_clock -multiple_clock -loops -generated_clocks > $out/check_setup.rpt
}

# registers that no clock edge reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} continue
  set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $ref] ? "fall" : "rise"}]
  if {[get_property $pin arrival_max_$edge] eq "-INF"} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $figures "unclocked_sinks [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  puts $figures "unclocked_sink $name"
}

# slack
foreach {delay label} {max setup min hold} {
  puts $figures "wns $label [ps [sta::worst_slack_cmd $delay]]"
  puts $figures "tns $label [ps [sta::total_negative_slack_cmd $delay]]"
  set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts $figures "failing_endpoints $label [llength $failing]"
  foreach path_end [lrange [lsort -real -index 0 [lmap path_end $failing {
      list [get_property $path_end slack] $path_end}]] 0 9] {
    lassign $path_end slack path_end
    puts $figures [join [list worst $label [format %.1f $slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]]
  }
}

# paths across the slice boundary
# In the flat view the slice ports are hierarchical pins to go through. In the top view they are the
# pins of the slice's timing view, where a path into the slice ends.
set clock_pins {}
set inputs {}
set outputs {}
foreach inst $slices {
  foreach pin [get_pins -quiet $inst/*] {
    set name [get_full_name $pin]
    if {[regexp {/clk$} $name]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
}
puts $figures "boundary_pins [llength $inputs] [llength $outputs] [llength $clock_pins]"
foreach {direction pins} [list into $inputs out $outputs] {
  if {![llength $pins]} continue
  set selector [expr {$direction eq "into" && $view eq "top" ? "-to" : "-through"}]
  foreach {delay label} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $delay $selector $pins -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $figures [join [list cross $direction $label [format %.1f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]]
    }
  }
  report_checks -path_delay min $selector $pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $out/$direction.hold.rpt
  report_checks -path_delay max $selector $pins -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $out/$direction.setup.rpt
}

# clock arrivals at every sink
# flops and latches by their clock pin, SRAMs by rclk and wclk, each slice clock port at the loads
# of its net inside the slice
if {$view eq "flat" && $mode eq "func"} {
  set sinks [open $out/sinks.txt w]
  proc sink_line {channel kind pin edge} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      set clocks none
    }
    set low [get_property $pin arrival_min_$edge]
    set high [get_property $pin arrival_max_$edge]
    if {"-INF" in [list $low $high]} {
      puts $channel "unclocked [get_full_name $pin]"
    } else {
      puts $channel "$kind [join $clocks ,] $edge [format %.1f $low] [format %.1f $high] [get_full_name $pin]"
    }
  }
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match fakeregfile* $ref]} continue
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $ref] ? "fall" : "rise"}]
    sink_line $sinks flop $pin $edge
  }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*" *] {
    foreach name $sram_clock_pins {
      sink_line $sinks sram [sta::find_pin [get_full_name $cell]/$name] rise
    }
  }
  foreach clock_pin $clock_pins {
    set inst [file dirname [get_full_name $clock_pin]]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $inst/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        sink_line $sinks port:$inst $pin rise
      }
    }
  }
  foreach port [get_ports -quiet {clk axi_clk}] {
    sink_line $sinks source [sta::get_port_pin $port] rise
  }
  close $sinks
}

puts $figures "end"
close $figures
exit 0
