{
  "top": "tau_block",
  "files": [
    "rtl/tau_clock_gate.sv",
    "rtl/tau_reset_sync.sv",
    "rtl/tau_sram.sv",
    "rtl/tau_ingress.sv",
    "rtl/tau_link_writer.sv",
    "rtl/tau_config_decoder.sv",
    "rtl/tau_read_channel.sv",
    "rtl/tau_read_align.sv",
    "rtl/tau_bist_port.sv",
    "rtl/tau_tile_config_register.sv",
    "rtl/tau_tile_config.sv",
    "rtl/tau_tile_row_input.sv",
    "rtl/tau_tile_window_sums.sv",
    "rtl/tau_tile_layer_weights.sv",
    "rtl/tau_tile_partial_product.sv",
    "rtl/tau_tile_cross_multiply.sv",
    "rtl/tau_tile_features.sv",
    "rtl/tau_tile_tree.sv",
    "rtl/tau_tile_seed.sv",
    "rtl/tau_tile.sv",
    "rtl/tau_collector_sort.sv",
    "rtl/tau_collector_merge.sv",
    "rtl/tau_collector.sv",
    "rtl/tau_block.sv"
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
      "tb/tau_block_tb.sv"
    ],
    "inc": [
      "tb"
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
