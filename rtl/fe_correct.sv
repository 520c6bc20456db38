// Black-level and column-offset correction of four pixels, clamped to u12.4.
module fe_correct
  import oti_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_active,
  input  logic              beat_last,
  input  logic [47:0]       beat_pixels,
  input  logic [ROW_W-1:0]  beat_row,
  input  logic [BEAT_W-1:0] beat_index,
  input  logic [15:0]       black,
  input  logic [63:0]       offset,
  output logic              corrected_valid,
  output logic              corrected_last,
  output logic [63:0]       corrected_pixels,
  output logic [ROW_W-1:0]  corrected_row,
  output logic [BEAT_W-1:0] corrected_index
);

  // OFFSET ALIGNMENT
  // The raw beat waits here for the offset word that the SRAM returns one cycle later.
  logic [47:0] raw_pixels;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected_last <= 1'b0;
    end else begin
      corrected_valid <= beat_active;
      corrected_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_active) begin
      raw_pixels <= beat_pixels;
      corrected_row <= beat_row;
      corrected_index <= beat_index;
    end
  end

  // SUBTRACT AND CLAMP
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    logic signed [17:0] raw_scaled;
    logic signed [17:0] black_wide;
    logic signed [17:0] offset_wide;
    logic signed [17:0] difference;

    assign raw_scaled = {2'b00, raw_pixels[12*i +: 12], 4'b0000};
    assign black_wide = {2'b00, black};
    assign offset_wide = {{2{offset[16*i+15]}}, offset[16*i +: 16]};
    assign difference = raw_scaled - black_wide - offset_wide;

    always_comb begin
      if (difference < 0) begin
        corrected_pixels[16*i +: 16] = 16'd0;
      end else if (difference[16]) begin
        corrected_pixels[16*i +: 16] = 16'hFFFF;
      end else begin
        corrected_pixels[16*i +: 16] = difference[15:0];
      end
    end
  end

endmodule
