{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_march.sv",
    "rtl/rob_window_ram.sv",
    "rtl/rob_window.sv",
    "rtl/rob_ingress.sv",
    "rtl/rob_buffer.sv",
    "rtl/rob_admit.sv",
    "rtl/rob_steer.sv",
    "rtl/rob_merge.sv",
    "rtl/rob_regs.sv",
    "rtl/rob_counters.sv",
    "rtl/rob_core_ctrl.sv",
    "rtl/rob_payload_ram.sv",
    "rtl/rob_slice_match.sv",
    "rtl/rob_slice_queue.sv",
    "rtl/rob_slice_decide.sv",
    "rtl/rob_slice_entries.sv",
    "rtl/rob_slice_commit.sv",
    "rtl/rob_slice.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "reg_clk",
      "period_ns": 1.706,
      "target_ns": 1.706
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_tb_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=exhaustion",
      "+test=wrap",
      "+test=spacing",
      "+test=backpressure",
      "+test=window",
      "+test=swap",
      "+test=bist",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_top/setup.tcl",
    "sdc": [
      "constraints/rob_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
