proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [clock_source [[$driver findITerm CLK] getNet]]
    }
    error "clock net [$net getName] is driven by [$driver getName], not by a port or a clock gate"
  }
  error "clock net [$net getName] has no driver"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc serpentine {flops direction} {
  set band 5.4
  set keyed {}
  foreach flop $flops {
    set x [um [[$flop getBBox] xMin]]
    set y [um [[$flop getBBox] yMin]]
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] $flop]
  }
  return [lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# group the scan flops by clock domain
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}

# three clk chains cut by x, one axi_clk chain
set clk_flops [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [dict get $domains clk]]
set third [expr {int(ceil([llength $clk_flops] / 3.0))}]
set chains [list \
  [lrange $clk_flops 0 [expr {$third - 1}]] \
  [lrange $clk_flops $third [expr {2 * $third - 1}]] \
  [lrange $clk_flops [expr {2 * $third}] end] \
  [dict get $domains axi_clk]]

# each chain runs north on its west half and back south on its east half, so it starts and ends at the south pins
set lengths {}
foreach chain_flops $chains chain {0 1 2 3} {
  set by_x [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $chain_flops]
  set half [expr {[llength $by_x] / 2}]
  set order [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] -1]]

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # synthesis ties scan_out low through buffers, and the last of them takes the chain
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  while 1 {
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set buffer $driver
    set net [[$buffer findITerm A] getNet]
  }
  if {$buffer eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied low through a buffer"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  lappend lengths [llength $order]
}
puts "scan chains 0 to 3: $lengths flops"
