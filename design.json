{
  "top": "reelfoot_hqs",
  "files": [
    "rtl/hqs_pkg.sv",
    "rtl/hqs_sync.sv",
    "rtl/hqs_reset_sync.sv",
    "rtl/hqs_clock_gate.sv",
    "rtl/hqs_sram_256x64.sv",
    "rtl/hqs_sram_256x32.sv",
    "rtl/hqs_rf_64x64.sv",
    "rtl/hqs_class_bitmap.sv",
    "rtl/hqs_event_in.sv",
    "rtl/hqs_select.sv",
    "rtl/hqs_sub_pipe.sv",
    "rtl/hqs_parent_pipe.sv",
    "rtl/hqs_bank_arb.sv",
    "rtl/hqs_csr.sv",
    "rtl/reelfoot_hqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hqs_tb",
    "files": [
      "tb/hqs_model_pkg.sv",
      "tb/hqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=shaping",
      "+test=weights",
      "+test=classes",
      "+test=handshake",
      "+test=ports",
      "+test=events",
      "+test=registers",
      "+test=onebank",
      "+test=resets",
      "+test=linerate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hqs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_mps",
    "claimed": 400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
