// Packetizer blanking line slots over seven frames of different DSI timing
`timescale 1ns/1ps
module dsi_blanking_tb;

  localparam int LINES = 2;
  localparam int FRAMES = 7;
  localparam int FIRST_LINE_WAIT = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        frame_end = 1'b0;
  logic [15:0] line_period = '0;
  logic [7:0]  front_porch = '0;
  logic        frame_idle;
  logic        dsi_abort;
  logic [1:0]  px_ready;
  logic [63:0] dsi_data;
  logic [7:0]  dsi_keep;
  logic        dsi_last;
  logic        dsi_valid;
  logic        dsi_ready = 1'b1;

  always #0.625 clk = ~clk;

  dsi_packetizer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .pic_height  (16'(LINES)),
    .vc          (2'd2),
    .line_period (line_period),
    .front_porch (front_porch),
    .frame_idle  (frame_idle),
    .dsi_abort   (dsi_abort),
    .px_valid    (2'b11),
    .px_data     (48'h123456_abcdef),
    .px_ready    (px_ready),
    .dsi_data    (dsi_data),
    .dsi_keep    (dsi_keep),
    .dsi_last    (dsi_last),
    .dsi_valid   (dsi_valid),
    .dsi_ready   (dsi_ready)
  );

  // packet log

  int  cycle = 0;
  int  errors = 0;
  // +spacing_error=N moves every expected spacing by N cycles, to see the checks fail
  int  spacing_error = 0;
  bit  in_long = 1'b0;
  byte kinds [$];
  int  starts [$];
  int  ends [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dsi_valid && dsi_ready) begin
      if (!in_long) begin
        if (dsi_data[7:6] != 2'd2) begin
          $error("packet at cycle %0d has virtual channel %0d", cycle, dsi_data[7:6]);
          errors++;
        end
        case (dsi_data[5:0])
          6'h01: kinds.push_back("V");
          6'h21: kinds.push_back("H");
          6'h3E: kinds.push_back("L");
          default: begin
            $error("packet at cycle %0d has data type %02x", cycle, dsi_data[5:0]);
            errors++;
            kinds.push_back("?");
          end
        endcase
        starts.push_back(cycle);
        if (dsi_data[5:0] == 6'h3E) begin
          in_long = 1'b1;
          ends.push_back(0);
        end else begin
          ends.push_back(cycle);
          if (!dsi_last || dsi_keep != 8'h0F) begin
            $error("short packet at cycle %0d is not one word", cycle);
            errors++;
          end
        end
      end else if (dsi_last) begin
        in_long = 1'b0;
        ends[ends.size() - 1] = cycle;
      end
    end
  end

  // ready stall, used in one blanking
  int stall_from = -1;
  int stall_cycles = 0;

  always @(negedge clk)
    dsi_ready = !(stall_from >= 0 && cycle >= stall_from && cycle < stall_from + stall_cycles);

  // frames

  int frame_start_cycle [$];

  task automatic run_frame(input int period, input int porch);
    @(negedge clk);
    line_period = 16'(period);
    front_porch = 8'(porch);
    frame_start = 1'b1;
    frame_start_cycle.push_back(cycle);
    @(negedge clk);
    frame_start = 1'b0;
    repeat (2) @(negedge clk);
    while (!frame_idle)
      @(negedge clk);
    frame_end = 1'b1;
    @(negedge clk);
    frame_end = 1'b0;
  endtask

  task automatic wait_for_vsyncs(input int count);
    int seen = 0;
    while (seen < count) begin
      @(negedge clk);
      seen = 0;
      foreach (kinds[i])
        if (kinds[i] == "V")
          seen++;
    end
  endtask

  // gap checks

  int frame_first [FRAMES + 1];

  function automatic int next_line_start(input int from);
    for (int i = from; i + 1 < kinds.size(); i++)
      if (kinds[i] == "H" && kinds[i + 1] == "L")
        return i;
    return -1;
  endfunction

  // Checks the packets between the last long packet at index last_long and the
  // first line's Hsync Start at first_line. A zero period means no blanking.
  task automatic check_gap(input int frame, input int last_long, input int first_line,
                           input int period, input int porch, input bit late_start);
    int slot = period < 6 ? 6 : period;
    int vsync_index = -1;
    int count = first_line - last_long - 1;
    string pattern = "";

    for (int i = last_long + 1; i < first_line; i++)
      pattern = {pattern, string'(kinds[i])};

    if (period == 0 || !late_start) begin
      if (kinds[first_line - 1] != "V" || (period == 0 && count != 1)) begin
        $error("gap before frame %0d is %s", frame, pattern);
        errors++;
      end
    end else begin
      for (int i = last_long + 1; i < first_line; i++)
        if (kinds[i] == "V" && vsync_index < 0)
          vsync_index = i;
      if (vsync_index != last_long + 1 + porch) begin
        $error("gap before frame %0d is %s, expected %0d Hsync Start before the Vsync Start",
               frame, pattern, porch);
        errors++;
      end
      for (int i = last_long + 1; i < first_line; i++)
        if (kinds[i] != "H" && i != vsync_index) begin
          $error("gap before frame %0d is %s", frame, pattern);
          errors++;
        end

      // The first slot follows the last line's Hsync Start unless that time had passed.
      if (starts[last_long - 1] + slot > ends[last_long] + 2) begin
        if (starts[last_long + 1] != starts[last_long - 1] + slot + spacing_error) begin
          $error("first blanking packet before frame %0d at cycle %0d, expected %0d", frame,
                 starts[last_long + 1], starts[last_long - 1] + slot + spacing_error);
          errors++;
        end
      end else if (starts[last_long + 1] > ends[last_long] + 2) begin
        $error("first blanking packet before frame %0d at cycle %0d, late after the line end at %0d",
               frame, starts[last_long + 1], ends[last_long]);
        errors++;
      end

      // Later slots, the first line's included. The first line goes FIRST_LINE_WAIT
      // cycles after its frame start if its slot would come later.
      for (int i = last_long + 2; i <= first_line; i++) begin
        automatic int due = starts[i - 1] + slot;
        if (i == first_line && frame_start_cycle[frame] + FIRST_LINE_WAIT < due)
          due = frame_start_cycle[frame] + FIRST_LINE_WAIT;
        if (starts[i] != due + spacing_error
            && !(stall_from >= 0 && starts[i] >= stall_from && starts[i - 1] < stall_from + stall_cycles)) begin
          $error("slot before frame %0d at cycle %0d, %0d after the previous, expected %0d", frame,
                 starts[i], starts[i] - starts[i - 1], due + spacing_error - starts[i - 1]);
          errors++;
        end
      end
    end
    $display("gap before frame %0d: %s, from cycle %0d to %0d, first line %0d cycles after the frame start", frame,
             pattern, ends[last_long], starts[first_line], starts[first_line] - frame_start_cycle[frame]);
  endtask

  initial begin
    void'($value$plusargs("spacing_error=%d", spacing_error));
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // no blanking, two frames back to back
    run_frame(0, 0);
    run_frame(0, 0);

    // blanking of two porch lines, next frame well after its Vsync Start and
    // about 2000 cycles before the slot, so that its first line's wait ends early
    run_frame(3000, 2);
    wait_for_vsyncs(4);
    repeat (4000) @(negedge clk);

    // the same blanking, next frame about 500 cycles before the slot
    run_frame(3000, 2);
    wait_for_vsyncs(5);
    repeat (5500) @(negedge clk);

    // porch too long, next frame starts before its Vsync Start
    run_frame(3000, 200);
    repeat (4000) @(negedge clk);

    // short slots with a ready stall across one of them
    run_frame(6, 3);
    stall_from = cycle + 40;
    stall_cycles = 17;
    repeat (200) @(negedge clk);

    // a period under the slot lead gives the shortest slot
    run_frame(3, 0);
    repeat (100) @(negedge clk);

    // frame starts
    frame_first[0] = next_line_start(0);
    for (int f = 1; f < FRAMES; f++)
      frame_first[f] = next_line_start(frame_first[f - 1] + 2 * LINES);

    if (frame_first[0] != 1 || kinds[0] != "V") begin
      $error("first frame does not start with Vsync Start and a line");
      errors++;
    end
    for (int f = 1; f < FRAMES; f++) begin
      automatic int last_long = frame_first[f - 1] + 2 * LINES - 1;
      case (f)
        1: check_gap(f, last_long, frame_first[f], 0, 0, 1'b0);
        2: check_gap(f, last_long, frame_first[f], 0, 0, 1'b0);
        3: check_gap(f, last_long, frame_first[f], 3000, 2, 1'b1);
        4: check_gap(f, last_long, frame_first[f], 3000, 2, 1'b1);
        5: check_gap(f, last_long, frame_first[f], 3000, 200, 1'b0);
        6: check_gap(f, last_long, frame_first[f], 6, 3, 1'b1);
        default: ;
      endcase
    end

    // one first line after the full wait, one on its slot within it
    if (starts[frame_first[3]] - frame_start_cycle[3] != FIRST_LINE_WAIT + spacing_error) begin
      $error("frame 3 first line %0d cycles after its frame start, expected %0d",
             starts[frame_first[3]] - frame_start_cycle[3], FIRST_LINE_WAIT + spacing_error);
      errors++;
    end
    if (starts[frame_first[4]] - frame_start_cycle[4] >= FIRST_LINE_WAIT) begin
      $error("frame 4 first line %0d cycles after its frame start, expected its slot within %0d",
             starts[frame_first[4]] - frame_start_cycle[4], FIRST_LINE_WAIT);
      errors++;
    end

    // blanking after the last frame, all Hsync Start at the shortest slot
    for (int i = frame_first[FRAMES - 1] + 2 * LINES + 1; i < kinds.size(); i++)
      if (kinds[i] != "H" || starts[i] != starts[i - 1] + 6 + spacing_error) begin
        $error("blanking after the last frame: packet %s at cycle %0d, %0d after the previous",
               string'(kinds[i]), starts[i], starts[i] - starts[i - 1]);
        errors++;
        break;
      end

    if (errors == 0 && kinds.size() > 0)
      $display("BLANKING PASS, %0d packets", kinds.size());
    else
      $fatal(1, "BLANKING FAIL, %0d errors", errors);
    $finish;
  end

endmodule
