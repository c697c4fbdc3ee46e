# CLOCKS
# Revision 2 sets clk_period to 888.9 before reading this file.
if {![info exists clk_period]} {
    set clk_period 925.9
}
set reg_clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 27.8 [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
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
# Scan is off in functional use: clock gates follow their enables and the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT MODEL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]

# ACCESS PORTS
set access_inputs [get_ports {acc*}]
set_input_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] $access_inputs
set_input_delay {*}$clk_reference -min 0.0 $access_inputs

# ATB PORT
set atb_inputs [get_ports {atb_ready atb_afvalid atb_syncreq}]
set atb_outputs [get_ports {atb_valid atb_data* atb_bytes* atb_id* atb_afready}]
set_input_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $atb_inputs
set_input_delay {*}$clk_reference -min 0.0 $atb_inputs
set_output_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $atb_outputs
set_output_delay {*}$clk_reference -min 0.0 $atb_outputs

# REGISTER PORT
# Chain 0 holds the reg_clk flip-flops, so its scan pins are timed on reg_clk with the register port.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[0]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay {*}$reg_clk_reference -max [expr {0.50 * $reg_clk_period}] $register_inputs
set_input_delay {*}$reg_clk_reference -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_reference -max [expr {0.50 * $reg_clk_period}] $register_outputs
set_output_delay {*}$reg_clk_reference -min 0.0 $register_outputs

# TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7]}]
set test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $test_inputs
set_input_delay {*}$clk_reference -min 0.0 $test_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $test_outputs
set_output_delay {*}$clk_reference -min 0.0 $test_outputs

# REGISTER PORT CROSSING
# reg_clk and clk are asynchronous. Each side reads the other's request or acknowledge level through a two-stage
# synchronizer, and loads the held command or read data only after it, at least two cycles of its own clock
# after the level left its register. Bounding every crossing path to one clk period keeps the held words ahead
# of the level on both sides.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period

# Hold has no meaning between unrelated clocks, and the synchronizers cover metastability.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n assert asynchronously into their three-stage reset synchronizers, which release the
# reset on their own clock, so the pins get a bound of one period of their domain and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
