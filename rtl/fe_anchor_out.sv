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
  localparam int QUOTIENT_W = 18 + S;             // product shifted right by 38 - S - E
  localparam int ROW_PART_W = COORD_W - S;        // integer part of a coordinate

  // The u and v coordinates of an anchor share one multiplier and one rounding stage in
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

  // PRODUCT HALVES (CYCLES 1 AND 2)
  logic signed [12:0] reciprocal_low;
  logic signed [11:0] reciprocal_high;
  logic signed [43:0] product_low;
  logic signed [42:0] product_high;
  logic               exponent_late;
  logic [6:0]         index_2;

  assign reciprocal_low = {1'b0, reciprocal[11:0]};
  assign reciprocal_high = {1'b0, reciprocal[22:12]};

  always_ff @(posedge clk) begin
    product_low <= numerator * reciprocal_low;
    product_high <= numerator * reciprocal_high;
    exponent_late <= exponent;
    index_2 <= index_1;
  end

  // SUM AND SCALING (CYCLES 2 AND 3)
  logic [54:0]           product_sum;
  logic [QUOTIENT_W-1:0] quotient;
  logic [6:0]            index_3;

  assign product_sum = {{11{product_low[43]}}, product_low} + {product_high, 12'd0};

  always_ff @(posedge clk) begin
    quotient <= exponent_late ? product_sum[54:37-S] : {product_sum[54], product_sum[54:38-S]};
    index_3 <= index_2;
  end

  // ROUNDING AND SATURATION (CYCLES 3 AND 4)
  logic [QUOTIENT_W:0]          rounded;
  logic [QUOTIENT_W-1:0]        unsaturated;
  logic [COORD_W-1:0]           coordinate;
  logic signed [ROW_PART_W-1:0] v_row;

  assign rounded = {quotient[QUOTIENT_W-1], quotient} + 1'b1;
  assign unsaturated = rounded[QUOTIENT_W:1];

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
