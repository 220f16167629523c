source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their delays carry 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# test
# scan_en is held low so that every clock gate passes its functional enable only. The flow sets
# ::scan_enable_free to time and repair the shift paths as well.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# a timing model is written without a driver on clk, which would otherwise add its delay to every arc
if {[info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# cube link
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}[at_mean_arrival clk] -max 440 $link_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk] -max 440 $link_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $link_outputs

# spine edge
# The budgets split each crossing's 1215 ps (period less setup uncertainty) between the two sides:
# inputs give the top 800 ps from the hub's broadcast register through the spine and the pair's
# select, leaving the slice 415 ps from pin to its ingress flop; outputs give the top 850 ps and the
# slice 365 ps from its clock to the pin. The split assumes a flop on the top's side of each port.
# req_credit has none: the top's arbiter takes it into its grant in the same cycle, so the routed
# top uses more than 850 ps there. The hand-off's port-budget table gives the routed top's share of
# every group, and the integration notes list each group that this split does not cover.
set spine_inputs [get_ports {rst_n req_valid* req_data* rsp_credit cfg_merge_enable}]
set spine_outputs [get_ports {req_credit rsp_valid rsp_data* merge_event reset_done busy}]
set_input_delay {*}[at_mean_arrival clk] -max 800 $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $spine_inputs
set_output_delay {*}[at_mean_arrival clk] -max 850 $spine_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $spine_outputs

# scan
# scan_in takes the spine inputs' budget. The top wires each chain from its scan_in pin with no flop
# between, so the tester's delay and the top's wire share the 800 ps; the port-budget table gives
# the routed top's figure.
set_input_delay {*}[at_mean_arrival clk] -max 800 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
# scan_en changes only while the shift clock runs at 10 ns, so where it is left free it is given
# the whole cycle for its tree to every scan flop and clock gate
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_output_delay {*}[at_mean_arrival clk] -max 850 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
