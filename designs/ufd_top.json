{
  "top": "ufd_top",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_clock_gate.sv",
    "rtl/ufd_sync.sv",
    "rtl/ufd_cell.sv",
    "rtl/ufd_tile_spine.sv",
    "rtl/ufd_tile_ring.sv",
    "rtl/ufd_tile.sv",
    "rtl/ufd_reset_sync.sv",
    "rtl/ufd_sram_256x128.sv",
    "rtl/ufd_stream_in.sv",
    "rtl/ufd_round_tags.sv",
    "rtl/ufd_round_assembler.sv",
    "rtl/ufd_spine_top.sv",
    "rtl/ufd_sequencer.sv",
    "rtl/ufd_frame.sv",
    "rtl/ufd_corr_out.sv",
    "rtl/ufd_ring_top.sv",
    "rtl/ufd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ufd_tb",
    "files": [
      "tb/ufd_tb_pkg.sv",
      "tb/ufd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=edges",
      "+test=skew",
      "+test=wrap",
      "+test=backpressure",
      "+test=overrun",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=deadline",
      "+test=repairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    },
    {
      "name": "ufd_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ufd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Stream Decoding with Confidence Scores at Room and Cryogenic Temperatures"
    ]
  }
}
