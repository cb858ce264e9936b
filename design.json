{
  "top": "stonecrop_fts",
  "files": [
    "rtl/fts_async_fifo.sv",
    "rtl/fts_bank.sv",
    "rtl/fts_block_decode.sv",
    "rtl/fts_calendar.sv",
    "rtl/fts_client_ctx.sv",
    "rtl/fts_clock_gate.sv",
    "rtl/fts_clock_mux.sv",
    "rtl/fts_clock_mux_static.sv",
    "rtl/fts_crc_field.sv",
    "rtl/fts_crc_shift.sv",
    "rtl/fts_east_out.sv",
    "rtl/fts_lane_writer.sv",
    "rtl/fts_lookahead_line.sv",
    "rtl/fts_prefix_adder.sv",
    "rtl/fts_ptp_lane.sv",
    "rtl/fts_regs.sv",
    "rtl/fts_release.sv",
    "rtl/fts_ring_node.sv",
    "rtl/fts_sram_128x64.sv",
    "rtl/fts_sync_bit.sv",
    "rtl/fts_sync_reset.sv",
    "rtl/fts_west_in.sv",
    "rtl/stonecrop_fts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eth",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_otn",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "stonecrop_fts_tb",
    "files": [
      "tb/fts_reference.sv",
      "tb/fts_stimulus.sv",
      "tb/stonecrop_fts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ptp,residence +dwell=2",
      "+test=ptp,residence +dwell=1",
      "+test=swap +dwell=1",
      "+test=swap +dwell=10",
      "+test=spacing +dwell=1",
      "+test=stop_mode,gap,reach +dwell=3",
      "+test=resets +dwell=2",
      "+test=dwell",
      "+test=ring",
      "+test=lanes +dwell=1",
      "+test=lanes +dwell=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fts_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/stonecrop_fts.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
