set period 941.176

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_en is held low in functional operation, so every scan flop takes its data input
# and every clock gate follows its enable flop
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {eg_tdata[*] eg_tkeep[*] eg_tlast eg_tdest[*] eg_tvalid}]
set_load 4 [get_ports {in_tready scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set default_budget [expr {0.4 * $period}]

# west, ingress from the eCPRI MAC
set west_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tvalid}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 380 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# east, egress to the RU-side switch
set east_outputs [get_ports {eg_tdata[*] eg_tkeep[*] eg_tlast eg_tdest[*] eg_tvalid}]
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 470 [get_ports eg_tready]
set_input_delay {*}$outside -min 0 [get_ports eg_tready]

# south, symbol tick from the PTP timing unit
set south_inputs [get_ports {sym_tick sym_num[*]}]
set_input_delay {*}$outside -max 510 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# south, reset
# rst_n is asynchronous and reaches only the first stage of its synchronizer. It gets the 40% budget
# of the other ports, and a bound of one period takes the place of its setup check.
set_input_delay {*}$outside -max $default_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]

# rst_n has no timing relation to clk, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# north, test ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $default_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $default_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
