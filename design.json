{
  "top": "tka_top",
  "files": [
    "rtl/tka_sync.sv",
    "rtl/tka_reset_sync.sv",
    "rtl/tka_clock_gate.sv",
    "rtl/tka_sram_64x256.sv",
    "rtl/tka_sram_256x32.sv",
    "rtl/tka_regs.sv",
    "rtl/tka_round.sv",
    "rtl/tka_score.sv",
    "rtl/tka_keybuf.sv",
    "rtl/tka_tag_fifo.sv",
    "rtl/tka_gather.sv",
    "rtl/tka_sorter.sv",
    "rtl/tka_select_runs.sv",
    "rtl/tka_merge.sv",
    "rtl/tka_select.sv",
    "rtl/tka_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tka_tb",
    "files": [
      "tb/tka_tb_pkg.sv",
      "tb/tka_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tka_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tka_func.sdc",
      "constraints/tka_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_head_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
