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

proc gated_clock {inst} {
  foreach name {CLK rclk wclk} {
    set clock [$inst findITerm $name]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# OpenSTA passes no clock edge through an ICG whose SE is held high, so in shift mode the
# registers behind clock gates launch nothing. Endpoints fed only by such registers, or clocked
# by a gate themselves, are counted apart; any other unconstrained endpoint fails.
proc explained {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set endpoint [sta::sta_to_db_pin $pin]
  if {[gated_clock [$endpoint getInst]]} {
    return 1
  }
  set pending [list [$endpoint getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength $seen] > 5000} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {![gated_clock $inst]} {
          return 0
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 1
}

# constraints of the mode, as sign-off reads them, then the unconstrained endpoints
# (the Makefile fails on any STA warning in this log, so a name that matches nothing shows there)
set ::clock_tree_built 1
read_sdc $sdc_files($mode)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set setup_report [sta::redirect_string_end]

set unconstrained {}
set gated 0
set listing 0
foreach line [split $setup_report \n] {
  if {[string match "*unconstrained endpoints*" $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$mode eq "shift" && [explained $name]} {
      incr gated
    } else {
      lappend unconstrained $name
    }
    continue
  }
  set listing 0
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
if {$gated > 0} {
  puts "note: $gated endpoints are untimed here only because OpenSTA stops the clock at an ICG with SE held high"
}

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
