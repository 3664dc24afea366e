{
  "top": "broom_lf",
  "files": [
    "rtl/broom_lf_pkg.sv",
    "rtl/lib/bit_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x256.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_port.sv",
    "rtl/engine/lf_engine_pkg.sv",
    "rtl/engine/lf_assertion_arm.sv",
    "rtl/engine/lf_banks.sv",
    "rtl/engine/lf_fifo.sv",
    "rtl/engine/lf_filter.sv",
    "rtl/engine/lf_filter_limits.sv",
    "rtl/engine/lf_filter_wide.sv",
    "rtl/engine/lf_horizontal.sv",
    "rtl/engine/lf_line_reader.sv",
    "rtl/engine/lf_line_walk.sv",
    "rtl/engine/lf_line_writer.sv",
    "rtl/engine/lf_loader.sv",
    "rtl/engine/lf_output.sv",
    "rtl/engine/lf_return.sv",
    "rtl/engine/lf_sender.sv",
    "rtl/engine/lf_shared_edge.sv",
    "rtl/engine/lf_transpose.sv",
    "rtl/engine/lf_vertical.sv",
    "rtl/top/collector.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/edge_generator.sv",
    "rtl/top/flop_fifo.sv",
    "rtl/top/level_unit.sv",
    "rtl/top/line_arbiter.sv",
    "rtl/top/line_banks.sv",
    "rtl/top/line_buffer.sv",
    "rtl/top/line_column_state.sv",
    "rtl/top/mode_info_fifo.sv",
    "rtl/top/mode_info_path.sv",
    "rtl/top/packet_decoder.sv",
    "rtl/top/reset_block.sv",
    "rtl/top/ring_link.sv",
    "rtl/lf_engine.sv",
    "rtl/broom_lf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "entropy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "entropy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "broom_lf_tb",
    "files": [
      "tb/broom_lf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random_sizes",
      "+test=narrow_then_wide",
      "+test=single_row",
      "+test=levels",
      "+test=core_reset",
      "+test=entropy_reset",
      "+test=backpressure",
      "+test=rewrite",
      "+test=narrow_rate",
      "+test=unpaired",
      "+test=random_modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/broom_lf_model.py",
  "macros": [
    "lf_engine",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/broom_lf/settings.tcl",
    "sdc": [
      "flow/constraints/broom_lf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_superblock_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream & Decoding Process Specification"
    ]
  }
}
