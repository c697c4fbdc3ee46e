{
  "top": "binnacle_dtu",
  "files": [
    "build/rev7/src/rtl/clock_gate.sv",
    "build/rev7/src/rtl/synchronizer.sv",
    "build/rev7/src/rtl/reset_synchronizer.sv",
    "build/rev7/src/rtl/ram_128x64.sv",
    "build/rev7/src/rtl/ram_64x64.sv",
    "build/rev7/src/rtl/dtu_ingress.sv",
    "build/rev7/src/rtl/dtu_registers.sv",
    "build/rev7/src/rtl/dtu_reg_port.sv",
    "build/rev7/src/rtl/dtu_credit.sv",
    "build/rev7/src/rtl/dtu_release_timer.sv",
    "build/rev7/src/rtl/dtu_atb_control.sv",
    "build/rev7/src/rtl/dtu_window_slots.sv",
    "build/rev7/src/rtl/dtu_window_checkpoints.sv",
    "build/rev7/src/rtl/dtu_window.sv",
    "build/rev7/src/rtl/dtu_compressor_core.sv",
    "build/rev7/src/rtl/dtu_compressor_packet.sv",
    "build/rev7/src/rtl/dtu_compressor.sv",
    "build/rev7/src/rtl/dtu_packer_merge.sv",
    "build/rev7/src/rtl/dtu_packer.sv",
    "build/rev7/src/rtl/dtu_trace_fifo.sv",
    "build/rev7/src/rtl/binnacle_dtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "binnacle_dtu_tb",
    "files": [
      "build/rev7/src/tb/dtu_tb_pkg.sv",
      "build/rev7/src/tb/binnacle_dtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev7/src/tests/cases/steady_drops.txt",
      "build/rev7/src/tests/cases/resync_straggler.txt",
      "build/rev7/src/tests/cases/resync_jump_straggler.txt",
      "build/rev7/src/tests/cases/resync_before_straggler.txt",
      "build/rev7/src/tests/cases/resync_pair_straggler.txt",
      "build/rev7/src/tests/cases/resync_ahead_511.txt",
      "build/rev7/src/tests/cases/resync_ahead_512.txt",
      "build/rev7/src/tests/cases/resync_alias.txt"
    ],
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
      "+test=resync_rule",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev7/src/model/dtu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
