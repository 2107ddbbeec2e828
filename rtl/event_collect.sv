// Bus end of an event crossing: synchronized sticky flags, cleared by request
//
// The owning domain keeps each event as a sticky flag and we only see its
// synchronized level. A write-1-to-clear hides the bits at once and queues
// them. The queued bits go out as a held mask with a four-phase request, and
// the owner clears exactly those flags when it takes the request, so an event
// that comes after that point sets its flag again and shows up here once the
// mask is lifted.
module event_collect #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] clear,
  output logic [WIDTH-1:0] status,
  input  logic [WIDTH-1:0] event_flags,
  output logic             event_clear_req,
  output logic [WIDTH-1:0] event_clear_mask,
  input  logic             event_clear_ack
);

  logic [WIDTH-1:0] flags_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] queued;
  logic             mask_hidden;
  logic             loaded;
  logic             releasing;
  logic             start;

  sync_bits #(.WIDTH(WIDTH)) u_flags_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_flags),
    .q     (flags_sync)
  );

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_clear_ack),
    .q     (ack_sync)
  );

  // visible flags
  assign status = flags_sync & ~queued & ~(mask_hidden ? event_clear_mask : '0);

  assign start = !event_clear_req && !loaded && !mask_hidden && !ack_sync && queued != '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_clear_req <= 1'b0;
      event_clear_mask <= '0;
      queued <= '0;
      mask_hidden <= 1'b0;
      loaded <= 1'b0;
      releasing <= 1'b0;
    end else begin
      // queue new clears
      if (start)
        queued <= clear;
      else
        queued <= queued | clear;

      // mask one cycle ahead of the request
      if (start) begin
        event_clear_mask <= queued;
        mask_hidden <= 1'b1;
        loaded <= 1'b1;
      end

      if (loaded) begin
        event_clear_req <= 1'b1;
        loaded <= 1'b0;
      end

      // The cleared levels may reach us one cycle after the acknowledge, so
      // the mask stays on for one more cycle.
      releasing <= 1'b0;
      if (event_clear_req && ack_sync) begin
        event_clear_req <= 1'b0;
        releasing <= 1'b1;
      end

      if (releasing)
        mask_hidden <= 1'b0;
    end

endmodule
