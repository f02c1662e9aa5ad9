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
      "+test=workload +lat=200 +seed=1",
      "+test=stalls_short +lat=1 +lat_max=20 +ar_stall=30 +r_gap=25 +q_gap=40 +res_stall=40 +interleave=1 +seed=2",
      "+test=stalls_one +lat=1 +seed=3",
      "+test=stalls_two +lat=2 +ar_stall=50 +r_gap=50 +q_gap=60 +res_stall=75 +interleave=1 +index_stall=200 +index_stall_cycles=1500 +seed=12",
      "+test=stalls_mid +lat=97 +lat_max=140 +ar_stall=10 +r_gap=10 +res_stall=20 +interleave=1 +seed=4",
      "+test=ties +lat=2 +interleave=1 +seed=5",
      "+test=saturate +lat=8 +res_stall=10 +seed=6",
      "+test=errors +lat=13 +r_gap=5 +interleave=1 +seed=7",
      "+test=reset_main +lat=30 +lat_max=60 +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_apb +lat=16 +seed=9 +pclk_ns=10.013 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +lat=40 +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_sweep +lat=6 +seed=11 +pclk_ns=10.007 +verilator+rand+reset+2 +verilator+seed+11"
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
      "constraints/tka_func.sdc"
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
