// Anchor coordinates from the numerators and the reciprocal, lane footprints and the anchor bus.
module fe_anchor_out
  import oti_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [10:0]               rows,
  input  logic [ROW_W-1:0]          frame_base,
  input  logic                      coordinate_valid,
  input  logic [6:0]                coordinate_index,
  input  logic [43:0]               nu_value,
  input  logic [43:0]               nv_value,
  input  logic [22:0]               reciprocal,
  input  logic                      exponent,
  output logic                      anc_valid,
  output logic [6:0]                anc_index,
  output logic signed [COORD_W-1:0] anc_u,
  output logic signed [COORD_W-1:0] anc_v,
  output logic                      anc_end,
  output logic [LANES*ROW_W-1:0]    anc_lo,
  output logic [LANES*ROW_W-1:0]    anc_hi
);

  localparam int S = SUBPIXEL_BITS;
  localparam int QUOTIENT_W = 18 + S;             // rounded product shifted right by 39 - S - E
  localparam int ROW_PART_W = COORD_W - S;        // integer part of a coordinate

  // The u and v coordinates of an anchor share the multipliers and the rounding stage in
  // consecutive cycles. Cycle numbers below count from the coordinate_valid pulse.

  // ITEM PULSES
  logic u_numerator;                              // cycle 1
  logic u_product;                                // cycle 2
  logic u_quotient;                               // cycle 3
  logic v_quotient;                               // cycle 4

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_numerator <= 1'b0;
      u_product <= 1'b0;
      u_quotient <= 1'b0;
      v_quotient <= 1'b0;
    end else begin
      u_numerator <= coordinate_valid;
      u_product <= u_numerator;
      u_quotient <= u_product;
      v_quotient <= u_quotient;
    end
  end

  // NUMERATOR SELECT (CYCLES 0 AND 1)
  logic signed [31:0] numerator;
  logic [6:0]         index_1;

  always_ff @(posedge clk) begin
    numerator <= coordinate_valid ? nu_value[43:12] : nv_value[43:12];
    index_1 <= coordinate_index;
  end

  // PRODUCT SLICES (CYCLES 1 AND 2)
  // The reciprocal is cut into four slices of six bits, so each product is a shallow tree and
  // the slices are added in the next cycle.
  logic [3:0][5:0]    reciprocal_slice;
  logic signed [37:0] slice_product [4];
  logic               exponent_late;
  logic [6:0]         index_2;

  assign reciprocal_slice = {1'b0, reciprocal};

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_ff @(posedge clk) begin
      slice_product[k] <= numerator * $signed({1'b0, reciprocal_slice[k]});
    end
  end

  always_ff @(posedge clk) begin
    exponent_late <= exponent;
    index_2 <= index_1;
  end

  // SUM, ROUNDING AND SCALING (CYCLES 2 AND 3)
  // The rounding half, 2^(sh - 1), enters the sum as a fifth row, so the next stage only
  // saturates before the lane row extremes are compared.
  logic signed [54:0]    half;
  logic signed [54:0]    product_sum;
  logic [QUOTIENT_W-1:0] unsaturated;
  logic [6:0]            index_3;

  assign half = exponent_late ? 55'(1) <<< (37 - S) : 55'(1) <<< (38 - S);
  assign product_sum = 55'(slice_product[0]) + (55'(slice_product[1]) <<< 6)
                     + (55'(slice_product[2]) <<< 12) + (55'(slice_product[3]) <<< 18) + half;

  always_ff @(posedge clk) begin
    if (exponent_late) begin
      unsaturated <= {product_sum[54], product_sum[54:38-S]};
    end else begin
      unsaturated <= {{2{product_sum[54]}}, product_sum[54:39-S]};
    end
    index_3 <= index_2;
  end

  // SATURATION (CYCLES 3 AND 4)
  logic [COORD_W-1:0]           coordinate;
  logic signed [ROW_PART_W-1:0] v_row;

  always_comb begin
    if (unsaturated[QUOTIENT_W-1:COORD_W-1] == '0 || unsaturated[QUOTIENT_W-1:COORD_W-1] == '1) begin
      coordinate = unsaturated[COORD_W-1:0];
    end else if (unsaturated[QUOTIENT_W-1]) begin
      coordinate = {1'b1, {(COORD_W-1){1'b0}}};
    end else begin
      coordinate = {1'b0, {(COORD_W-1){1'b1}}};
    end
  end

  assign v_row = coordinate[COORD_W-1:S];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anc_valid <= 1'b0;
      anc_index <= '0;
      anc_u <= '0;
      anc_v <= '0;
    end else begin
      anc_valid <= v_quotient;
      if (u_quotient) begin
        anc_u <= coordinate;
      end
      if (v_quotient) begin
        anc_index <= index_3;
        anc_v <= coordinate;
      end
    end
  end

  // LANE ROW EXTREMES
  // Lane l spans anchors 16 l to 16 l + 16, so anchors 16, 32 and 48 serve two lanes each.
  logic [LANES-1:0][ROW_PART_W-1:0] lane_low;
  logic [LANES-1:0][ROW_PART_W-1:0] lane_high;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic member;
    logic lead;

    assign lead = index_3 == 7'(16 * l);
    assign member = v_quotient && (index_3[6:4] == 3'(l) || index_3 == 7'(16 * l + 16));

    always_ff @(posedge clk) begin
      if (member) begin
        if (lead || v_row < $signed(lane_low[l])) begin
          lane_low[l] <= v_row;
        end
        if (lead || v_row > $signed(lane_high[l])) begin
          lane_high[l] <= v_row;
        end
      end
    end
  end

  // FOOTPRINTS
  function automatic logic [9:0] clamp_row(logic [ROW_PART_W:0] value, logic [10:0] row_count);
    logic [9:0] last;

    last = 10'(row_count - 11'd1);
    if (value[ROW_PART_W]) begin
      return 10'd0;
    end
    if (value[ROW_PART_W-1:0] > ROW_PART_W'(last)) begin
      return last;
    end
    return value[9:0];
  endfunction

  logic row_done;
  logic footprint_load;
  logic footprint_clk;

  assign row_done = anc_valid && anc_index == 7'(ANCHORS - 1);
  assign footprint_load = row_done || !rst_n;

  oti_clock_gate u_footprint_gate (
    .clk       (clk),
    .enable    (footprint_load),
    .scan_en   (scan_en),
    .gated_clk (footprint_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_footprint
    logic [ROW_PART_W:0] low_wide;
    logic [ROW_PART_W:0] high_wide;

    assign low_wide = {lane_low[l][ROW_PART_W-1], lane_low[l]};
    assign high_wide = {lane_high[l][ROW_PART_W-1], lane_high[l]} + 1'b1;

    always_ff @(posedge footprint_clk) begin
      if (!rst_n) begin
        anc_lo[ROW_W*l +: ROW_W] <= '0;
        anc_hi[ROW_W*l +: ROW_W] <= '0;
      end else begin
        anc_lo[ROW_W*l +: ROW_W] <= frame_base + ROW_W'(clamp_row(low_wide, rows));
        anc_hi[ROW_W*l +: ROW_W] <= frame_base + ROW_W'(clamp_row(high_wide, rows));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anc_end <= 1'b0;
    end else begin
      anc_end <= row_done;
    end
  end

endmodule
