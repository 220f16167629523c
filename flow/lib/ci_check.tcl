set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
source $::env(FLOW_SETUP)
source flow/lib/platform.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
source flow/lib/rc.tcl

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# constraints of the mode, as sign-off reads them, then the unconstrained endpoints
# (the Makefile fails on any STA warning in this log, so a name that matches nothing shows there)
set ::clock_tree_built 1
read_sdc $sdc_files($mode)
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks

if {$mode eq "func"} {
  # macros: placed, on the die, unrotated, apart, and flush with the north or south edge
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    if {[$inst getOrient] ni {R0 MX MY}} {
      fail "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
      fail "macro $name touches neither the north nor the south edge"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    fail "no macro found"
  }

  # standard cells
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }

  # supplies: every supply pin on its net, and each net a connected grid
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    fail "$open_pins supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

puts "ci $mode: $failures failures"
if {$failures > 0} {
  exit 1
}
