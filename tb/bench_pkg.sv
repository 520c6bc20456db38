`timescale 1ns/1ps

package bench_pkg;

  // PARTITION PORT SIZES
  // The benches keep their own copy, because a netlist simulation has no RTL package. The case files
  // carry SUBPIXEL_BITS as the RTL package sets it, and the benches stop on a difference.
  localparam int SUBPIXEL_BITS = 7;
  localparam int COORD_W = 14 + SUBPIXEL_BITS;
  localparam int ROW_W = 20;
  localparam int BEAT_W = 8;
  localparam int POS_W = ROW_W + BEAT_W;
  localparam int FRAME_W = 10;
  localparam int PAIR_W = 9;
  localparam int LANES = 4;
  localparam int ANCHORS = 65;

  localparam logic [5:0] CFG_FRAMES = 6'h06;
  localparam logic [5:0] CFG_OFFSET_INDEX = 6'h20;
  localparam logic [5:0] CFG_OFFSET_LO = 6'h21;
  localparam logic [5:0] CFG_OFFSET_HI = 6'h22;

  // RESULT
  // A failure stops the run at once with $fatal, because $finish would let the current time step go on.
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(0, "stopped on the failure above");
  endfunction

  function automatic void pass();
    $display("BENCH PASS");
    $finish;
  endfunction

  // RANDOM NUMBERS
  // Every bench keeps its own xorshift state, so a run repeats exactly whatever seed the simulator gets.
  function automatic logic [31:0] xorshift(ref logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state = value;
    return value;
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (stream * 32'hC2B2_AE35);
    if (state == 0) begin
      state = 32'h1234_5678;
    end
    return state;
  endfunction

  // RAW PIXEL PATTERN
  function automatic logic [11:0] masked_pixel(input int frame, input int row, input int column, input int seed);
    return 12'(256 + ((column + 5 * row + 3 * frame + seed) & 31));
  endfunction

  // A sparse bump on the masked rows moves the black level off its constant value and exercises its rounding.
  function automatic logic [11:0] masked_bump(input int frame, input int row, input int column, input int seed);
    return ((column * 13 + row * 7 + frame * 5 + seed) % 61 == 0) ? 12'(100 + 37 * frame) : 12'd0;
  endfunction

  function automatic logic [11:0] active_pixel(input int frame, input int row, input int column, input int seed);
    return 12'(((column * 37 + row * 91 + frame * 53 + seed * 17) ^ ((column * row) >> 4)) & 12'hFFF);
  endfunction

  // ACCUMULATOR CHECKSUM
  function automatic logic [31:0] checksum_term(input logic [31:0] word, input int column);
    return word * (2 * column + 1);
  endfunction

endpackage
