# CLOCKS
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs carry 10% instead of 5%.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# TEST CONTROLS
# Shift: every flip-flop takes its scan input, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT MODEL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]
set half_period [expr {0.50 * $shift_period}]

# CLK PORTS
# Chain 0 holds the reg_clk flip-flops, so its scan pins are timed on reg_clk below.
set clk_inputs [get_ports {acc* atb_ready atb_afvalid atb_syncreq scan_en test_mode scan_in[1] scan_in[2] scan_in[3]
                           scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {atb_valid atb_data* atb_bytes* atb_id* atb_afready scan_out[1] scan_out[2] scan_out[3]
                            scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max $half_period $clk_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_inputs
set_output_delay {*}$clk_reference -max $half_period $clk_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_outputs

# REG_CLK PORTS
set reg_clk_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[0]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay {*}$reg_clk_reference -max $half_period $reg_clk_inputs
set_input_delay {*}$reg_clk_reference -min 0.0 $reg_clk_inputs
set_output_delay {*}$reg_clk_reference -max $half_period $reg_clk_outputs
set_output_delay {*}$reg_clk_reference -min 0.0 $reg_clk_outputs

# REGISTER PORT CROSSING
# The tester may run the two clocks apart, so the functional crossings stay asynchronous and bounded as in
# func, here to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $shift_period

# Hold has no meaning between unrelated clocks, and the synchronizers cover metastability.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# With test_mode high the resets reach the registers without their synchronizers. They are static while the
# tester shifts, and stay asynchronous inputs bounded to one shift period with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $shift_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
