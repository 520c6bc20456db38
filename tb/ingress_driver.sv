`timescale 1ns/1ps

module ingress_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cycle,
  output logic        ing_valid,
  output logic [63:0] ing_data,
  output logic        ing_sof,
  output logic        ing_eol,
  input  logic        ing_ready
);

  import bench_pkg::*;

  // SETTINGS
  int seed = 0;
  int frames = 1;               // frames to send, -1 for an endless stream
  int rows = 1024;
  int mask_rows = 1;
  bit masked_bumps = 1'b0;
  int gap_percent = 0;          // chance of a gap before a beat
  int gap_longest = 1;
  int missing_frame = -1;       // beat left out of the stream
  int missing_row = 0;
  int missing_beat = 0;
  int extra_frame = -1;         // beat sent twice, the copy without ing_eol
  int extra_row = 0;
  int extra_beat = 0;
  logic [31:0] random_state = 32'h2468_ACE1;

  // STREAM STATE
  bit running = 1'b0;
  int frame = 0;
  int row = 0;
  int beat = 0;
  bit repeated = 1'b0;
  int gap_left = 0;
  longint accepted = 0;

  initial begin
    ing_valid = 1'b0;
    ing_data = 64'd0;
    ing_sof = 1'b0;
    ing_eol = 1'b0;
  end

  function automatic logic [63:0] beat_data(input int frame_index, input int row_index, input int beat_index);
    logic [63:0] data;
    for (int i = 0; i < 4; i++) begin
      int column;
      logic [11:0] raw;
      column = 4 * beat_index + i;
      if (row_index < mask_rows) begin
        raw = masked_pixel(frame_index, row_index, column, seed);
        if (masked_bumps) begin
          raw += masked_bump(frame_index, row_index, column, seed);
        end
      end else begin
        raw = active_pixel(frame_index, row_index - mask_rows, column, seed);
      end
      // The upper nibble of each pixel is ignored by the block, so fill it with noise.
      data[16 * i +: 16] = {4'(xorshift(random_state)), raw};
    end
    return data;
  endfunction

  function automatic bit stream_done();
    return frames >= 0 && frame >= frames;
  endfunction

  function automatic void step_position();
    beat++;
    if (beat == 256) begin
      beat = 0;
      row++;
      if (row == mask_rows + rows) begin
        row = 0;
        frame++;
      end
    end
  endfunction

  function automatic void advance();
    if (frame == extra_frame && row == extra_row && beat == extra_beat && !repeated) begin
      repeated = 1'b1;
      return;
    end
    repeated = 1'b0;
    step_position();
    if (frame == missing_frame && row == missing_row && beat == missing_beat) begin
      step_position();
    end
  endfunction

  // BENCH CONTROL
  // Start and stop change the stream in the low phase of clk. At the rising edge the stream block
  // may or may not have run yet, so the first or last beat would move by a cycle.
  task automatic start(input int layer_seed, input int layer_frames, input int layer_rows, input int layer_mask_rows);
    if (clk) begin
      @(negedge clk);
    end
    if (running || ing_valid) begin
      fail("ingress stream started while the previous one is still open");
    end
    seed = layer_seed;
    frames = layer_frames;
    rows = layer_rows;
    mask_rows = layer_mask_rows;
    frame = 0;
    row = 0;
    beat = 0;
    repeated = 1'b0;
    gap_left = 0;
    if (missing_frame == 0 && missing_row == 0 && missing_beat == 0) begin
      fail("the first beat of a stream cannot be left out");
    end
    running = 1'b1;
  endtask

  // The beat on the bus is never withdrawn, so stopping waits for its handshake.
  task automatic stop(input int timeout_cycles);
    if (clk) begin
      @(negedge clk);
    end
    running = 1'b0;
    for (int i = 0; i < timeout_cycles && ing_valid; i++) begin
      @(negedge clk);
    end
    if (ing_valid) begin
      fail($sformatf("ingress beat not taken within %0d cycles of a stop", timeout_cycles));
    end
  endtask

  // STREAM
  always @(posedge clk) begin
    if (ing_valid && ing_ready) begin
      accepted++;
      advance();
    end
    if (!ing_valid || ing_ready) begin
      if (gap_left == 0 && gap_percent > 0 && (xorshift(random_state) % 100) < gap_percent) begin
        gap_left = 1 + int'(xorshift(random_state) % gap_longest);
      end
      if (gap_left > 0) begin
        gap_left--;
        ing_valid <= 1'b0;
      end else if (running && !stream_done()) begin
        ing_valid <= 1'b1;
        ing_data <= beat_data(frame, row, beat);
        ing_sof <= row == 0 && beat == 0 && !repeated;
        ing_eol <= beat == 255 && !(frame == extra_frame && row == extra_row && beat == extra_beat && !repeated);
      end else begin
        ing_valid <= 1'b0;
      end
    end
  end

  // HANDSHAKE ASSERTIONS
  // Valid and payload are held until ready, as in "SystemVerilog Assertion (SVA) 全面详解", section 7.2.
  a_ingress_stable: assert property (@(posedge clk)
    ing_valid && !ing_ready |=> ing_valid && $stable({ing_data, ing_sof, ing_eol}))
    else $error("BENCH FAIL ingress beat changed before ing_ready");

  // With $isunknown from "SystemVerilog Assertion (SVA) 全面详解", section 6.
  a_ready_known: assert property (@(posedge clk) disable iff (!rst_n) !$isunknown(ing_ready))
    else $error("BENCH FAIL ing_ready unknown");

endmodule
