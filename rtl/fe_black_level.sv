// Black level of a frame, the rounded mean of its masked pixels.
module fe_black_level (
  input  logic        clk,
  input  logic [1:0]  mask_rows_log,
  input  logic        beat_masked,
  input  logic        frame_first,
  input  logic [47:0] beat_pixels,
  output logic [15:0] black
);

  // MASKED SUM
  // The sum starts at half of the final divisor, so the black level is a plain shift.
  logic [24:0] sum;
  logic [24:0] base;
  logic [24:0] beat_sum;

  assign base = frame_first ? (25'd32 << mask_rows_log) : sum;
  assign beat_sum = 25'(beat_pixels[11:0]) + 25'(beat_pixels[23:12])
                  + 25'(beat_pixels[35:24]) + 25'(beat_pixels[47:36]);

  always_ff @(posedge clk) begin
    if (beat_masked) begin
      sum <= base + beat_sum;
    end
  end

  // SCALING
  always_comb begin
    case (mask_rows_log)
      2'd0: black = sum[21:6];
      2'd1: black = sum[22:7];
      2'd2: black = sum[23:8];
      default: black = sum[24:9];
    endcase
  end

endmodule
