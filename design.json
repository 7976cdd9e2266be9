{
  "top": "bulldog_var",
  "files": [
    "rtl/bulldog_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/store_sram.sv",
    "rtl/phasor_table.sv",
    "rtl/resolver_lane.sv",
    "rtl/resolver_tile.sv",
    "rtl/cordic_phase.sv",
    "rtl/ingest.sv",
    "rtl/feeder.sv",
    "rtl/reduction_argmax.sv",
    "rtl/center_reduction.sv",
    "rtl/result_fifo.sv",
    "rtl/bulldog_var.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bulldog_var_tb",
    "files": [
      "tb/bulldog_var_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed +seed=3",
      "+test=full +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_fab +seed=6",
      "+test=reset_both +seed=7",
      "+test=reset_packet +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_fab +seed=10",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bulldog_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "resolver_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bulldog_var/config.mk",
    "sdc": [
      "constraints/bulldog_var.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
