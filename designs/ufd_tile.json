{
  "top": "ufd_tile",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/ufd_clock_gate.sv",
    "rtl/ufd_sync.sv",
    "rtl/ufd_cell.sv",
    "rtl/ufd_tile_spine.sv",
    "rtl/ufd_tile_ring.sv",
    "rtl/ufd_tile.sv"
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
    "port": "spine_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "ufd_tb",
    "files": [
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
      "rtl/ufd_top.sv",
      "sim/fakeram_256x128.v",
      "tb/ufd_tb_pkg.sv",
      "tb/ufd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_tile_x0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/ufd_tile.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Stream Decoding with Confidence Scores at Room and Cryogenic Temperatures"
    ]
  }
}
