// Apure-DSC top level: link receiver, stream FIFO, slice engines, DSI ports and registers
//
// Three asynchronous domains meet here. Each has a peer_reset that carries its
// reset state to the other two and gives every crossing end its own reset, so
// both ends of a crossing reset together. Peers are listed in the order
// core, link, bus, leaving out the domain itself.
module apure_dsc
  import apure_pkg::*;
(
  // link
  input  logic          lnk_clk,
  input  logic          lnk_rst_n,
  input  logic [143:0]  lnk_sym,

  // DSI port 0
  output logic [63:0]   dsi0_data,
  output logic          dsi0_valid,
  output logic          dsi0_last,
  output logic [7:0]    dsi0_keep,
  input  logic          dsi0_ready,

  // DSI port 1
  output logic [63:0]   dsi1_data,
  output logic          dsi1_valid,
  output logic          dsi1_last,
  output logic [7:0]    dsi1_keep,
  input  logic          dsi1_ready,

  // AHB-Lite
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  // core clock, test and interrupt
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic          irq
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // resets and their coupling

  logic       core_rst_sync_n;
  logic       link_rst_sync_n;

  logic       core_up;
  logic       link_up;
  logic       bus_up;
  logic [1:0] core_seen_down;
  logic [1:0] link_seen_down;
  logic [1:0] bus_seen_down;
  logic [1:0] bus_peer_up;
  logic [1:0] core_cross_rst_n;
  logic [1:0] link_cross_rst_n;
  logic [1:0] bus_cross_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (lnk_clk),
    .rst_pin_n (lnk_rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_sync_n)
  );

  // core domain
  peer_reset #(.NUM_PEERS(2)) u_core_peers (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .peer_up        ({bus_up, link_up}),
    .peer_seen_down ({bus_seen_down[0], link_seen_down[0]}),
    .up             (core_up),
    .seen_peer_down (core_seen_down),
    .peer_up_sync   (),
    .crossing_rst_n (core_cross_rst_n)
  );

  // link domain
  peer_reset #(.NUM_PEERS(2)) u_link_peers (
    .clk            (lnk_clk),
    .rst_n          (link_rst_sync_n),
    .peer_up        ({bus_up, core_up}),
    .peer_seen_down ({bus_seen_down[1], core_seen_down[0]}),
    .up             (link_up),
    .seen_peer_down (link_seen_down),
    .peer_up_sync   (),
    .crossing_rst_n (link_cross_rst_n)
  );

  // bus domain
  peer_reset #(.NUM_PEERS(2)) u_bus_peers (
    .clk            (hclk),
    .rst_n          (hresetn),
    .peer_up        ({link_up, core_up}),
    .peer_seen_down ({link_seen_down[1], core_seen_down[1]}),
    .up             (bus_up),
    .seen_peer_down (bus_seen_down),
    .peer_up_sync   (bus_peer_up),
    .crossing_rst_n (bus_cross_rst_n)
  );

  // ------------------------------------------------------------------
  // link receiver and stream FIFO

  logic          fifo_wr_valid;
  logic [127:0]  fifo_wr_data;
  logic          fifo_wr_full;
  logic          fifo_rd_valid;
  logic [127:0]  fifo_rd_data;
  logic          fifo_rd_ready;

  logic          fe_req;
  logic          fe_ack;
  logic          fs_req;
  logic          fs_ack;
  logic [1023:0] pps_bytes;

  logic          link_config_req;
  logic          link_config_enable;
  logic          link_config_ack;
  logic          link_event_req;
  logic [3:0]    link_event_held;
  logic          link_event_ack;

  link_rx u_link_rx (
    .clk              (lnk_clk),
    .rst_n            (link_rst_sync_n),
    .core_cross_rst_n (link_cross_rst_n[0]),
    .bus_cross_rst_n  (link_cross_rst_n[1]),
    .scan_en          (scan_en),
    .lnk_sym          (lnk_sym),
    .wr_valid         (fifo_wr_valid),
    .wr_data          (fifo_wr_data),
    .wr_full          (fifo_wr_full),
    .fe_req           (fe_req),
    .fe_ack           (fe_ack),
    .fs_req           (fs_req),
    .fs_ack           (fs_ack),
    .pps_bytes        (pps_bytes),
    .cfg_req          (link_config_req),
    .cfg_link_enable  (link_config_enable),
    .cfg_ack          (link_config_ack),
    .event_req        (link_event_req),
    .event_held       (link_event_held),
    .event_ack        (link_event_ack)
  );

  stream_fifo u_stream_fifo (
    .wclk      (lnk_clk),
    .wrst_n    (link_cross_rst_n[0]),
    .wr_valid  (fifo_wr_valid),
    .wr_data   (fifo_wr_data),
    .wr_full   (fifo_wr_full),
    .rclk      (core_clk),
    .rrst_n    (core_cross_rst_n[0]),
    .rd_valid  (fifo_rd_valid),
    .rd_data   (fifo_rd_data),
    .rd_ready  (fifo_rd_ready),
    .test_mode (test_mode)
  );

  // ------------------------------------------------------------------
  // frame control

  logic                      frame_start;
  logic                      frame_end;
  logic                      stream_hold;
  logic [PPS_CFG_BITS-1:0]   pps_cfg;
  logic [15:0]               pic_height;
  logic [15:0]               chunk_size;
  logic [1:0]                vc0;
  logic [1:0]                vc1;
  logic [15:0]               line_period;
  logic [7:0]                front_porch;
  logic                      byte_count_error;
  logic                      stream_drained;
  logic [1:0]                packetizer_idle;
  logic [1:0]                dsi_abort;
  logic [NUM_ENGINES-1:0]    engine_error;

  logic                      core_config_req;
  logic [28:0]               core_config_data;
  logic                      core_config_ack;
  logic                      core_event_req;
  logic [7:0]                core_event_held;
  logic                      core_event_ack;
  logic                      count_req;
  logic                      count_ack;
  logic [31:0]               frame_count;
  logic [31:0]               refused_count;
  logic [95:0]               pps_readback;
  logic [1:0]                core_status;

  frame_ctrl u_frame_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .link_cross_rst_n (core_cross_rst_n[0]),
    .bus_cross_rst_n  (core_cross_rst_n[1]),
    .scan_en          (scan_en),
    .fe_req           (fe_req),
    .fe_ack           (fe_ack),
    .fs_req           (fs_req),
    .fs_ack           (fs_ack),
    .fs_refused       (),
    .pps_bytes        (pps_bytes),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .stream_hold      (stream_hold),
    .pps_cfg          (pps_cfg),
    .pic_height       (pic_height),
    .chunk_size       (chunk_size),
    .vc0              (vc0),
    .vc1              (vc1),
    .line_period      (line_period),
    .front_porch      (front_porch),
    .byte_count_error (byte_count_error),
    .stream_drained   (stream_drained),
    .packetizer_idle  (packetizer_idle),
    .dsi_abort        (dsi_abort),
    .engine_error     (engine_error),
    .cfg_req          (core_config_req),
    .cfg_data         (core_config_data),
    .cfg_ack          (core_config_ack),
    .event_req        (core_event_req),
    .event_held       (core_event_held),
    .event_ack        (core_event_ack),
    .count_req        (count_req),
    .count_ack        (count_ack),
    .frame_count      (frame_count),
    .refused_count    (refused_count),
    .pps_readback     (pps_readback),
    .core_status      (core_status)
  );

  // ------------------------------------------------------------------
  // chunk distribution and slice engines

  logic [NUM_ENGINES-1:0]    rb_wr_valid;
  logic [64*NUM_ENGINES-1:0] rb_wr_data;
  logic [NUM_ENGINES-1:0]    rb_wr_ready;
  logic [NUM_ENGINES-1:0]    px_valid;
  logic [24*NUM_ENGINES-1:0] px_data;
  logic [NUM_ENGINES-1:0]    px_ready;

  chunk_dist u_chunk_dist (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .stream_hold      (stream_hold),
    .chunk_size       (chunk_size),
    .pic_height       (pic_height),
    .byte_count_error (byte_count_error),
    .stream_drained   (stream_drained),
    .rd_valid         (fifo_rd_valid),
    .rd_data          (fifo_rd_data),
    .rd_ready         (fifo_rd_ready),
    .rb_wr_valid      (rb_wr_valid),
    .rb_wr_data       (rb_wr_data),
    .rb_wr_ready      (rb_wr_ready)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    slice_engine u_engine (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .frame_start (frame_start),
      .frame_end   (frame_end),
      .pps_cfg     (pps_cfg),
      .rb_wr_valid (rb_wr_valid[e]),
      .rb_wr_data  (rb_wr_data[64*e +: 64]),
      .rb_wr_ready (rb_wr_ready[e]),
      .px_valid    (px_valid[e]),
      .px_data     (px_data[24*e +: 24]),
      .px_ready    (px_ready[e]),
      .error       (engine_error[e])
    );
  end

  // ------------------------------------------------------------------
  // DSI ports, engines 0 and 1 on port 0, engines 2 and 3 on port 1

  dsi_packetizer u_packetizer_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .pic_height  (pic_height),
    .vc          (vc0),
    .line_period (line_period),
    .front_porch (front_porch),
    .frame_idle  (packetizer_idle[0]),
    .dsi_abort   (dsi_abort[0]),
    .px_valid    (px_valid[1:0]),
    .px_data     (px_data[47:0]),
    .px_ready    (px_ready[1:0]),
    .dsi_data    (dsi0_data),
    .dsi_keep    (dsi0_keep),
    .dsi_last    (dsi0_last),
    .dsi_valid   (dsi0_valid),
    .dsi_ready   (dsi0_ready)
  );

  dsi_packetizer u_packetizer_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .pic_height  (pic_height),
    .vc          (vc1),
    .line_period (line_period),
    .front_porch (front_porch),
    .frame_idle  (packetizer_idle[1]),
    .dsi_abort   (dsi_abort[1]),
    .px_valid    (px_valid[3:2]),
    .px_data     (px_data[95:48]),
    .px_ready    (px_ready[3:2]),
    .dsi_data    (dsi1_data),
    .dsi_keep    (dsi1_keep),
    .dsi_last    (dsi1_last),
    .dsi_valid   (dsi1_valid),
    .dsi_ready   (dsi1_ready)
  );

  // ------------------------------------------------------------------
  // registers

  ahb_regs u_ahb_regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hready                (hready),
    .hwdata                (hwdata),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .irq                   (irq),
    .core_up_sync          (bus_peer_up[0]),
    .link_up_sync          (bus_peer_up[1]),
    .core_cross_rst_n      (bus_cross_rst_n[0]),
    .link_cross_rst_n      (bus_cross_rst_n[1]),
    .core_config_req       (core_config_req),
    .core_config_data      (core_config_data),
    .core_config_ack       (core_config_ack),
    .link_config_req       (link_config_req),
    .link_config_enable    (link_config_enable),
    .link_config_ack       (link_config_ack),
    .core_event_req        (core_event_req),
    .core_event_held       (core_event_held),
    .core_event_ack        (core_event_ack),
    .link_event_req        (link_event_req),
    .link_event_held       (link_event_held),
    .link_event_ack        (link_event_ack),
    .count_req             (count_req),
    .count_ack             (count_ack),
    .frame_count           (frame_count),
    .refused_count         (refused_count),
    .pps_readback          (pps_readback),
    .core_status           (core_status)
  );

endmodule
