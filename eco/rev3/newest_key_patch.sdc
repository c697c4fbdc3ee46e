# The patch sits between the C2 registers and the head key. The registers launch about 75 ps late
# against the head registers' clock, so their outputs arrive about 250 ps into the cycle. The
# adder, head mux and row decode behind newest_seen take about 300 ps, and last_key_next goes
# straight to the register.
create_clock -name clk -period 888.9
set_input_delay 250 -clock clk [all_inputs]
set_output_delay 380 -clock clk [get_ports {newest_seen* newest_seen_n*}]
set_output_delay 100 -clock clk [get_ports last_key_next*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
