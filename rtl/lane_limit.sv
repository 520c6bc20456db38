// Write limit returned to the front end.
module lane_limit
  import oti_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             layer_start,
  input  logic [7:0]       base_beat,
  input  logic             issue,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic             issue_final,
  input  logic [8:0]       issue_passed,
  input  logic [ROW_W-1:0] row_lo,
  input  logic             row_toggle,
  input  logic             row_final,
  input  logic             next_full,
  input  logic [ROW_W-1:0] next_lo,
  output logic [POS_W-1:0] lb_limit
);

  // GATHER ROW
  // The gather row is the row of the last pixel that left the request stage. A row's first pixel
  // leaves while the step stage is still on that row, so the step stage's lo and toggle belong to it.
  logic             running;
  logic             all_done;
  logic             row_done;
  logic             gather_toggle;
  logic [ROW_W-1:0] gather_lo;
  logic             gather_final;   // the gather row is the layer's last, which has no next row
  logic [8:0]       passed;         // beats below this one are no longer read by the gather row

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      all_done <= 1'b0;
      row_done <= 1'b1;
      gather_toggle <= 1'b0;
      gather_lo <= '0;
      gather_final <= 1'b0;
      passed <= '0;
    end else if (layer_start) begin
      running <= 1'b1;
      all_done <= 1'b0;
      row_done <= 1'b1;
      gather_toggle <= 1'b0;
      gather_lo <= '0;
      gather_final <= 1'b0;
      passed <= '0;
    end else if (issue) begin
      passed <= issue_passed;
      if (issue_first) begin
        gather_toggle <= row_toggle;
        gather_lo <= row_lo;
        gather_final <= row_final;
        row_done <= 1'b0;
      end
      if (issue_last) begin
        row_done <= 1'b1;
      end
      if (issue_final) begin
        all_done <= 1'b1;
      end
    end
  end

  // FOLLOWING ROW
  // Taken from the step stage once it has moved on, else from the anchor buffer, else the gather row's own.
  // It is registered to keep the selection and the add off the limit's compare. A row's lo never
  // falls during a layer, so the value a cycle old can only hold the limit back, never free a row early.
  logic             ahead;
  logic [ROW_W-1:0] following_now;
  logic [ROW_W-1:0] following_lo;
  logic [ROW_W-1:0] following_free_row;
  logic [8:0]       window_end;

  assign ahead = (row_toggle != gather_toggle);

  always_comb begin
    if (ahead) begin
      following_now = row_lo;
    end else if (next_full) begin
      following_now = next_lo;
    end else begin
      following_now = gather_lo;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      following_lo <= '0;
      following_free_row <= 20'd8;
    end else if (layer_start) begin
      following_lo <= '0;
      following_free_row <= 20'd8;
    end else begin
      following_lo <= following_now;
      following_free_row <= following_now + 20'd8;
    end
  end

  always_ff @(posedge clk) begin
    window_end <= {1'b0, base_beat} + 9'd128;
  end

  // LIMIT
  // Rows below lo + 8 of the gather row are free. Row lo + 8 replaces row lo, so it may be written
  // only in beats that the gather row has passed, and only when the following row no longer reads
  // row lo. Once the gather row has passed the whole window, every row below the following row's
  // lo + 8 is free. The layer's last row has no following row, so behind its gather every row is
  // free and the limit opens fully. Beats outside the window are never written.
  logic [ROW_W-1:0] free_row;
  logic             below_window;
  logic             past_window;
  logic [7:0]       passed_beat;

  assign free_row = gather_lo + 20'd8;
  assign below_window = (passed < {1'b0, base_beat});
  assign past_window = (passed >= window_end);
  assign passed_beat = below_window ? base_beat : passed[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_limit <= '0;
    end else if (!running || layer_start) begin
      lb_limit <= '0;
    end else if (all_done) begin
      lb_limit <= '1;
    end else if (row_done) begin
      lb_limit <= {following_free_row, 8'h00};
    end else if (gather_final) begin
      if (past_window) begin
        lb_limit <= '1;
      end else begin
        lb_limit <= {free_row, passed_beat};
      end
    end else if (following_lo > gather_lo) begin
      if (past_window) begin
        lb_limit <= {following_free_row, 8'h00};
      end else begin
        lb_limit <= {free_row, passed_beat};
      end
    end else begin
      lb_limit <= {free_row, 8'h00};
    end
  end

  // CHECKS
  // The registered following row stays valid only while lo never falls.
  following_rises: assert property (@(posedge clk) disable iff (!rst_n)
    !running || layer_start || following_now >= following_lo);

endmodule
