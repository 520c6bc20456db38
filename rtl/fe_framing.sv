// Count-based ingress framing with error recovery, continuous row numbering and the ready look-ahead.
module fe_framing
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               layer_start,
  input  logic [10:0]        rows,
  input  logic [1:0]         mask_rows_log,
  input  logic [9:0]         frames,
  input  logic [POS_W-1:0]   limit,
  input  logic               head_valid,
  input  logic               head_sof,
  input  logic               head_eol,
  input  logic [47:0]        head_pixels,
  output logic               head_read,
  output logic [2:0]         ahead_clear,
  output logic               frame_open,
  output logic               filling,
  output logic               read_enable,
  output logic [BEAT_W-1:0]  read_address,
  output logic               beat_masked,
  output logic               beat_active,
  output logic               frame_first,
  output logic               beat_last,
  output logic [47:0]        beat_pixels,
  output logic [ROW_W-1:0]   beat_row,
  output logic [BEAT_W-1:0]  beat_index,
  output logic               evt_framing
);

  typedef enum logic [1:0] {
    PHASE_IDLE,                                   // no layer, or waiting for its first sof
    PHASE_GAP,                                    // between frames of a layer
    PHASE_MASKED,
    PHASE_ACTIVE
  } phase_t;

  phase_t             phase;
  logic               armed;
  logic               gap_reported;
  logic [BEAT_W-1:0]  beat_count;
  logic [2:0]         mask_row;
  logic [9:0]         active_row;
  logic [ROW_W-1:0]   continuous_row;
  logic [FRAME_W-1:0] frame;

  // POSITION IN THE FRAME
  logic [2:0] mask_last;
  logic       last_row;
  logic       row_end;
  logic       phase_ending;
  logic       phase_second;

  assign mask_last = 3'((4'd1 << mask_rows_log) - 4'd1);
  assign last_row = (phase == PHASE_MASKED) ? (mask_row == mask_last) : (active_row == 10'(rows - 11'd1));
  assign row_end = beat_count == 8'd255;
  assign phase_ending = last_row && row_end;
  assign phase_second = last_row && beat_count == 8'd254;
  assign frame_open = phase == PHASE_MASKED || phase == PHASE_ACTIVE;

  // LIMIT LOOK-AHEAD
  // In masked rows the position is that of the frame's first active beat.
  logic [POS_W-1:0] position;
  logic [POS_W:0]   difference;
  logic             room_one;
  logic             room_two;
  logic             room_three;

  assign position = {continuous_row, (phase == PHASE_ACTIVE) ? beat_count : 8'd0};
  assign difference = {1'b0, limit} - {1'b0, position};
  assign room_one = !difference[POS_W] && |difference[POS_W-1:0];
  assign room_two = !difference[POS_W] && |difference[POS_W-1:1];
  assign room_three = !difference[POS_W] && (|difference[POS_W-1:2] || &difference[1:0]);

  always_comb begin
    case (phase)
      PHASE_MASKED: begin
        ahead_clear[0] = 1'b1;
        ahead_clear[1] = !phase_ending || room_one;
        ahead_clear[2] = !(phase_ending || phase_second) || (phase_ending ? room_two : room_one);
      end
      PHASE_ACTIVE: begin
        ahead_clear[0] = room_one;
        ahead_clear[1] = phase_ending || room_two;
        ahead_clear[2] = phase_ending || phase_second || room_three;
      end
      default: begin
        ahead_clear = 3'b111;
      end
    endcase
  end

  // BEAT DECISION
  // An early sof stays at the head while the frame is completed with zero beats.
  logic start;
  logic early;
  logic zero_beat;
  logic counted;
  logic eol_error;
  logic gap_error;

  assign start = head_valid && head_sof && (phase == PHASE_GAP || (phase == PHASE_IDLE && armed));
  assign early = frame_open && !filling && head_valid && head_sof;
  assign head_read = head_valid && !filling && !early;
  assign zero_beat = filling && (phase == PHASE_MASKED || room_one);
  assign counted = zero_beat || (frame_open && head_read);
  assign eol_error = (start || (frame_open && head_read)) && (head_eol != row_end);
  assign gap_error = phase == PHASE_GAP && head_read && !head_sof && !gap_reported;

  assign read_enable = counted && phase == PHASE_ACTIVE;
  assign read_address = beat_count;

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      armed <= 1'b0;
      filling <= 1'b0;
      gap_reported <= 1'b0;
      beat_count <= '0;
      mask_row <= '0;
      active_row <= '0;
      continuous_row <= '0;
      frame <= '0;
    end else if (layer_start) begin
      phase <= PHASE_IDLE;
      armed <= 1'b1;
      filling <= 1'b0;
      beat_count <= '0;
      continuous_row <= '0;
      frame <= '0;
    end else begin
      if (early) begin
        filling <= 1'b1;
      end

      if (gap_error) begin
        gap_reported <= 1'b1;
      end

      if (start) begin
        phase <= PHASE_MASKED;
        armed <= 1'b0;
        gap_reported <= 1'b0;
        beat_count <= 8'd1;
        mask_row <= '0;
      end else if (counted) begin
        beat_count <= beat_count + 8'd1;
        if (row_end && phase == PHASE_MASKED) begin
          if (last_row) begin
            phase <= PHASE_ACTIVE;
            active_row <= '0;
          end else begin
            mask_row <= mask_row + 3'd1;
          end
        end
        if (row_end && phase == PHASE_ACTIVE) begin
          continuous_row <= continuous_row + 1'b1;
          active_row <= active_row + 10'd1;
          if (last_row) begin
            filling <= 1'b0;
            frame <= frame + 1'b1;
            if (frame == frames - 10'd1) begin
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_GAP;
            end
          end
        end
      end
    end
  end

  // FRAMED BEAT
  // A beat counted in the layer_start cycle belongs to the abandoned frame and is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_masked <= 1'b0;
      beat_active <= 1'b0;
      frame_first <= 1'b0;
      beat_last <= 1'b0;
      evt_framing <= 1'b0;
    end else begin
      beat_masked <= start || (counted && phase == PHASE_MASKED);
      beat_active <= counted && phase == PHASE_ACTIVE && !layer_start;
      frame_first <= start;
      beat_last <= counted && phase == PHASE_ACTIVE && phase_ending;
      evt_framing <= eol_error || early || gap_error;
    end
  end

  always_ff @(posedge clk) begin
    beat_pixels <= filling ? '0 : head_pixels;
    beat_row <= continuous_row;
    beat_index <= beat_count;
  end

  // ASSERTIONS
  // Concurrent assertions with disable iff, "SystemVerilog Assertion (SVA) 全面详解", 5.2.
  start_at_first_beat: assert property (@(posedge clk) disable iff (!rst_n) !start || beat_count == '0);
  fill_inside_frame: assert property (@(posedge clk) disable iff (!rst_n) !filling || frame_open);

endmodule
