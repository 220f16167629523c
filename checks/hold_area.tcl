proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set levels [setting HOLD_LEVELS "baltrum_slice=build/baltrum_slice/6_final.odb baltrum_top=build/baltrum_top/6_final.odb"]
set limit_pct [setting HOLD_LIMIT_PCT 10]
set report_file [setting HOLD_REPORT build/timing/hold_area.rpt]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [concat $lef_dir/asap7_tech_1x_201209.lef \
  [lmap vt {R L SL} {string cat $lef_dir/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}] \
  [setting HOLD_EXTRA_LEFS ""]]

file mkdir [file dirname $report_file]
set report [open $report_file w]
set failed 0
set measured {}
proc result {verdict text} {
  global report failed
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "$verdict $text"
  puts $report "$verdict $text"
}

# Hold repair names every buffer it inserts hold<N>, and no other step uses that name. Cell area
# counts the standard cells that carry logic or clock, so fill, decap, taps and the SRAM and slice
# macros are left out of it.
foreach level $levels {
  lassign [split $level =] name path
  if {![file readable $path]} {
    result FAIL "$name: missing database $path"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  set block [[$db getChip] getBlock]

  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set hold_masters {}
  set other_types {}
  set blocks {}
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      dict incr blocks [$master getName]
      continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      dict incr other_types "$type [$master getName]"
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    }
  }

  # a master of another class, or a hold cell that is no buffer, is a cell this count does not know
  dict for {key count} $other_types {
    result FAIL "$name: $count cells of class $key, neither counted nor left out"
  }
  dict for {master count} $hold_masters {
    if {![regexp {^(BUF|HB)} $master]} {
      result FAIL "$name: $count hold cells are $master, not a buffer"
    }
  }
  if {$cells == 0} {
    result FAIL "$name: no standard cells in $path"
    continue
  }

  set share [expr {100.0 * $hold_area / $cell_area}]
  set masters [join [lmap {master count} $hold_masters {string cat $count " " $master}] ", "]
  puts $report [format "%s: %s" $name $path]
  puts $report [format "  cells %d, cell area %.2f um2" $cells $cell_area]
  puts $report [format "  hold cells %d (%s), %.2f um2" $hold_cells $masters $hold_area]
  set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
  result $verdict [format "%s hold buffer area %.2f%% of cell area (%d hold cells, %.2f of %.2f um2, limit %s%%)" \
    $name $share $hold_cells $hold_area $cell_area $limit_pct]
  dict set measured $name [list $hold_cells $hold_area $cell_area $blocks]
}

# whole design
# A level that places copies of another measured level counts each copy's cells and hold buffers
# with its own. With more than one level given, exactly one must hold all the others.
set names [dict keys $measured]
if {[llength $levels] > 1 && [llength $names] < [llength $levels]} {
  result FAIL "whole design: not measured, since a level above could not be counted"
} elseif {[llength $levels] > 1} {
  set tops {}
  foreach name $names {
    set placed [lindex [dict get $measured $name] 3]
    set complete 1
    foreach other $names {
      if {$other ne $name && ![dict exists $placed $other]} {
        set complete 0
      }
    }
    if {$complete} {
      lappend tops $name
    }
  }
  if {[llength $tops] != 1} {
    result FAIL "whole design: no level places every other level ([join $names {, }])"
  } else {
    set top [lindex $tops 0]
    lassign [dict get $measured $top] hold_cells hold_area cell_area placed
    set parts [list "$top once"]
    foreach name $names {
      if {$name eq $top} continue
      set copies [dict get $placed $name]
      lassign [dict get $measured $name] block_hold_cells block_hold_area block_cell_area
      incr hold_cells [expr {$copies * $block_hold_cells}]
      set hold_area [expr {$hold_area + $copies * $block_hold_area}]
      set cell_area [expr {$cell_area + $copies * $block_cell_area}]
      lappend parts "$name $copies times"
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
    result $verdict [format "whole design hold buffer area %.2f%% of cell area (%s: %d hold cells, %.2f of %.2f um2, limit %s%%)" \
      $share [join $parts ", "] $hold_cells $hold_area $cell_area $limit_pct]
  }
}

close $report
exit $failed
