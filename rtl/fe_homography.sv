// Build-row sequencing and exact stepping of the homography numerators and denominator.
module fe_homography
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               layer_start,
  input  logic [10:0]        rows,
  input  logic [9:0]         frames,
  input  logic [8:0][31:0]   homography,
  input  logic [LANES-1:0]   lb_anc_ready,
  input  logic               anchor_end,
  output logic               w_valid,
  output logic [45:0]        w_value,
  output logic               coordinate_valid,
  output logic [6:0]         coordinate_index,
  output logic [43:0]        nu_value,
  output logic [43:0]        nv_value,
  output logic [ROW_W-1:0]   frame_base
);

  // Cycles from an issue of W to the step of NU and NV for the same anchor. The reciprocal
  // takes ten cycles, and fe_anchor_out registers the numerators once before its multiply.
  localparam int NUMERATOR_DELAY = 8;

  // ROW SEQUENCER
  typedef enum logic [1:0] {
    ROW_IDLE,
    ROW_WAIT,
    ROW_ISSUE,
    ROW_DRAIN
  } row_state_t;

  row_state_t         row_state;
  logic [LANES-1:0]   anchor_ready;
  logic [1:0]         wait_count;
  logic [6:0]         issue_index;
  logic               issue_skip;
  logic [9:0]         build_row;
  logic [FRAME_W-1:0] frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_ready <= '0;
    end else begin
      anchor_ready <= lb_anc_ready;
    end
  end

  // The ready check comes at least two cycles after the previous row's anc_end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_state <= ROW_IDLE;
      wait_count <= '0;
      issue_index <= '0;
      issue_skip <= 1'b0;
      build_row <= '0;
      frame <= '0;
      frame_base <= '0;
    end else if (layer_start) begin
      row_state <= ROW_WAIT;
      wait_count <= 2'd2;
      build_row <= '0;
      frame <= '0;
      frame_base <= '0;
    end else begin
      case (row_state)
        ROW_WAIT: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else if (&anchor_ready) begin
            row_state <= ROW_ISSUE;
            issue_index <= '0;
            issue_skip <= 1'b0;
          end
        end
        ROW_ISSUE: begin
          issue_skip <= !issue_skip;
          if (!issue_skip) begin
            issue_index <= issue_index + 7'd1;
          end
          if (!issue_skip && issue_index == 7'(ANCHORS - 1)) begin
            row_state <= ROW_DRAIN;
          end
        end
        ROW_DRAIN: begin
          if (anchor_end) begin
            row_state <= ROW_WAIT;
            wait_count <= 2'd1;
            build_row <= build_row + 10'd1;
            if (build_row == 10'd1023) begin
              if (frame == frames - 10'd1) begin
                row_state <= ROW_IDLE;
              end else begin
                frame <= frame + 1'b1;
                frame_base <= frame_base + ROW_W'(rows);
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ISSUE CONTROL
  // Anchors go every other cycle, because the reciprocal and the coordinate multiply share
  // their multipliers between two steps.
  logic issue;
  logic issue_first;
  logic issue_last;
  logic issue_frame_last;

  assign issue = row_state == ROW_ISSUE && !issue_skip;
  assign issue_first = issue_index == 7'd0;
  assign issue_last = issue_index == 7'(ANCHORS - 1);
  assign issue_frame_last = build_row == 10'd1023;

  // COEFFICIENT ALIGNMENT
  logic [43:0] nu_start;
  logic [43:0] nu_anchor_step;
  logic [43:0] nu_row_step;
  logic [43:0] nv_start;
  logic [43:0] nv_anchor_step;
  logic [43:0] nv_row_step;
  logic [45:0] w_start;
  logic [45:0] w_anchor_step;
  logic [45:0] w_row_step;

  assign nu_start = {{4{homography[2][31]}}, homography[2], 8'd0};
  assign nu_anchor_step = {{8{homography[0][31]}}, homography[0], 4'd0};
  assign nu_row_step = {{12{homography[1][31]}}, homography[1]};
  assign nv_start = {{4{homography[5][31]}}, homography[5], 8'd0};
  assign nv_anchor_step = {{8{homography[3][31]}}, homography[3], 4'd0};
  assign nv_row_step = {{12{homography[4][31]}}, homography[4]};
  assign w_start = {{6{homography[8][31]}}, homography[8], 8'd0};
  assign w_anchor_step = {{10{homography[6][31]}}, homography[6], 4'd0};
  assign w_row_step = {{14{homography[7][31]}}, homography[7]};

  // DENOMINATOR STEPPER
  // The row start is stepped by the anchor adder in the cycle after the row's last issue.
  logic        w_row_update;
  logic        w_load;
  logic        w_row_load;
  logic        w_clk;
  logic        w_row_clk;
  logic [45:0] w_row;
  logic [45:0] w_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_row_update <= 1'b0;
    end else begin
      w_valid <= issue;
      w_row_update <= issue && issue_last;
    end
  end

  assign w_sum = (w_row_update ? w_row : w_value) + (w_row_update ? w_row_step : w_anchor_step);
  assign w_load = issue;
  assign w_row_load = layer_start || w_row_update;

  oti_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_load),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  oti_clock_gate u_w_row_gate (
    .clk       (clk),
    .enable    (w_row_load),
    .scan_en   (scan_en),
    .gated_clk (w_row_clk)
  );

  always_ff @(posedge w_clk) begin
    w_value <= issue_first ? w_row : w_sum;
  end

  always_ff @(posedge w_row_clk) begin
    w_row <= (layer_start || issue_frame_last) ? w_start : w_sum;
  end

  // NUMERATOR CONTROL DELAY
  // NU and NV are stepped later than W by the reciprocal's latency, so that they meet its
  // result without a delay line of their own. NV follows NU by one cycle, and after a
  // row's last anchor the two row starts follow, all on one adder.
  logic [NUMERATOR_DELAY+2:0][3:0] delayed;
  logic                            nu_advance;
  logic                            nu_first;
  logic                            nv_advance;
  logic                            nv_first;
  logic                            nu_row_advance;
  logic                            nv_row_advance;
  logic                            nu_restart;
  logic                            nv_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed[0] <= {issue, issue && issue_first, issue && issue_last, issue_frame_last};
      for (int k = 1; k < NUMERATOR_DELAY + 3; k++) begin
        delayed[k] <= delayed[k-1];
      end
    end
  end

  assign {nu_advance, nu_first} = delayed[NUMERATOR_DELAY-1][3:2];
  assign {nv_advance, nv_first} = delayed[NUMERATOR_DELAY][3:2];
  assign {nu_row_advance, nu_restart} = delayed[NUMERATOR_DELAY+1][1:0];
  assign {nv_row_advance, nv_restart} = delayed[NUMERATOR_DELAY+2][1:0];

  // NUMERATOR STEPPERS
  logic        nu_clk;
  logic        nv_clk;
  logic        nu_row_clk;
  logic        nv_row_clk;
  logic [43:0] nu_row;
  logic [43:0] nv_row;
  logic [43:0] numerator_base;
  logic [43:0] numerator_step;
  logic [43:0] numerator_sum;

  // The adder operands are chosen a cycle ahead from the earlier taps of the delay line, so
  // that no select sits in front of the adder. No operand register is written in the cycle
  // before its use.
  always_ff @(posedge clk) begin
    if (delayed[NUMERATOR_DELAY-2][3]) begin
      numerator_base <= nu_value;
      numerator_step <= nu_anchor_step;
    end else if (delayed[NUMERATOR_DELAY-1][3]) begin
      numerator_base <= nv_value;
      numerator_step <= nv_anchor_step;
    end else if (delayed[NUMERATOR_DELAY][1]) begin
      numerator_base <= nu_row;
      numerator_step <= nu_row_step;
    end else begin
      numerator_base <= nv_row;
      numerator_step <= nv_row_step;
    end
  end

  assign numerator_sum = numerator_base + numerator_step;

  oti_clock_gate u_nu_gate (
    .clk       (clk),
    .enable    (nu_advance),
    .scan_en   (scan_en),
    .gated_clk (nu_clk)
  );

  oti_clock_gate u_nv_gate (
    .clk       (clk),
    .enable    (nv_advance),
    .scan_en   (scan_en),
    .gated_clk (nv_clk)
  );

  oti_clock_gate u_nu_row_gate (
    .clk       (clk),
    .enable    (layer_start || nu_row_advance),
    .scan_en   (scan_en),
    .gated_clk (nu_row_clk)
  );

  oti_clock_gate u_nv_row_gate (
    .clk       (clk),
    .enable    (layer_start || nv_row_advance),
    .scan_en   (scan_en),
    .gated_clk (nv_row_clk)
  );

  always_ff @(posedge nu_clk) begin
    nu_value <= nu_first ? nu_row : numerator_sum;
  end

  always_ff @(posedge nv_clk) begin
    nv_value <= nv_first ? nv_row : numerator_sum;
  end

  always_ff @(posedge nu_row_clk) begin
    nu_row <= (layer_start || nu_restart) ? nu_start : numerator_sum;
  end

  always_ff @(posedge nv_row_clk) begin
    nv_row <= (layer_start || nv_restart) ? nv_start : numerator_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coordinate_valid <= 1'b0;
      coordinate_index <= '0;
    end else begin
      coordinate_valid <= nu_advance;
      if (nu_advance) begin
        coordinate_index <= nu_first ? 7'd0 : coordinate_index + 7'd1;
      end
    end
  end

endmodule
