// Pipelined reciprocal of the homography denominator, a table seed and two Newton-Raphson steps.
module fe_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        w_valid,       // pulse in the first of the two cycles that w_value holds
  input  logic [45:0] w_value,
  output logic [22:0] reciprocal,    // u1.23, below 1.0 for every mantissa
  output logic        exponent
);

  // A new W comes every other cycle and stays for two. The two products of the first
  // iteration share one multiplier in alternate cycles, and so do the two halves of M * R1.
  // Cycle numbers below count from the w_valid pulse.

  // STEP PULSES
  logic [8:2] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:2], w_valid};
    end
  end

  // SEED TABLE
  logic [9:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_seed
    assign seed_table[i] = 10'((((1 << 18) / (129 + 2 * i)) + 1) >> 1);
  end

  // CLAMP AND NORMALIZE
  logic        below;
  logic        above;
  logic        normalized_exponent;
  logic [23:0] normalized_mantissa;
  logic [23:0] mantissa;
  logic [9:0]  seed;
  logic [6:0]  exponent_delay;

  assign below = w_value[45] || w_value[45:37] == 9'd0;
  assign above = !w_value[45] && w_value[44:39] != 6'd0;

  always_comb begin
    if (below) begin
      normalized_exponent = 1'b1;
      normalized_mantissa = 24'h80_0000;
    end else if (above) begin
      normalized_exponent = 1'b0;
      normalized_mantissa = 24'hFF_FFFF;
    end else if (w_value[38]) begin
      normalized_exponent = 1'b0;
      normalized_mantissa = w_value[38:15];
    end else begin
      normalized_exponent = 1'b1;
      normalized_mantissa = w_value[37:14];
    end
  end

  always_ff @(posedge clk) begin
    mantissa <= normalized_mantissa;
    seed <= seed_table[normalized_mantissa[22:17]];
    exponent_delay <= {exponent_delay[5:0], normalized_exponent};
  end

  // FIRST ITERATION (CYCLES 2 AND 3)
  // Cycle 2 forms M * T. Cycle 3 forms T * (2^24 - P0) as T * ~P0 + T.
  logic [23:0] first_factor;
  logic [9:0]  first_addend;
  logic [33:0] first_product;
  logic [23:0] p0_inverse;

  assign p0_inverse = ~first_product[33:10];
  assign first_factor = step[2] ? mantissa : p0_inverse;
  assign first_addend = step[2] ? 10'd0 : seed;

  always_ff @(posedge clk) begin
    first_product <= first_factor * seed + 34'(first_addend);
  end

  // SECOND ITERATION
  // For every mantissa P1 lies in [2^23 - 550, 2^23], so D1 = 2^23 + delta with delta below
  // 2^10. M * R1 then lies within 2^33 of 2^46, and its low 33 bits give delta. Its two
  // halves are formed in cycles 5 and 6 and added in cycle 7.
  logic [23:0] mantissa_late;
  logic [23:0] mantissa_hold;
  logic [22:0] r1;
  logic [22:0] r1_late;
  logic [11:0] r1_part;
  logic [32:0] part_product;
  logic [32:0] low_product;
  logic [32:0] sum_low;
  logic [9:0]  delta;

  always_ff @(posedge clk) begin
    mantissa_late <= mantissa;
    if (step[4]) begin
      r1 <= first_product[32:10];
      mantissa_hold <= mantissa_late;
    end
    if (step[6]) begin
      r1_late <= r1;
      low_product <= part_product;
    end
  end

  assign r1_part = step[5] ? r1[11:0] : {1'b0, r1[22:12]};

  always_ff @(posedge clk) begin
    part_product <= 33'(mantissa_hold * r1_part);
  end

  assign sum_low = low_product + {part_product[20:0], 12'd0};

  always_ff @(posedge clk) begin
    if (step[7]) begin
      delta <= ~sum_low[32:23] + 10'd1;
    end
  end

  // SECOND ESTIMATE (CYCLE 8)
  logic [45:0] r2_product;

  assign r2_product = r1_late * delta + {r1_late, 23'd0};

  always_ff @(posedge clk) begin
    if (step[8]) begin
      reciprocal <= r2_product[45:23];
      exponent <= exponent_delay[6];
    end
  end

endmodule
