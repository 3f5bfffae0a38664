{
  "top": "trg_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "tb/trg_sram_pkg.sv",
      "tb/trg_tb_pkg.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trg_tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=runt_width+config_flight+holdoff_apply",
      "+test=pattern",
      "+test=gaps",
      "+test=deskew",
      "+test=log+holdoff_burst",
      "+test=arm+holdoff_arm+holdoff_mbist",
      "+test=reset_acq+holdoff_reset",
      "+test=reset_reg+holdoff_reset",
      "+test=overrun+random",
      "+test=mbist",
      "+test=mbist_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "trg_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_top/config.tcl",
    "sdc": [
      "constraints/trg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
