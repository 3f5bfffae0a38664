{
  "top": "trg_tile",
  "files": [
    "rtl/trg_tile*.sv",
    "rtl/trg_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trg_tile_tb",
    "files": [
      "tb/trg_tb_pkg.sv",
      "tb/trg_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trg_tile_tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=tile_basic",
      "+test=tile_overrun",
      "+test=tile_runts",
      "+test=tile_widths",
      "+test=tile_restart",
      "+test=tile_config",
      "+test=tile_workload",
      "+test=tile_random",
      "+test=tile_limits",
      "+test=tile_hop1",
      "+test=tile_reset",
      "+test=tile_long"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trg_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trg_tile/config.tcl",
    "sdc": [
      "constraints/trg_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
