# clock ribs
# The SRAM columns block M1 to M4, and M5 runs north-south, so a clock net can cross a column
# from west to east only in the column's channel. Each sink of the clock port is given to a rib
# buffer in the channel for its strip between columns and its half of the slice, so that the
# tree below each rib stays on one side of every column.
set die [$block getDieArea]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  if {![dict exists $columns $key]} {
    dict set columns $key [list [$box xMin] [$box xMax] [$die yMin] [$die yMax]]
  }
  lassign [dict get $columns $key] x0 x1 low high
  if {[$box yMin] == [$die yMin]} {
    set low [expr {max($low, [$box yMax])}]
  } else {
    set high [expr {min($high, [$box yMin])}]
  }
  dict set columns $key [list $x0 $x1 $low $high]
}
# strips between the columns, west to east, and the channel all columns share
set edges [list [$die xMin]]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach key [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $key] x0 x1 low high
  lappend edges $x0 $x1
  set channel_low [expr {max($channel_low, $low)}]
  set channel_high [expr {min($channel_high, $high)}]
}
lappend edges [$die xMax]
set strips {}
foreach {x0 x1} $edges {
  lappend strips [list $x0 $x1]
}
set channel_middle [expr {($channel_low + $channel_high) / 2}]

proc strip_of {x} {
  set best 0
  set best_distance {}
  set index 0
  foreach strip $::strips {
    lassign $strip x0 x1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set clock_net [$block findNet $clock_port]

# clock gates split by strip
# A gate whose registers lie in more than one strip keeps the largest group, standing among it,
# and a copy of the gate, on the same enable, drives each other group. Otherwise the gated tree
# crosses a column, as the vault's entry gates did beside the west column.
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}
set gate_copies 0
set gates_moved 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set by_strip {}
  foreach sink [$gated_net getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [lrange [$sink getAvgXY] 1 2] x y
    dict lappend by_strip [strip_of $x] $sink
  }
  if {[dict size $by_strip] == 0} continue
  set order [lsort -decreasing -integer -index 1 [lmap {strip sinks} $by_strip {list $strip [llength $sinks]}]]
  set own_strip [strip_of [lindex [$gate getLocation] 0]]
  set largest [lindex $order 0 0]
  if {$largest != $own_strip && [$gate getPlacementStatus] ne "FIRM"} {
    lassign [centroid [dict get $by_strip $largest]] x y
    $gate setLocation $x $y
    incr gates_moved
  }
  set copy_index 0
  foreach entry [lrange $order 1 end] {
    set strip [lindex $entry 0]
    set sinks [dict get $by_strip $strip]
    set name "[$gate getName]_strip$strip"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach mterm [[$gate getMaster] getMTerms] {
      set pin [$mterm getName]
      if {$pin eq "GCLK" || [$mterm getSigType] in {POWER GROUND}} continue
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    lassign [centroid $sinks] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gates: $gate_copies copies for registers in other strips, $gates_moved gates moved to their largest group"
set groups {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set half [expr {$y >= $channel_middle ? "north" : "south"}]
  dict lappend groups "[strip_of $x] $half" $iterm
}
set rib_master [[ord::get_db] findMaster $clock_root_buffer]
set rib_nets {}
dict for {group iterms} $groups {
  lassign $group strip half
  lassign [lindex $strips $strip] x0 x1
  set name clkrib_${strip}_$half
  set rib [odb::dbInst_create $block $rib_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$rib findITerm A] connect $clock_net
  [$rib findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set y [expr {$half eq "north" ? $channel_middle + 1000 : $channel_middle - 1000}]
  $rib setLocation [expr {($x0 + $x1) / 2}] $y
  $rib setPlacementStatus PLACED
  lappend rib_nets $net
  puts [format "clock rib %s: %d sinks, strip x %.1f to %.1f" $name [llength $iterms] [um $x0] [um $x1]]
}
detailed_placement
