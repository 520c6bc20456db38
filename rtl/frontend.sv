// Front-end partition: ingress, pixel correction and homography anchors for the four lanes.
module frontend
  import oti_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   ing_valid,
  input  logic                   ing_sof,
  input  logic                   ing_eol,
  input  logic [63:0]            ing_data,
  output logic                   ing_ready,

  input  logic                   cfg_valid,
  input  logic [5:0]             cfg_addr,
  input  logic [31:0]            cfg_data,
  input  logic                   cfg_start,

  output logic                   pix_valid,
  output logic [63:0]            pix_data,
  output logic [ROW_W-1:0]       pix_row,
  output logic [BEAT_W-1:0]      pix_beat,
  output logic                   pix_last,

  output logic                   anc_valid,
  output logic [6:0]             anc_index,
  output logic [COORD_W-1:0]     anc_u,
  output logic [COORD_W-1:0]     anc_v,
  output logic                   anc_end,
  output logic [LANES*ROW_W-1:0] anc_lo,
  output logic [LANES*ROW_W-1:0] anc_hi,

  input  logic [LANES*POS_W-1:0] lb_limit,
  input  logic [LANES-1:0]       lb_anc_ready,

  output logic                   evt_framing
);

  // Chains are stitched in the layout.
  assign scan_out = 2'b00;

  // RESET
  // The port reset is registered once, so that it meets the clock gates' early clock pins and
  // reaches every flop with a whole cycle. The configuration bus flops and ing_ready keep the
  // port reset, so that a write in the first cycle after reset is still taken and ingress
  // stops taking beats as soon as a reset starts.
  logic frontend_rst_n;

  always_ff @(posedge clk) begin
    frontend_rst_n <= rst_n;
  end

  // CONFIGURATION
  logic            layer_start;
  logic [10:0]     rows;
  logic [1:0]      mask_rows_log;
  logic [9:0]      frames;
  logic [8:0][31:0] homography;
  logic            offset_write;
  logic [7:0]      offset_index;
  logic [63:0]     offset_word;

  fe_config u_config (
    .clk           (clk),
    .rst_n         (frontend_rst_n),
    .bus_rst_n     (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_start     (cfg_start),
    .layer_start   (layer_start),
    .rows          (rows),
    .mask_rows_log (mask_rows_log),
    .frames        (frames),
    .homography    (homography),
    .offset_write  (offset_write),
    .offset_index  (offset_index),
    .offset_word   (offset_word)
  );

  // INGRESS
  logic [POS_W-1:0] limit;
  logic             head_valid;
  logic             head_sof;
  logic             head_eol;
  logic [47:0]      head_pixels;
  logic             head_read;
  logic [2:0]       ahead_clear;
  logic             frame_open;
  logic             filling;

  fe_ingress u_ingress (
    .clk         (clk),
    .rst_n       (frontend_rst_n),
    .bus_rst_n   (rst_n),
    .ing_valid   (ing_valid),
    .ing_sof     (ing_sof),
    .ing_eol     (ing_eol),
    .ing_data    (ing_data),
    .ing_ready   (ing_ready),
    .lb_limit    (lb_limit),
    .limit       (limit),
    .head_valid  (head_valid),
    .head_sof    (head_sof),
    .head_eol    (head_eol),
    .head_pixels (head_pixels),
    .head_read   (head_read),
    .ahead_clear (ahead_clear),
    .frame_open  (frame_open),
    .filling     (filling)
  );

  // FRAMING
  logic              read_enable;
  logic [BEAT_W-1:0] read_address;
  logic              beat_masked;
  logic              beat_active;
  logic              frame_first;
  logic              beat_last;
  logic [47:0]       beat_pixels;
  logic [ROW_W-1:0]  beat_row;
  logic [BEAT_W-1:0] beat_index;

  fe_framing u_framing (
    .clk           (clk),
    .rst_n         (frontend_rst_n),
    .layer_start   (layer_start),
    .rows          (rows),
    .mask_rows_log (mask_rows_log),
    .frames        (frames),
    .limit         (limit),
    .head_valid    (head_valid),
    .head_sof      (head_sof),
    .head_eol      (head_eol),
    .head_pixels   (head_pixels),
    .head_read     (head_read),
    .ahead_clear   (ahead_clear),
    .frame_open    (frame_open),
    .filling       (filling),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .beat_masked   (beat_masked),
    .beat_active   (beat_active),
    .frame_first   (frame_first),
    .beat_last     (beat_last),
    .beat_pixels   (beat_pixels),
    .beat_row      (beat_row),
    .beat_index    (beat_index),
    .evt_framing   (evt_framing)
  );

  // BLACK LEVEL AND OFFSETS
  logic [15:0] black;
  logic [63:0] offset;

  fe_black_level u_black_level (
    .clk           (clk),
    .mask_rows_log (mask_rows_log),
    .beat_masked   (beat_masked),
    .frame_first   (frame_first),
    .beat_pixels   (beat_pixels),
    .black         (black)
  );

  fe_offset u_offset (
    .clk           (clk),
    .rst_n         (frontend_rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (offset_write),
    .write_address (offset_index),
    .write_data    (offset_word),
    .offset        (offset)
  );

  // CORRECTION AND PIXEL BUS
  // Beats of the abandoned frame that are in these stages as a layer starts are dropped. The lanes
  // clear their write fronts on the same edge and would otherwise take such a beat as the new front.
  logic              beat_kept;
  logic              corrected_valid;
  logic              corrected_kept;
  logic              corrected_last;
  logic [63:0]       corrected_pixels;
  logic [ROW_W-1:0]  corrected_row;
  logic [BEAT_W-1:0] corrected_index;

  assign beat_kept = beat_active && !layer_start;
  assign corrected_kept = corrected_valid && !layer_start;

  fe_correct u_correct (
    .clk              (clk),
    .rst_n            (frontend_rst_n),
    .beat_active      (beat_kept),
    .beat_last        (beat_last),
    .beat_pixels      (beat_pixels),
    .beat_row         (beat_row),
    .beat_index       (beat_index),
    .black            (black),
    .offset           (offset),
    .corrected_valid  (corrected_valid),
    .corrected_last   (corrected_last),
    .corrected_pixels (corrected_pixels),
    .corrected_row    (corrected_row),
    .corrected_index  (corrected_index)
  );

  fe_pixel_bus u_pixel_bus (
    .clk              (clk),
    .rst_n            (frontend_rst_n),
    .corrected_valid  (corrected_kept),
    .corrected_last   (corrected_last),
    .corrected_pixels (corrected_pixels),
    .corrected_row    (corrected_row),
    .corrected_index  (corrected_index),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_beat         (pix_beat),
    .pix_last         (pix_last)
  );

  // HOMOGRAPHY
  logic             w_valid;
  logic [45:0]      w_value;
  logic             coordinate_valid;
  logic [6:0]       coordinate_index;
  logic [43:0]      nu_value;
  logic [43:0]      nv_value;
  logic [ROW_W-1:0] frame_base;
  logic [22:0]      reciprocal;
  logic             exponent;

  fe_homography u_homography (
    .clk              (clk),
    .rst_n            (frontend_rst_n),
    .scan_en          (scan_en),
    .layer_start      (layer_start),
    .rows             (rows),
    .frames           (frames),
    .homography       (homography),
    .lb_anc_ready     (lb_anc_ready),
    .anchor_end       (anc_end),
    .w_valid          (w_valid),
    .w_value          (w_value),
    .coordinate_valid (coordinate_valid),
    .coordinate_index (coordinate_index),
    .nu_value         (nu_value),
    .nv_value         (nv_value),
    .frame_base       (frame_base)
  );

  fe_reciprocal u_reciprocal (
    .clk        (clk),
    .rst_n      (frontend_rst_n),
    .w_valid    (w_valid),
    .w_value    (w_value),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  fe_anchor_out u_anchor_out (
    .clk              (clk),
    .rst_n            (frontend_rst_n),
    .scan_en          (scan_en),
    .rows             (rows),
    .frame_base       (frame_base),
    .coordinate_valid (coordinate_valid),
    .coordinate_index (coordinate_index),
    .nu_value         (nu_value),
    .nv_value         (nv_value),
    .reciprocal       (reciprocal),
    .exponent         (exponent),
    .anc_valid        (anc_valid),
    .anc_index        (anc_index),
    .anc_u            (anc_u),
    .anc_v            (anc_v),
    .anc_end          (anc_end),
    .anc_lo           (anc_lo),
    .anc_hi           (anc_hi)
  );

  // ASSERTIONS
  // A beat goes out only below the lowest lane limit, which never falls during a layer.
  // Concurrent assertion with disable iff, "SystemVerilog Assertion (SVA) 全面详解", 5.2.
  pixel_below_limit: assert property (@(posedge clk) disable iff (!frontend_rst_n)
    !pix_valid || {pix_row, pix_beat} < limit);

endmodule
