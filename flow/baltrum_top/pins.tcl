# host side pins in the middle 160 um of the south edge
set south_start [expr {[um [[$block getDieArea] dx]] / 2 - 80}]
proc south_region {from to} {
  return "bottom:[expr {$::south_start + $from}]-[expr {$::south_start + $to}]"
}
set_io_pin_constraint -pin_names [get_ports {host0_*}] -region [south_region 0 34]
set_io_pin_constraint -pin_names [get_ports {host1_*}] -region [south_region 34 68]
set_io_pin_constraint -pin_names [get_ports {clk axi_clk rst_n axi_rst_n scan_* s_axi_*}] -region [south_region 68 92]
set_io_pin_constraint -pin_names [get_ports {host2_*}] -region [south_region 92 126]
set_io_pin_constraint -pin_names [get_ports {host3_*}] -region [south_region 126 160]

# link pins beside their own slice
foreach inst [$block getInsts] {
  if {![regexp {^u_slice\d+$} [$inst getName]]} continue
  regexp {u_slice(\d+)} [$inst getName] -> index
  set box [$inst getBBox]
  set side [expr {$index % 2 == 0 ? "left" : "right"}]
  set_io_pin_constraint -pin_names [get_ports "link${index}_*"] \
    -region "$side:[um [$box yMin]]-[um [$box yMax]]"
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

