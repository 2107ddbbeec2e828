// DSI payload checksum over BYTES bytes in one step (CRC-16, reflected 0x8408)
//
// Each output bit is the parity of a fixed set of input bits. We derive the sets
// at elaboration by running the bit-serial checksum on symbols, so the logic is
// a balanced XOR tree per bit instead of a chain of 8*BYTES steps.
module dsi_crc16 #(
  parameter int BYTES = 30
) (
  input  logic [15:0]        crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc_out
);

  localparam int INPUTS = 8*BYTES + 16;
  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  // term sets of every state bit after all input bits, data bit k first
  function automatic logic [15:0][INPUTS-1:0] term_sets();
    logic [15:0][INPUTS-1:0] state;
    logic [INPUTS-1:0] feedback;
    for (int j = 0; j < 16; j++) begin
      state[j] = '0;
      state[j][8*BYTES + j] = 1'b1;
    end
    for (int k = 0; k < 8*BYTES; k++) begin
      feedback = state[0];
      feedback[k] = ~feedback[k];
      for (int j = 0; j < 15; j++)
        state[j] = state[j+1];
      state[15] = '0;
      for (int j = 0; j < 16; j++)
        if (POLYNOMIAL[j])
          state[j] = state[j] ^ feedback;
    end
    return state;
  endfunction

  localparam logic [15:0][INPUTS-1:0] TERMS = term_sets();

  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign crc_out[i] = ^({crc_in, data} & TERMS[i]);
  end

endmodule
