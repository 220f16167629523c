source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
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
# shift holds scan_en high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# functional ports
# the tester holds them, so they get a fifth of the shift period either side
set held_inputs [get_ports -filter "direction == input" {link_* rst_n req_* rsp_credit cfg_merge_enable}]
set held_outputs [get_ports -filter "direction == output" {link_* req_credit rsp_* merge_event reset_done busy}]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $held_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $held_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 $held_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $held_outputs

# scan chains
set_input_delay {*}[at_mean_arrival clk] -max 2000 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 2000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
