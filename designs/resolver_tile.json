{
  "top": "resolver_tile",
  "files": [
    "rtl/bulldog_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/phasor_table.sv",
    "rtl/resolver_lane.sv",
    "rtl/resolver_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.519,
      "target_ns": 7.519
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bulldog_var_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/bit_sync.sv",
      "rtl/store_sram.sv",
      "rtl/cordic_phase.sv",
      "rtl/ingest.sv",
      "rtl/feeder.sv",
      "rtl/reduction_argmax.sv",
      "rtl/center_reduction.sv",
      "rtl/result_fifo.sv",
      "rtl/bulldog_var.sv",
      "tb/bulldog_var_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/resolver_tile/config.mk",
    "sdc": [
      "constraints/resolver_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
