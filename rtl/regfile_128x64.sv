// Two-clock 128 x 64 register file, one write and one read port
module regfile_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_mode
);

  // Scan leaves the pointers in arbitrary states, so both enables are held
  // off in test mode to keep the array out of the chains' way.
  logic write_enable;
  logic read_enable;

  assign write_enable = wen & ~test_mode;
  assign read_enable  = ren & ~test_mode;

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
