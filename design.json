{
  "top": "apure_dsc",
  "files": [
    "rtl/apure_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/peer_reset.sv",
    "rtl/config_receiver.sv",
    "rtl/event_send.sv",
    "rtl/config_send.sv",
    "rtl/event_receive.sv",
    "rtl/snapshot_fetch.sv",
    "rtl/lane_descrambler.sv",
    "rtl/link_rx.sv",
    "rtl/stream_fifo.sv",
    "rtl/pps_decode.sv",
    "rtl/frame_ctrl.sv",
    "rtl/chunk_dist.sv",
    "rtl/rate_buffer.sv",
    "rtl/line_buffer.sv",
    "rtl/substream_shifter.sv",
    "rtl/group_parser.sv",
    "rtl/rate_control.sv",
    "rtl/above_context.sv",
    "rtl/color_history.sv",
    "rtl/pixel_reconstruct.sv",
    "rtl/pixel_output.sv",
    "rtl/slice_engine.sv",
    "rtl/dsi_ecc.sv",
    "rtl/dsi_crc16.sv",
    "rtl/dsi_packetizer.sv",
    "rtl/ahb_regs.sv",
    "rtl/apure_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lnk_clk",
      "period_ns": 4.938,
      "target_ns": 4.938
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "apure_dsc_tb",
    "files": [
      "tb/apure_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stream +case=tu86,history,parity,truncated,ppsgap,ppslate,ppsshort,ppsend,formats",
      "+test=stream +case=basic:basic:basic,ppschange,blanking +link_enable_late +ready_random +ready_pct=85 +seed=7 +dsi_line_period=1200",
      "+test=flat +case=flatbusy +ready_random +ready_random_port=1 +ready_pct=60 +seed=3",
      "+test=stream +case=rclimit,tall,blanking +dsi_line_period=5200",
      "+test=stream +case=slicestart,blanking,latestart,ringread,longslot,shortdelay",
      "+test=overflow +case=overflow",
      "+test=core_reset +case=basic:basic:basic +ready_random +ready_pct=90 +seed=11",
      "+test=link_reset +case=basic:basic:basic",
      "+test=bus_reset +case=basic:basic:basic",
      "+test=regs +case=refused",
      "+test=events +case=events +ready_random +ready_pct=85 +seed=5 +reset_in_frame=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsc_codec.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/apure_dsc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
