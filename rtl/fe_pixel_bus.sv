// Pixel-bus output registers shared by the four lanes.
module fe_pixel_bus
  import oti_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              corrected_valid,
  input  logic              corrected_last,
  input  logic [63:0]       corrected_pixels,
  input  logic [ROW_W-1:0]  corrected_row,
  input  logic [BEAT_W-1:0] corrected_index,
  output logic              pix_valid,
  output logic [63:0]       pix_data,
  output logic [ROW_W-1:0]  pix_row,
  output logic [BEAT_W-1:0] pix_beat,
  output logic              pix_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      pix_data <= '0;
      pix_row <= '0;
      pix_beat <= '0;
    end else begin
      pix_valid <= corrected_valid;
      pix_last <= corrected_last;
      if (corrected_valid) begin
        pix_data <= corrected_pixels;
        pix_row <= corrected_row;
        pix_beat <= corrected_index;
      end
    end
  end

endmodule
