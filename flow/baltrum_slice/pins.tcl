# spine edge east, cube link west, on M4
set spine_pins {}
set link_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match link_* $name]} {
    lappend link_pins $name
  } elseif {$name ne "clk"} {
    lappend spine_pins $name
  }
}

# clk sits mid-height on the spine edge, where the top's tree taps each pair
set die [$block getDieArea]
set clk_y [expr {0.012 + 0.048 * round(([um [$die yMax]] / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list [um [$die xMax]] $clk_y] -pin_size {0.240 0.024} -force_to_die_boundary

set_io_pin_constraint -pin_names $spine_pins -region right:*
set_io_pin_constraint -pin_names $link_pins -region left:*

# buses keep bit order along the edge, so the top routes them without crossings
foreach bus {req_data rsp_data link_req_data link_rsp_data} {
  set bits [lsort -dictionary [lsearch -all -inline -glob [concat $spine_pins $link_pins] "$bus\\\[*"]]
  set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
