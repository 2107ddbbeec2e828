// Reset coupling of one clock domain with its peer domains
//
// The domain's up level falls with its own reset and rises again only once
// every peer reports that it has seen the domain down. Each crossing end
// toward a peer is held in reset while that peer is down, and enters reset
// for the domain's own reset only after the peer has seen the domain down, so
// the peer's end is always in reset before ours moves. Both ends leave reset
// once both domains are up.
module peer_reset #(
  parameter int NUM_PEERS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_PEERS-1:0] peer_up,
  input  logic [NUM_PEERS-1:0] peer_seen_down,
  output logic                 up,
  output logic [NUM_PEERS-1:0] seen_peer_down,
  output logic [NUM_PEERS-1:0] peer_up_sync,
  output logic [NUM_PEERS-1:0] crossing_rst_n
);

  logic [NUM_PEERS-1:0] peer_saw_down;

  // These synchronizers keep running through our own reset, because the
  // crossing ends must not move before the peers have reported.
  sync_bits #(.WIDTH(NUM_PEERS)) u_sync_up (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (peer_up),
    .q     (peer_up_sync)
  );

  sync_bits #(.WIDTH(NUM_PEERS)) u_sync_seen (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (peer_seen_down),
    .q     (peer_saw_down)
  );

  // domain up
  always_ff @(posedge clk)
    if (!rst_n)
      up <= 1'b0;
    else if (&peer_saw_down)
      up <= 1'b1;

  // peers seen down
  always_ff @(posedge clk)
    if (!rst_n)
      seen_peer_down <= '1;
    else
      seen_peer_down <= ~peer_up_sync;

  // crossing end resets
  always_ff @(posedge clk)
    for (int p = 0; p < NUM_PEERS; p++)
      if (!peer_up_sync[p])
        crossing_rst_n[p] <= 1'b0;
      else if (!up && peer_saw_down[p])
        crossing_rst_n[p] <= 1'b0;
      else if (up)
        crossing_rst_n[p] <= 1'b1;

endmodule
