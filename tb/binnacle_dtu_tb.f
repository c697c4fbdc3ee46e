rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/ram_128x64.sv
rtl/ram_64x64.sv
rtl/dtu_ingress.sv
rtl/dtu_registers.sv
rtl/dtu_reg_port.sv
rtl/dtu_credit.sv
rtl/dtu_release_timer.sv
rtl/dtu_atb_control.sv
rtl/dtu_window_slots.sv
rtl/dtu_window_checkpoints.sv
rtl/dtu_window.sv
rtl/dtu_compressor_core.sv
rtl/dtu_compressor_packet.sv
rtl/dtu_compressor.sv
rtl/dtu_packer_merge.sv
rtl/dtu_packer.sv
rtl/dtu_trace_fifo.sv
rtl/binnacle_dtu.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/dtu_tb_pkg.sv
tb/binnacle_dtu_tb.sv
