{
  "top": "iso_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reg_port.sv",
    "rtl/bist_sequencer.sv",
    "rtl/reg_block.sv",
    "rtl/tile_column.sv",
    "rtl/tile_control.sv",
    "rtl/tile_seed_test.sv",
    "rtl/tile_seed_pair.sv",
    "rtl/tile_kept_list.sv",
    "rtl/iso_tile.sv",
    "rtl/sram_64x64.sv",
    "rtl/bank.sv",
    "rtl/tower_framer.sv",
    "rtl/bank_sequencer.sv",
    "rtl/merge_order_pkg.sv",
    "rtl/list_merge.sv",
    "rtl/candidate_merge.sv",
    "rtl/iso_engine.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "sc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iso_engine_tb",
    "files": [
      "tb/iso_engine_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=corners",
      "+test=framing",
      "+test=settings",
      "+test=regport_bist",
      "+test=reset_clk",
      "+test=reset_sc",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iso_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "iso_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iso_engine/config.mk",
    "sdc": [
      "constraints/iso_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
