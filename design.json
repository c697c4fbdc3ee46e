{
  "top": "binnacle_dtu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ram_128x64.sv",
    "rtl/ram_64x64.sv",
    "rtl/dtu_ingress.sv",
    "rtl/dtu_registers.sv",
    "rtl/dtu_reg_port.sv",
    "rtl/dtu_credit.sv",
    "rtl/dtu_release_timer.sv",
    "rtl/dtu_atb_control.sv",
    "rtl/dtu_window_slots.sv",
    "rtl/dtu_window_checkpoints.sv",
    "rtl/dtu_window.sv",
    "rtl/dtu_compressor_core.sv",
    "rtl/dtu_compressor_packet.sv",
    "rtl/dtu_compressor.sv",
    "rtl/dtu_packer_merge.sv",
    "rtl/dtu_packer.sv",
    "rtl/dtu_trace_fifo.sv",
    "rtl/binnacle_dtu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9259, "target_ns": 0.9259},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "binnacle_dtu_tb",
    "files": ["tb/dtu_tb_pkg.sv", "tb/binnacle_dtu_tb.sv"],
    "inc": [],
    "data": ["tests/cases/steady_drops.txt", "tests/cases/resync_straggler.txt"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=out_of_order",
      "+test=same_parity",
      "+test=overrun",
      "+test=filter",
      "+test=backpressure",
      "+test=flush_sync",
      "+test=resets",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtu_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
