// Two-clock stream FIFO, 128 words of 128 bits, from the link to the core
//
// The words sit in two 128 x 64 register files (low and high halves). Both
// pointers are eight bits, the seven address bits and a wrap bit, and cross
// in Gray code. The read side issues a macro read as soon as a word is
// visible and there is room for it in a two-word output stage, so the macro
// output reaches only a register and the port runs at one word per cycle.
module stream_fifo (
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  input  logic         rclk,
  input  logic         rrst_n,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_ready,
  input  logic         test_mode
);

  logic [7:0]   write_bin;
  logic [7:0]   write_gray;
  logic [7:0]   write_bin_next;
  logic [7:0]   read_gray_wclk;
  logic         write;

  logic [7:0]   read_bin;
  logic [7:0]   read_gray;
  logic [7:0]   read_bin_next;
  logic [7:0]   write_gray_rclk;
  logic         empty;
  logic         read;
  logic         in_flight;
  logic [127:0] macro_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         pop;
  logic [1:0]   held;

  // write side
  sync_bits #(.WIDTH(8)) u_sync_read_pointer (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_wclk)
  );

  assign wr_full = write_gray == {~read_gray_wclk[7:6], read_gray_wclk[5:0]};
  assign write = wr_valid && !wr_full;
  assign write_bin_next = write_bin + 8'd1;

  always_ff @(posedge wclk)
    if (!wrst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end

  // storage
  regfile_128x64 u_fifo_low (
    .wclk      (wclk),
    .wen       (write),
    .waddr     (write_bin[6:0]),
    .wdata     (wr_data[63:0]),
    .rclk      (rclk),
    .ren       (read),
    .raddr     (read_bin[6:0]),
    .rdata     (macro_data[63:0]),
    .test_mode (test_mode)
  );

  regfile_128x64 u_fifo_high (
    .wclk      (wclk),
    .wen       (write),
    .waddr     (write_bin[6:0]),
    .wdata     (wr_data[127:64]),
    .rclk      (rclk),
    .ren       (read),
    .raddr     (read_bin[6:0]),
    .rdata     (macro_data[127:64]),
    .test_mode (test_mode)
  );

  // read side
  sync_bits #(.WIDTH(8)) u_sync_write_pointer (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_rclk)
  );

  assign empty = read_gray == write_gray_rclk;
  assign pop = rd_valid && rd_ready;

  // Words held after this cycle, counting the one arriving from the macro.
  assign held = 2'(rd_valid) + 2'(skid_valid) + 2'(in_flight) - 2'(pop);
  assign read = !empty && held < 2'd2;
  assign read_bin_next = read_bin + 8'd1;

  always_ff @(posedge rclk)
    if (!rrst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read;
      if (read) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end

  // output stage
  always_ff @(posedge rclk)
    if (!rrst_n) begin
      rd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rd_valid || pop) begin
      rd_valid <= skid_valid || in_flight;
      skid_valid <= skid_valid && in_flight;
    end else if (in_flight) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge rclk)
    if (!rd_valid || pop) begin
      if (skid_valid)
        rd_data <= skid_data;
      else if (in_flight)
        rd_data <= macro_data;
      if (skid_valid && in_flight)
        skid_data <= macro_data;
    end else if (in_flight) begin
      skid_data <= macro_data;
    end

endmodule
