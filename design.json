{
  "top": "rcor",
  "files": [
    "rtl/rcor_sync.sv",
    "rtl/rcor_reset_sync.sv",
    "rtl/rcor_clock_gate.sv",
    "rtl/rcor_bank.sv",
    "rtl/rcor_twiddle.sv",
    "rtl/rcor_lane.sv",
    "rtl/rcor_formatter.sv",
    "rtl/rcor_sequencer.sv",
    "rtl/rcor_crossbar.sv",
    "rtl/rcor_peak.sv",
    "rtl/rcor_result.sv",
    "rtl/rcor_regs.sv",
    "rtl/rcor_cdc.sv",
    "rtl/rcor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcor_tb",
    "files": [
      "tb/rcor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=fullscale",
      "+test=framing",
      "+test=resets",
      "+test=regs",
      "+test=centre"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rcor_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
