{
  "top": "mfmv_top",
  "files": [
    "rtl/common/mfmv_config_pkg.sv",
    "rtl/common/mfmv_clock_gate.sv",
    "rtl/common/mfmv_sram_256x128.sv",
    "rtl/common/mfmv_sram_256x34.sv",
    "rtl/common/mfmv_sram_256x64.sv",
    "rtl/slice/mfmv_compressor.sv",
    "rtl/slice/mfmv_context.sv",
    "rtl/slice/mfmv_decompressor.sv",
    "rtl/slice/mfmv_field.sv",
    "rtl/slice/mfmv_group_coder.sv",
    "rtl/slice/mfmv_proj.sv",
    "rtl/slice/mfmv_proj_lane.sv",
    "rtl/slice/mfmv_resolver.sv",
    "rtl/slice/mfmv_slice.sv",
    "rtl/slice/mfmv_window_writer.sv",
    "rtl/slice/mfmv_write_queue.sv",
    "rtl/top/mfmv_band_open.sv",
    "rtl/top/mfmv_dma_read_router.sv",
    "rtl/top/mfmv_edge_exchange.sv",
    "rtl/top/mfmv_pipe_port.sv",
    "rtl/top/mfmv_read_crossbar.sv",
    "rtl/top/mfmv_register_block.sv",
    "rtl/top/mfmv_reset_register.sv",
    "rtl/top/mfmv_response_queue.sv",
    "rtl/top/mfmv_round_robin.sv",
    "rtl/top/mfmv_sequencer.sv",
    "rtl/top/mfmv_skid_buffer.sv",
    "rtl/top/mfmv_source_table.sv",
    "rtl/top/mfmv_stream_register.sv",
    "rtl/top/mfmv_top.sv",
    "rtl/top/mfmv_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mfmv_tb",
    "files": [
      "rtl/common/mfmv_config_pkg.sv",
      "tb/mfmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=comp4 +then=raw +also=band_time,half_swap",
      "+test=narrow +also=context,scan_hold",
      "+test=tiles960 +then=d9",
      "+test=d1 +then=edges",
      "+test=stalls +seed=3 +then=workload",
      "+test=rst_core +also=band_end",
      "+test=rst_axil +also=apart",
      "+test=d2 +also=overrun",
      "+test=d4 +also=bound",
      "+test=late +then=late0",
      "+test=contend"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfmv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_256x128",
    "mfmv_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfmv_top/config.mk",
    "sdc": [
      "constraints/mfmv_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "sbrow_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification, section 7.9"
    ]
  }
}
