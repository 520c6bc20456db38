// Bilinear interpolation of the 2 x 2 window to a 12-bit sample.
module lane_bilinear
  import oti_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     window_valid,
  input  logic [15:0]              p00,
  input  logic [15:0]              p01,
  input  logic [15:0]              p10,
  input  logic [15:0]              p11,
  input  logic [SUBPIXEL_BITS-1:0] window_fu,
  input  logic [SUBPIXEL_BITS-1:0] window_fv,
  input  logic                     window_acc,
  input  logic [7:0]               window_index,
  input  logic [2:0]               window_row_bits,
  output logic                     sample_valid,
  output logic [12:0]              sample_value,
  output logic                     sample_acc,
  output logic [7:0]               sample_index,
  output logic [2:0]               sample_row_bits
);

  localparam int S = SUBPIXEL_BITS;
  localparam int LOW = S / 2;          // weight bits in the low half product
  localparam int HIGH = S - LOW;
  localparam int TAIL = 1 + 8 + 3;
  localparam int DEPTH = 6;

  // Each weighted pair is written as p0 * 2^S + (p1 - p0) * f, which equals p0 * (2^S - f) + p1 * f
  // with one multiply instead of two. A multiply by f is split into two half products, formed in
  // one stage and added in the next, because a full S-row product and its carry chain do not fit
  // one cycle at the slow corner.

  // CONTROL PIPELINE
  logic [DEPTH-1:0] stage_valid;
  logic [TAIL-1:0]  tail [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], window_valid};
    end
  end

  always_ff @(posedge clk) begin
    tail[0] <= {window_acc, window_index, window_row_bits};
    for (int k = 1; k < DEPTH; k++) begin
      tail[k] <= tail[k - 1];
    end
  end

  // HORIZONTAL DIFFERENCES
  logic signed [16:0] top_diff;
  logic signed [16:0] bottom_diff;
  logic [15:0]        top_left_1;
  logic [15:0]        bottom_left_1;
  logic [S-1:0]       fu_1;
  logic [S-1:0]       fv_1;

  always_ff @(posedge clk) begin
    top_diff <= {1'b0, p01} - {1'b0, p00};
    bottom_diff <= {1'b0, p11} - {1'b0, p10};
    top_left_1 <= p00;
    bottom_left_1 <= p10;
    fu_1 <= window_fu;
    fv_1 <= window_fv;
  end

  // HORIZONTAL HALF PRODUCTS
  logic signed [LOW:0]      fu_low;
  logic signed [HIGH:0]     fu_high;
  logic signed [17+LOW:0]   top_low;
  logic signed [17+HIGH:0]  top_high;
  logic signed [17+LOW:0]   bottom_low;
  logic signed [17+HIGH:0]  bottom_high;
  logic [15:0]              top_left_2;
  logic [15:0]              bottom_left_2;
  logic [S-1:0]             fv_2;

  assign fu_low = {1'b0, fu_1[LOW-1:0]};
  assign fu_high = {1'b0, fu_1[S-1:LOW]};

  always_ff @(posedge clk) begin
    top_low <= top_diff * fu_low;
    top_high <= top_diff * fu_high;
    bottom_low <= bottom_diff * fu_low;
    bottom_high <= bottom_diff * fu_high;
    top_left_2 <= top_left_1;
    bottom_left_2 <= bottom_left_1;
    fv_2 <= fv_1;
  end

  // HORIZONTAL SUMS
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17+S:0] top_sum;          // both lie in [0, 2^(16+S))
  logic signed [17+S:0] bottom_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15+S:0]        top_value;
  logic [15+S:0]        bottom_value;
  logic [S-1:0]         fv_3;

  assign top_sum = $signed({2'b00, top_left_2, {S{1'b0}}}) + (18 + S)'(top_low) + ((18 + S)'(top_high) <<< LOW);
  assign bottom_sum = $signed({2'b00, bottom_left_2, {S{1'b0}}}) + (18 + S)'(bottom_low) + ((18 + S)'(bottom_high) <<< LOW);

  always_ff @(posedge clk) begin
    top_value <= top_sum[15+S:0];
    bottom_value <= bottom_sum[15+S:0];
    fv_3 <= fv_2;
  end

  // VERTICAL DIFFERENCE
  // The rounding constant is added to the top value here, beside the difference.
  logic signed [16+S:0] vertical_diff;
  logic [16+2*S:0]      rounded_base;
  logic [S-1:0]         fv_4;

  always_ff @(posedge clk) begin
    vertical_diff <= {1'b0, bottom_value} - {1'b0, top_value};
    rounded_base <= {1'b0, top_value, {S{1'b0}}} + ((17 + 2 * S)'(1) << (2 * S + 3));
    fv_4 <= fv_3;
  end

  // VERTICAL HALF PRODUCTS
  logic signed [LOW:0]      fv_low;
  logic signed [HIGH:0]     fv_high;
  logic signed [17+S+LOW:0] vertical_low;
  logic signed [17+S+HIGH:0] vertical_high;
  logic [16+2*S:0]          rounded_base_5;

  assign fv_low = {1'b0, fv_4[LOW-1:0]};
  assign fv_high = {1'b0, fv_4[S-1:LOW]};

  always_ff @(posedge clk) begin
    vertical_low <= vertical_diff * fv_low;
    vertical_high <= vertical_diff * fv_high;
    rounded_base_5 <= rounded_base;
  end

  // VERTICAL SUM
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18+2*S:0] total;          // below 2^(17+2S), and the low 2S+4 bits are rounded away
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = $signed({2'b00, rounded_base_5}) + (19 + 2 * S)'(vertical_low) + ((19 + 2 * S)'(vertical_high) <<< LOW);

  always_ff @(posedge clk) begin
    sample_value <= total[16+2*S:4+2*S];
  end

  assign sample_valid = stage_valid[DEPTH-1];
  assign {sample_acc, sample_index, sample_row_bits} = tail[DEPTH-1];

endmodule
