{
  "top": "tau_block",
  "files": [
    "build/eco/rtl/tau_clock_gate.sv",
    "build/eco/rtl/tau_reset_sync.sv",
    "build/eco/rtl/tau_sram.sv",
    "build/eco/rtl/tau_ingress.sv",
    "build/eco/rtl/tau_link_writer.sv",
    "build/eco/rtl/tau_config_decoder.sv",
    "build/eco/rtl/tau_read_channel.sv",
    "build/eco/rtl/tau_read_align.sv",
    "build/eco/rtl/tau_bist_port.sv",
    "build/eco/rtl/tau_tile_config_register.sv",
    "build/eco/rtl/tau_tile_config.sv",
    "build/eco/rtl/tau_tile_row_input.sv",
    "build/eco/rtl/tau_tile_window_sums.sv",
    "build/eco/rtl/tau_tile_layer_weights.sv",
    "build/eco/rtl/tau_tile_partial_product.sv",
    "build/eco/rtl/tau_tile_cross_multiply.sv",
    "build/eco/rtl/tau_tile_features.sv",
    "build/eco/rtl/tau_tile_tree.sv",
    "build/eco/rtl/tau_tile_seed.sv",
    "build/eco/rtl/tau_tile.sv",
    "build/eco/rtl/tau_collector_sort.sv",
    "build/eco/rtl/tau_collector_merge.sv",
    "build/eco/rtl/tau_collector.sv",
    "build/eco/rtl/tau_block.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tau_block_tb",
    "files": [
      "build/eco/tb/tau_block_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=model_random",
      "+test=model_extremes",
      "+test=model_control",
      "+test=freeze",
      "+test=reset",
      "+test=links",
      "+test=bist",
      "+test=extremes",
      "+test=review",
      "+test=candidate_freeze",
      "+test=scan_quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tau_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tau_block_func.sdc",
      "constraints/tau_block_shift.sdc",
      "constraints/tau_block_bist.sdc",
      "constraints/tau_block_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_seeds_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Multiplier-less Continuously Variable Bandwidth Sharp FIR Filters, Section 4",
      "Pipelined 41-tap FIR compensation filter, Section 3.5",
      "IHP SG13G2 RM_IHPSG13_2P_512x32_c2_bm_bist datasheet"
    ]
  }
}
