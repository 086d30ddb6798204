{
  "top": "otley_vsr_2k",
  "files": [
    "rtl/vsr_pkg.sv",
    "rtl/vsr_clock_gate.sv",
    "rtl/vsr_sync.sv",
    "rtl/vsr_reset_sync.sv",
    "rtl/vsr_reset_ctrl.sv",
    "rtl/vsr_async_fifo.sv",
    "rtl/vsr_axi_manager.sv",
    "rtl/vsr_sram_1r1w_128x64.sv",
    "rtl/vsr_sram_1r1w_64x64.sv",
    "rtl/vsr_sram_1rw_256x64.sv",
    "rtl/vsr_sram_1rw_256x128.sv",
    "rtl/vsr_sram_1rw_256x256.sv",
    "rtl/vsr_ingress.sv",
    "rtl/vsr_plane.sv",
    "rtl/vsr_record.sv",
    "rtl/vsr_tile_store.sv",
    "rtl/vsr_id_store.sv",
    "rtl/vsr_bitmap.sv",
    "rtl/vsr_resolve.sv",
    "rtl/vsr_rank.sv",
    "rtl/vsr_replay.sv",
    "rtl/otley_vsr_2k.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otley_vsr_tb",
    "files": [
      "tb/vsr_tb_memory.sv",
      "tb/vsr_tb_axi_checker.sv",
      "tb/vsr_tb_shader_sink.sv",
      "tb/vsr_tb_reset_checker.sv",
      "tb/otley_vsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=replay",
      "+test=ordering",
      "+test=short_tiles",
      "+test=fast_clear",
      "+test=errors",
      "+test=interlock",
      "+test=backpressure",
      "+test=reset_gpu",
      "+test=reset_fabric",
      "+test=reset_both"
    ],
    "defines": [
      "OTLEY_VSR_2K"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
