// Pipelined reciprocal of the homography denominator, a table seed and two Newton-Raphson steps.
module fe_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        w_valid,       // pulse in the first of the two cycles that w_value holds
  input  logic [45:0] w_value,
  output logic [22:0] reciprocal,    // u1.23, below 1.0 for every mantissa
  output logic        exponent
);

  // A new W comes at most every other cycle and stays for two. Each of the four products takes
  // one slice of its narrow operand per cycle, high slice first, and adds its own first slice
  // in the second cycle. Slice operands are registered, so only the accumulator row is gated
  // by the step pulses. Cycle numbers below count from the w_valid pulse.

  // STEP PULSES
  logic [8:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:1], w_valid};
    end
  end

  // SEED TABLE
  logic [9:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_seed
    assign seed_table[i] = 10'((((1 << 18) / (129 + 2 * i)) + 1) >> 1);
  end

  // CLAMP AND NORMALIZE (CYCLES 0 AND 1)
  logic        below;
  logic        above;
  logic        normalized_exponent;
  logic [23:0] normalized_mantissa;
  logic [9:0]  normalized_seed;
  logic [23:0] mantissa;
  logic [4:0]  seed_part;                         // T[9:5] in cycle 1, T[4:0] in cycle 2
  logic [7:0]  exponent_delay;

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

  assign normalized_seed = seed_table[normalized_mantissa[22:17]];

  always_ff @(posedge clk) begin
    mantissa <= normalized_mantissa;
    seed_part <= w_valid ? normalized_seed[9:5] : normalized_seed[4:0];
    exponent_delay <= {exponent_delay[6:0], normalized_exponent};
  end

  // FIRST PRODUCT (CYCLES 1 AND 2)
  // P0 = (M * T) >> 10, kept inverted for the next step.
  logic [33:0] seed_sum;
  logic [28:0] seed_high;
  logic [23:0] p0_inverse;

  assign seed_sum = mantissa * seed_part + (step[2] ? {seed_high, 5'd0} : 34'd0);

  always_ff @(posedge clk) begin
    seed_high <= seed_sum[28:0];
    if (step[2]) begin
      p0_inverse <= ~seed_sum[33:10];
    end
  end

  // FIRST ESTIMATE (CYCLES 3 AND 4)
  // R1 = (T * (2^24 - P0)) >> 10, formed as T * ~P0 + T. Each slice of T is added as the
  // low bits of the accumulator row.
  logic [1:0][4:0] seed_part_delay;
  logic [33:0]     first_sum;
  logic [28:0]     first_high;
  logic [22:0]     r1;
  logic [11:0]     r1_part;                       // R1[22:12] in cycle 5, R1[11:0] in cycle 6

  always_ff @(posedge clk) begin
    seed_part_delay <= {seed_part_delay[0], seed_part};
  end

  assign first_sum = p0_inverse * seed_part_delay[1]
                   + {(step[4] ? first_high : 29'd0), seed_part_delay[1]};

  always_ff @(posedge clk) begin
    first_high <= first_sum[28:0];
    if (step[4]) begin
      r1 <= first_sum[32:10];
    end
    r1_part <= step[4] ? {1'b0, first_sum[32:22]} : r1[11:0];
  end

  // SECOND ITERATION (CYCLES 5 AND 6)
  // For every mantissa P1 lies in [2^23 - 550, 2^23], so D1 = 2^23 + delta with delta below
  // 2^10. M * R1 then lies within 2^33 of 2^46, and its low 33 bits give delta.
  logic [23:0] mantissa_early;
  logic [23:0] mantissa_late;                     // cycles 5 and 6
  logic [32:0] check_sum;
  logic [20:0] check_high;
  logic [9:0]  p1_low;                            // P1 mod 2^10

  always_ff @(posedge clk) begin
    if (step[2]) begin
      mantissa_early <= mantissa;
    end
    if (step[4]) begin
      mantissa_late <= mantissa_early;
    end
  end

  assign check_sum = mantissa_late * r1_part + (step[6] ? {check_high, 12'd0} : 33'd0);

  always_ff @(posedge clk) begin
    check_high <= check_sum[20:0];
    if (step[6]) begin
      p1_low <= check_sum[32:23];
    end
  end

  // SECOND ESTIMATE (CYCLES 7 AND 8)
  // R2 = (R1 * (2^23 + delta)) >> 23. The 2^23 term enters the high slice as R1 << 18.
  // The selects of this product come from a flop of their own, because synthesis merges
  // step[8] with the anchor stage's numerator select and the fan-out then sets the path.
  logic [22:0] r1_late;
  logic        second_phase;                    // cycle 8
  logic [9:0]  delta;
  logic [4:0]  delta_part;
  logic [46:0] second_sum;
  logic [41:0] second_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_phase <= 1'b0;
    end else begin
      second_phase <= step[7] && !step[8];
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      r1_late <= r1;
    end
  end

  assign delta = 10'd0 - p1_low;
  assign delta_part = second_phase ? delta[4:0] : delta[9:5];
  assign second_sum = r1_late * delta_part
                    + (second_phase ? {second_high, 5'd0} : {6'd0, r1_late, 18'd0});

  always_ff @(posedge clk) begin
    second_high <= second_sum[41:0];
    if (step[8]) begin
      reciprocal <= second_sum[45:23];
      exponent <= exponent_delay[7];
    end
  end

endmodule
