{
  "top": "trg_top",
  "files": [
    "build/holdoff/tree/rtl/*.sv"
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
      "build/holdoff/tree/tb/trg_sram_pkg.sv",
      "build/holdoff/tree/tb/trg_tb_pkg.sv",
      "build/holdoff/tree/tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/holdoff/tree/tests/cases/trg_tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=runt_width+config_flight+holdoff_apply +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=pattern +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=gaps +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=deskew +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=log+holdoff_burst +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=arm+holdoff_arm +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=reset_acq+holdoff_reset +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=reset_reg+holdoff_reset +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=overrun+random +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=mbist +cases=build/holdoff/tree/tests/cases/trg_tb",
      "+test=mbist_reset +cases=build/holdoff/tree/tests/cases/trg_tb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/holdoff/tree/model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "trg_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_top_holdoff/config.tcl",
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
