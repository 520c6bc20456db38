// Build row sequencing, coordinate interpolation and window checks.
module lane_interp
  import oti_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       layer_start,
  input  logic [10:0]                rows,
  input  logic [10:0]                rows_last,
  input  logic [FRAME_W-1:0]         frames,
  input  logic [9:0]                 lane_base,
  input  logic                       next_full,
  input  logic [ROW_W-1:0]           next_lo,
  input  logic [COORD_W-1:0]         first_u,
  input  logic [COORD_W-1:0]         first_v,
  input  logic [COORD_W-1:0]         second_u,
  input  logic [COORD_W-1:0]         second_v,
  input  logic [COORD_W-1:0]         segment_u,
  input  logic [COORD_W-1:0]         segment_v,
  input  logic [COORD_W-1:0]         segment_end_u,
  input  logic [COORD_W-1:0]         segment_end_v,
  input  logic                       tile_ready,
  input  logic                       advance,
  output logic                       row_start,
  output logic                       segment_step,
  output logic                       pair_start,
  output logic [ROW_W-1:0]           row_lo,
  output logic                       row_toggle,
  output logic                       row_final,
  output logic                       pixel_valid,
  output logic [3:0]                 pixel_need,
  output logic [31:0]                pixel_addr,
  output logic [POS_W-1:0]           pixel_front,
  output logic                       pixel_acc,
  output logic                       pixel_row_parity,
  output logic                       pixel_word_parity,
  output logic [1:0]                 pixel_offset,
  output logic [SUBPIXEL_BITS-1:0]   pixel_fu,
  output logic [SUBPIXEL_BITS-1:0]   pixel_fv,
  output logic [7:0]                 pixel_index,
  output logic [2:0]                 pixel_row_bits,
  output logic                       pixel_first,
  output logic                       pixel_last,
  output logic                       pixel_final,
  output logic [8:0]                 pixel_passed,
  output logic                       evt_footprint
);

  localparam int S = SUBPIXEL_BITS;
  localparam int FINE_W = COORD_W + 4;   // S + 4 fraction bits

  // ROW SEQUENCE
  logic               running;
  logic               rows_done;
  logic [9:0]         build_row;
  logic [FRAME_W-1:0] frame;
  logic [ROW_W-1:0]   frame_base;
  logic               last_row;
  logic               more_pixels;
  logic               can_start;
  logic               row_started;   // row counters move one cycle after the start

  // STEP STAGE
  logic               s0_valid;
  logic [FINE_W-1:0]  u_acc;
  logic [FINE_W-1:0]  v_acc;
  logic [COORD_W:0]   u_step;
  logic [COORD_W:0]   v_step;
  logic [7:0]         s0_index;
  logic               s0_first;
  logic               s0_last;
  logic [2:0]         s0_row_bits;
  logic [ROW_W-1:0]   row_base;
  logic [10:0]        lo_local;   // footprint lo within the frame
  logic [COORD_W:0]   start_step_u;
  logic [COORD_W:0]   start_step_v;

  assign last_row = (build_row == 10'd1023) && (frame + 1'b1 == frames);
  assign more_pixels = s0_valid & !s0_last;
  assign can_start = running & !rows_done & next_full & (build_row[0] | tile_ready);
  assign row_start = advance & !more_pixels & can_start;
  assign segment_step = advance & more_pixels & (s0_index[3:0] == 4'd15);

  // The counters and the pair start follow the row start by a cycle to keep them off the stall path.
  // Row starts are at least 256 cycles apart, so nothing reads the old values in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_started <= 1'b0;
      pair_start <= 1'b0;
    end else begin
      row_started <= row_start;
      pair_start <= row_start & !build_row[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rows_done <= 1'b0;
      build_row <= '0;
      frame <= '0;
      frame_base <= '0;
    end else if (layer_start) begin
      running <= 1'b1;
      rows_done <= 1'b0;
      build_row <= '0;
      frame <= '0;
      frame_base <= '0;
    end else if (row_started) begin
      build_row <= build_row + 10'd1;
      if (build_row == 10'd1023) begin
        frame <= frame + 1'b1;
        frame_base <= frame_base + {{(ROW_W - 11){1'b0}}, rows};
      end
      if (last_row) begin
        rows_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      row_toggle <= 1'b0;
    end else if (layer_start) begin
      s0_valid <= 1'b0;
      row_toggle <= 1'b0;
    end else if (advance) begin
      s0_valid <= more_pixels | can_start;
      if (row_start) begin
        row_toggle <= !row_toggle;
      end
    end
  end

  // The first step of a row is registered so that synthesis cannot share its subtractor with the
  // segment step behind the stall select. The next-row anchors are final a cycle before next_full.
  always_ff @(posedge clk) begin
    start_step_u <= {second_u[COORD_W-1], second_u} - {first_u[COORD_W-1], first_u};
    start_step_v <= {second_v[COORD_W-1], second_v} - {first_v[COORD_W-1], first_v};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (more_pixels) begin
        u_acc <= u_acc + {{3{u_step[COORD_W]}}, u_step};
        v_acc <= v_acc + {{3{v_step[COORD_W]}}, v_step};
        s0_index <= s0_index + 8'd1;
        s0_first <= 1'b0;
        s0_last <= (s0_index == 8'd254);
        if (s0_index[3:0] == 4'd15) begin
          u_step <= {segment_end_u[COORD_W-1], segment_end_u} - {segment_u[COORD_W-1], segment_u};
          v_step <= {segment_end_v[COORD_W-1], segment_end_v} - {segment_v[COORD_W-1], segment_v};
        end
      end else if (can_start) begin
        u_acc <= {first_u, 4'b0000};
        v_acc <= {first_v, 4'b0000};
        u_step <= start_step_u;
        v_step <= start_step_v;
        s0_index <= 8'd0;
        s0_first <= 1'b1;
        s0_last <= 1'b0;
        s0_row_bits <= build_row[2:0];
        row_base <= frame_base;
        row_lo <= next_lo;
        lo_local <= next_lo[10:0] - frame_base[10:0];
        row_final <= last_row;
      end
    end
  end

  // CHECK STAGE
  logic signed [13:0] u_int;
  logic signed [13:0] v_int;
  logic [7:0]         next_beat;
  logic signed [14:0] window_col;
  logic signed [14:0] row_offset;

  logic               s1_valid;
  logic [S-1:0]       s1_fu;
  logic [S-1:0]       s1_fv;
  logic               s1_outside;
  logic               s1_col_error;
  logic               s1_row_error;
  logic [ROW_W-1:0]   s1_row;
  logic [7:0]         s1_next_beat;
  logic [8:0]         s1_passed;
  logic [8:0]         s1_col;
  logic [7:0]         s1_index;
  logic [2:0]         s1_row_bits;
  logic               s1_first;
  logic               s1_last;
  logic               s1_final;

  assign u_int = u_acc[FINE_W-1:S+4];
  assign v_int = v_acc[FINE_W-1:S+4];
  assign next_beat = 8'((u_int[9:0] + 10'd1) >> 2);
  assign window_col = {u_int[13], u_int} - {5'b00000, lane_base};
  assign row_offset = {v_int[13], v_int} - {4'b0000, lo_local};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (layer_start) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_fu <= u_acc[S+3:4];
      s1_fv <= v_acc[S+3:4];
      s1_outside <= (u_int < 14'sd0) || (u_int > 14'sd1022) || (v_int < 14'sd0) || (v_int >= $signed({3'b000, rows_last}));
      s1_col_error <= (window_col < 15'sd0) || (window_col > 15'sd510);
      s1_row_error <= (row_offset < 15'sd0) || (row_offset > 15'sd6);
      s1_row <= row_base + {{(ROW_W - 10){1'b0}}, v_int[9:0]};
      s1_next_beat <= next_beat;
      if (u_int < 14'sd0) begin
        s1_passed <= 9'd0;
      end else if (u_int > 14'sd1023) begin
        s1_passed <= 9'd256;
      end else begin
        s1_passed <= {1'b0, u_int[9:2]};
      end
      s1_col <= window_col[8:0];
      s1_index <= s0_index;
      s1_row_bits <= s0_row_bits;
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_final <= row_final & s0_last;
    end
  end

  // BANK STAGE
  logic             accumulate;
  logic [ROW_W-1:0] below_row;
  logic [6:0]       word;
  logic             straddle;
  logic [3:0]       need;
  logic [31:0]      addr;

  assign accumulate = !s1_outside & !s1_col_error & !s1_row_error;
  assign below_row = s1_row + 1'b1;
  assign word = s1_col[8:2];
  assign straddle = (s1_col[1:0] == 2'd3);

  // Bank b holds row parity b[1] and word parity b[0]. An odd word's neighbour sits one address
  // higher in the even-word banks.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       top_row;
      logic       this_word;
      logic [1:0] slot;
      logic [5:0] half;
      top_row = (b[1] == s1_row[0]);
      this_word = (b[0] == word[0]);
      slot = top_row ? s1_row[2:1] : below_row[2:1];
      half = word[6:1] + 6'(word[0] & !b[0]);
      need[b] = accumulate & (this_word | straddle);
      addr[8*b +: 8] = {slot, half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      evt_footprint <= 1'b0;
    end else if (layer_start) begin
      pixel_valid <= 1'b0;
      evt_footprint <= 1'b0;
    end else begin
      evt_footprint <= advance & s1_valid & !s1_outside & (s1_col_error | s1_row_error);
      if (advance) begin
        pixel_valid <= s1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pixel_need <= need;
      pixel_addr <= addr;
      pixel_front <= {below_row, s1_next_beat};
      pixel_acc <= accumulate;
      pixel_row_parity <= s1_row[0];
      pixel_word_parity <= word[0];
      pixel_offset <= s1_col[1:0];
      pixel_fu <= s1_fu;
      pixel_fv <= s1_fv;
      pixel_index <= s1_index;
      pixel_row_bits <= s1_row_bits;
      pixel_first <= s1_first;
      pixel_last <= s1_last;
      pixel_final <= s1_final;
      pixel_passed <= s1_passed;
    end
  end

endmodule
