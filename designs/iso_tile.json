{
  "top": "iso_tile",
  "files": [
    "rtl/tile_column.sv",
    "rtl/tile_control.sv",
    "rtl/tile_seed_test.sv",
    "rtl/tile_seed_pair.sv",
    "rtl/tile_kept_list.sv",
    "rtl/iso_tile.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iso_engine_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/clock_gate.sv",
      "rtl/reset_sync.sv",
      "rtl/reg_port.sv",
      "rtl/bist_sequencer.sv",
      "rtl/reg_block.sv",
      "rtl/sram_64x64.sv",
      "rtl/bank.sv",
      "rtl/tower_framer.sv",
      "rtl/bank_sequencer.sv",
      "rtl/merge_order_pkg.sv",
      "rtl/list_merge.sv",
      "rtl/candidate_merge.sv",
      "rtl/iso_engine.sv",
      "tb/iso_engine_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=corners",
      "+test=settings",
      "+test=reset_clk"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iso_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iso_tile/config.mk",
    "sdc": [
      "constraints/iso_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
