// AHB-Lite register slave on hclk, with the bus ends of the domain crossings
//
// Transfers complete with zero wait states. Read data is registered at the end
// of the address phase, from the values each register will hold after the
// write in the current data phase, so a read right after a write returns the
// written value. hresetn resets the registers, IRQ_STATUS among them, directly.
// Each crossing end takes its reset from the reset coupling, which also holds it
// while the peer is down, so values owned by a peer that is not up read as
// their reset values. Events arrive as held words and are ORed into IRQ_STATUS.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // reset coupling
  input  logic        core_up_sync,
  input  logic        link_up_sync,
  input  logic        core_cross_rst_n,
  input  logic        link_cross_rst_n,

  // configuration to the core: {front_porch, line_period, vc1, vc0, core_enable}
  output logic        core_config_req,
  output logic [28:0] core_config_data,
  input  logic        core_config_ack,

  // configuration to the link
  output logic        link_config_req,
  output logic        link_config_enable,
  input  logic        link_config_ack,

  // core events, in IRQ_STATUS bit order
  input  logic        core_event_req,
  input  logic [7:0]  core_event_held,
  output logic        core_event_ack,

  // link events: {lane_skew_error, frame_start_dropped, pps_parity_error, fifo_overflow}
  input  logic        link_event_req,
  input  logic [3:0]  link_event_held,
  output logic        link_event_ack,

  // counter and readback snapshot from the core
  output logic        count_req,
  input  logic        count_ack,
  input  logic [31:0] frame_count,
  input  logic [31:0] refused_count,
  input  logic [95:0] pps_readback,
  input  logic [1:0]  core_status
);

  localparam logic [31:0] ID_VALUE = 32'h4453_4301;

  // word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_DSI_CFG       = 10'h002;
  localparam logic [9:0] ADDR_STATUS        = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h005;
  localparam logic [9:0] ADDR_SCRATCH       = 10'h006;
  localparam logic [9:0] ADDR_DSI_TIMING    = 10'h007;
  localparam logic [9:0] ADDR_FRAME_COUNT   = 10'h008;
  localparam logic [9:0] ADDR_REFUSED_COUNT = 10'h009;
  localparam logic [9:0] ADDR_PPS_PIC       = 10'h00C;
  localparam logic [9:0] ADDR_PPS_SLICE     = 10'h00D;
  localparam logic [9:0] ADDR_PPS_RATE      = 10'h00E;

  logic        access;
  logic [3:0]  access_lanes;
  logic        write_pending;
  logic [9:0]  write_address;
  logic [3:0]  write_lanes;
  logic [31:0] write_mask;

  logic        core_enable;
  logic        link_enable;
  logic [1:0]  vc0;
  logic [1:0]  vc1;
  logic [7:0]  irq_enable;
  logic [31:0] scratch;
  logic [23:0] dsi_timing;

  logic        core_enable_next;
  logic        link_enable_next;
  logic [1:0]  vc0_next;
  logic [1:0]  vc1_next;
  logic [7:0]  irq_enable_next;
  logic [31:0] scratch_next;
  logic [23:0] dsi_timing_next;

  logic [7:0]  core_event_set;
  logic [3:0]  link_event_set;
  logic [7:0]  irq_status;
  logic [7:0]  status_written;
  logic [7:0]  irq_status_next;

  logic [31:0] frame_count_snapshot;
  logic [31:0] refused_count_snapshot;
  logic [95:0] pps_snapshot;
  logic [1:0]  core_status_snapshot;
  logic [31:0] read_data;

  // zero wait states, always OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign access = hsel && hready && htrans[1];

  always_comb
    case (hsize)
      3'd0:    access_lanes = 4'b0001 << haddr[1:0];
      3'd1:    access_lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: access_lanes = 4'b1111;
    endcase

  always_ff @(posedge hclk)
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_lanes <= '0;
    end else begin
      write_pending <= access && hwrite;
      if (access && hwrite) begin
        write_address <= haddr[11:2];
        write_lanes <= access_lanes;
      end
    end

  // data phase: values after this cycle's write
  assign write_mask = {{8{write_lanes[3]}}, {8{write_lanes[2]}}, {8{write_lanes[1]}}, {8{write_lanes[0]}}};

  always_comb begin
    core_enable_next = core_enable;
    link_enable_next = link_enable;
    vc0_next = vc0;
    vc1_next = vc1;
    irq_enable_next = irq_enable;
    scratch_next = scratch;
    dsi_timing_next = dsi_timing;
    status_written = '0;

    if (write_pending && write_lanes[0]) begin
      case (write_address)
        ADDR_CTRL: begin
          core_enable_next = hwdata[0];
          link_enable_next = hwdata[1];
        end
        ADDR_DSI_CFG: begin
          vc0_next = hwdata[1:0];
          vc1_next = hwdata[5:4];
        end
        ADDR_IRQ_STATUS:
          status_written = hwdata[7:0];
        ADDR_IRQ_ENABLE:
          irq_enable_next = hwdata[7:0];
        default: ;
      endcase
    end

    if (write_pending && write_address == ADDR_SCRATCH)
      scratch_next = (hwdata & write_mask) | (scratch & ~write_mask);

    if (write_pending && write_address == ADDR_DSI_TIMING)
      dsi_timing_next = (hwdata[23:0] & write_mask[23:0]) | (dsi_timing & ~write_mask[23:0]);
  end

  always_ff @(posedge hclk)
    if (!hresetn) begin
      core_enable <= 1'b0;
      link_enable <= 1'b0;
      vc0 <= '0;
      vc1 <= '0;
      irq_enable <= '0;
      scratch <= '0;
      dsi_timing <= '0;
    end else begin
      core_enable <= core_enable_next;
      link_enable <= link_enable_next;
      vc0 <= vc0_next;
      vc1 <= vc1_next;
      irq_enable <= irq_enable_next;
      scratch <= scratch_next;
      dsi_timing <= dsi_timing_next;
    end

  // configuration
  config_send #(.WIDTH(29)) u_core_config (
    .clk    (hclk),
    .rst_n  (core_cross_rst_n),
    .value  ({dsi_timing, vc1, vc0, core_enable}),
    .req    (core_config_req),
    .data   (core_config_data),
    .ack    (core_config_ack)
  );

  config_send #(.WIDTH(1)) u_link_config (
    .clk    (hclk),
    .rst_n  (link_cross_rst_n),
    .value  (link_enable),
    .req    (link_config_req),
    .data   (link_config_enable),
    .ack    (link_config_ack)
  );

  // events
  event_receive #(.WIDTH(8)) u_core_events (
    .clk   (hclk),
    .rst_n (core_cross_rst_n),
    .req   (core_event_req),
    .held  (core_event_held),
    .ack   (core_event_ack),
    .set   (core_event_set)
  );

  event_receive #(.WIDTH(4)) u_link_events (
    .clk   (hclk),
    .rst_n (link_cross_rst_n),
    .req   (link_event_req),
    .held  (link_event_held),
    .ack   (link_event_ack),
    .set   (link_event_set)
  );

  // An event taken in the cycle of its clear keeps the bit set.
  assign irq_status_next = irq_status & ~status_written;

  always_ff @(posedge hclk)
    if (!hresetn)
      irq_status <= '0;
    else
      irq_status <= irq_status_next | core_event_set
                    | {1'b0, link_event_set[3], 2'b00, link_event_set[2], 1'b0, link_event_set[1:0]};

  // counters and readback
  snapshot_fetch #(.WIDTH(162)) u_snapshot (
    .clk      (hclk),
    .rst_n    (core_cross_rst_n),
    .req      (count_req),
    .ack      (count_ack),
    .held     ({core_status, pps_readback, refused_count, frame_count}),
    .snapshot ({core_status_snapshot, pps_snapshot, refused_count_snapshot, frame_count_snapshot})
  );

  // read data
  always_comb
    case (haddr[11:2])
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CTRL:          read_data = {30'd0, link_enable_next, core_enable_next};
      ADDR_DSI_CFG:       read_data = {26'd0, vc1_next, 2'd0, vc0_next};
      ADDR_STATUS:        read_data = {28'd0, core_status_snapshot, link_up_sync, core_up_sync};
      ADDR_IRQ_STATUS:    read_data = {24'd0, irq_status_next};
      ADDR_IRQ_ENABLE:    read_data = {24'd0, irq_enable_next};
      ADDR_SCRATCH:       read_data = scratch_next;
      ADDR_DSI_TIMING:    read_data = {8'd0, dsi_timing_next};
      ADDR_FRAME_COUNT:   read_data = frame_count_snapshot;
      ADDR_REFUSED_COUNT: read_data = refused_count_snapshot;
      ADDR_PPS_PIC:       read_data = pps_snapshot[31:0];
      ADDR_PPS_SLICE:     read_data = pps_snapshot[63:32];
      ADDR_PPS_RATE:      read_data = pps_snapshot[95:64];
      default:            read_data = '0;
    endcase

  always_ff @(posedge hclk)
    if (!hresetn)
      hrdata <= '0;
    else if (access && !hwrite)
      hrdata <= read_data;

  // interrupt
  always_ff @(posedge hclk)
    if (!hresetn)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);

endmodule
