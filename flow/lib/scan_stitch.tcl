# chains are cut into bands by height and run west along the lower half of their band and back
# east along the upper half, so each starts and ends at the scan ports of the spine edge
proc buffer_output {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [location $inst x] [location $inst y] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 0 [lrange $band $half end]]]

  set previous [buffer_output [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach entry $order {
    set flop [lindex $entry 2]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # synthesis ties scan_out low, possibly through buffers: the last buffer, or the port, takes the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink_net [$port getNet]
  set driver [output_iterm $sink_net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set sink_net [$buffer_input getNet]
    set driver [output_iterm $sink_net]
  }
  if {[info exists buffer_input] && [$buffer_input getNet] eq $sink_net} {
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
  unset -nocomplain buffer_input

  # a tie cell left without loads goes
  if {$driver ne "" && [llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $sink_net
  }
  lappend lengths [llength $order]
}
puts "scan: chains 0 to [expr {$scan_chains - 1}] hold $lengths flops"
