source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# The root gate u_clock_reset.u_root_gate carries clk to the hub, the spine and every slice clock pin
# without a generated clock, so its enable is held to the gate's own setup and hold arcs against clk.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The slice's timing view carries its checks with the slice's derates in them, but its
# clock-to-output arcs without them, since write_timing_model sets derates aside. Those arcs run
# through the slice's clock tree, flop and output logic, SRAM read paths among them, and the view
# has one arc for early and late alike. These factors on the slice instances bring the top, timed
# through the view, within 6 ps of flat timing on the same layout at both corners and in both modes
# (record Top sign-off on the signed-off slice). In a flat session the slices are hierarchical
# instances, which a derate does not reach, so flat timing is unchanged by them.
set_timing_derate -cell_delay -early 0.915 [get_cells u_slice*]
set_timing_derate -cell_delay -late 1.07 [get_cells u_slice*]

# test
# scan_en is held low so that the root gate and every inferred gate pass their functional enable only.
# The flow sets ::scan_enable_free to time and repair the shift paths as well.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# host ports
set host_inputs [get_ports -filter "direction == input" host*]
set host_outputs [get_ports -filter "direction == output" host*]
set_input_delay {*}[at_mean_arrival clk] -max 550 $host_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $host_inputs
set_output_delay {*}[at_mean_arrival clk] -max 550 $host_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $host_outputs

# cube links
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay {*}[at_mean_arrival clk] -max 440 $link_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk] -max 440 $link_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $link_outputs

# configuration port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 1250 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 1250 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_outputs

# scan chains
# chain 3 of the top holds the axi_clk flops, every other chain is clocked by clk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain == 3} continue
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
# scan_en changes only while the shift clock runs at 10 ns. Where the flow leaves it free, to repair
# the shift paths' hold, it is given the whole cycle, as at the slice, whose own tree to every scan
# flop and clock gate takes 440 to 470 ps of it at the slow corner by the slice's timing view.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 250 [get_ports $clk_scan_inputs]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}[at_mean_arrival clk] -max 250 [get_ports $clk_scan_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}[at_mean_arrival axi_clk] -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival axi_clk] -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports {scan_out[3]}]

# resets
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n assert asynchronously and are released only through two-stage reset synchronizers,
# so their arrival at the synchronizers is bounded and hold is not checked
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# reserved link bits
# Bits 127:117 and the byte-offset bits 65:64 of every link request are tied low inside the slice, and
# the slice's timing view has no arc to them, so they are held at their constant value here.
set reserved_link_bits {}
for {set slice 0} {$slice < 8} {incr slice} {
  foreach bit {64 65 117 118 119 120 121 122 123 124 125 126 127} {
    lappend reserved_link_bits "link${slice}_req_data\[$bit\]"
  }
}
set_case_analysis 0 [get_ports $reserved_link_bits]
