// lane_descrambler against the scrambler check value and a serial model
`timescale 1ns/1ps

module lane_descrambler_tb;

  localparam real PERIOD = 4.938;
  localparam int RANDOM_WORDS = 4000;

  localparam logic [8:0]  CODE_BS = 9'h1BC;
  localparam logic [8:0]  CODE_SR = 9'h11C;
  localparam logic [8:0]  CODE_BE = 9'h1FB;
  localparam logic [15:0] SEED = 16'hFFFF;

  // Scrambled form of 16 zero bytes right after the reset symbol, from the
  // scrambler example in an appendix of the PCI Express Base Specification 2.1
  // (same polynomial and seed as DisplayPort).
  localparam logic [7:0] CHECK_BYTES [16] = '{
    8'hFF, 8'h17, 8'hC0, 8'h14, 8'hB2, 8'hE7, 8'h02, 8'h82,
    8'h72, 8'h6E, 8'h28, 8'hA6, 8'hBE, 8'h6D, 8'hBF, 8'h8D
  };

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [35:0] scrambled = '0;
  logic [35:0] descrambled;

  lane_descrambler dut (.*);

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("LANE DESCRAMBLER ERROR at %0t: %s", $time, text);
  endtask

  // serial model, one LFSR step at a time
  logic [15:0] model_state = SEED;

  function automatic logic [8:0] model_symbol(logic [8:0] symbol);
    logic [7:0] mask;
    logic       feedback;
    if (symbol == CODE_SR) begin
      model_state = SEED;
      return symbol;
    end
    for (int k = 0; k < 8; k++) begin
      feedback = model_state[15];
      mask[k] = feedback;
      model_state = {model_state[14:0], feedback};
      model_state[5:3] = model_state[5:3] ^ {3{feedback}};
    end
    return symbol[8] ? symbol : {1'b0, symbol[7:0] ^ mask};
  endfunction

  // One word in, symbol 0 first. Every output is held to the model, and
  // the output is handed back for the directed checks.
  task automatic send(input logic [8:0] symbols [4], output logic [8:0] result [4]);
    logic [8:0] expect_symbol;
    scrambled = {symbols[3], symbols[2], symbols[1], symbols[0]};
    #(PERIOD / 4);
    for (int s = 0; s < 4; s++) begin
      result[s] = descrambled[9*s +: 9];
      expect_symbol = model_symbol(symbols[s]);
      if (result[s] !== expect_symbol)
        fail($sformatf("symbol %0d of %03h: got %03h, model %03h", s, symbols[s], result[s], expect_symbol));
    end
    @(posedge clk);
    #(PERIOD / 8);
  endtask

  // SR at symbol time offset of a word, then 16 zero data symbols with a BS
  // at control_at, and the outputs after SR against the check value
  task automatic check_after_reset(int offset, int control_at);
    logic [8:0] stream [$];
    logic [8:0] word [4];
    logic [8:0] result [4];
    logic [8:0] received [$];
    int index;

    for (int i = 0; i < offset; i++)
      stream.push_back(9'($urandom_range(255)));
    stream.push_back(CODE_SR);
    for (int i = 0; i < 16; i++)
      stream.push_back(i == control_at ? CODE_BS : 9'h000);
    while (stream.size() % 4 != 0)
      stream.push_back(9'h000);

    for (int w = 0; w < stream.size() / 4; w++) begin
      for (int s = 0; s < 4; s++)
        word[s] = stream[4 * w + s];
      send(word, result);
      for (int s = 0; s < 4; s++)
        received.push_back(result[s]);
    end

    if (received[offset] !== CODE_SR)
      fail($sformatf("SR at symbol %0d came out as %03h", offset, received[offset]));
    for (int i = 0; i < 16; i++) begin
      index = offset + 1 + i;
      if (i == control_at) begin
        if (received[index] !== CODE_BS)
          fail($sformatf("BS %0d symbols after SR came out as %03h", i + 1, received[index]));
      end else if (received[index] !== {1'b0, CHECK_BYTES[i]}) begin
        fail($sformatf("SR at symbol %0d: byte %0d after it is %03h, check value %02h", offset, i, received[index],
                       CHECK_BYTES[i]));
      end
    end
  endtask

  initial begin : main
    logic [8:0] word [4];
    logic [8:0] result [4];
    int pick;

    repeat (3) @(posedge clk);
    #(PERIOD / 8);
    rst_n = 1'b1;

    // check value, SR at each symbol time of a word
    for (int offset = 0; offset < 4; offset++)
      check_after_reset(offset, -1);

    // A control symbol after SR moves the LFSR on like data.
    check_after_reset(2, 5);

    // two SRs in one word
    word = '{CODE_SR, 9'h000, CODE_SR, 9'h000};
    send(word, result);
    if (result[1] !== {1'b0, CHECK_BYTES[0]} || result[3] !== {1'b0, CHECK_BYTES[0]})
      fail($sformatf("two SRs in one word: %03h %03h", result[1], result[3]));

    // random symbols against the model
    for (int w = 0; w < RANDOM_WORDS; w++) begin
      for (int s = 0; s < 4; s++) begin
        pick = $urandom_range(99);
        if (pick < 3)
          word[s] = CODE_SR;
        else if (pick < 6)
          word[s] = CODE_BS;
        else if (pick < 8)
          word[s] = CODE_BE;
        else
          word[s] = 9'($urandom_range(255));
      end
      send(word, result);
    end

    // A synchronous reset returns to the seed.
    rst_n = 1'b0;
    @(posedge clk);
    #(PERIOD / 8);
    rst_n = 1'b1;
    model_state = SEED;
    word = '{9'h000, 9'h000, 9'h000, 9'h000};
    send(word, result);
    if (result[0] !== {1'b0, CHECK_BYTES[0]} || result[3] !== {1'b0, CHECK_BYTES[3]})
      fail($sformatf("first word after reset: %03h %03h", result[0], result[3]));

    if (errors == 0)
      $display("LANE DESCRAMBLER PASS: check value at 4 SR offsets, %0d random words", RANDOM_WORDS);
    else
      $error("LANE DESCRAMBLER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
