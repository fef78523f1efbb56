{
  "top": "cisticola_attn_p1",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/score_unit.sv",
    "rtl/bias_gather.sv",
    "rtl/online_softmax.sv",
    "rtl/pv_accum.sv",
    "rtl/normalizer.sv",
    "rtl/ingress_tap.sv",
    "rtl/attn_pipe.sv",
    "rtl/bus_spine.sv",
    "rtl/egress_slot.sv",
    "rtl/ctl_bridge.sv",
    "rtl/ctl_regs.sv",
    "rtl/cisticola_attn.sv",
    "rtl/cisticola_attn_p1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeram7_64x256.sv",
      "tb/attn_bench_pkg.sv",
      "tb/cisticola_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=directed +swap +verilator+seed+3",
      "+test=random",
      "+test=regs",
      "+test=bringup",
      "+test=layer",
      "+test=seqerr",
      "+test=overrun",
      "+test=resets",
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=bringup +verilator+rand+reset+2 +verilator+seed+23"
    ],
    "defines": {
      "ONE_PIPE": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
