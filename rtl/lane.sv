// Lane partition that resamples the corrected frame onto 256 build columns and accumulates it.
module lane
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,       // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out,
  input  logic [1:0]         lane_id,
  input  logic               cfg_valid,
  input  logic [5:0]         cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_data,      // only the fields of ROWS, FRAMES and LANE_BASE are held here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               cfg_start,
  input  logic               pix_valid,
  input  logic [63:0]        pix_data,
  input  logic [ROW_W-1:0]   pix_row,
  input  logic [BEAT_W-1:0]  pix_beat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               pix_last,      // rows are numbered over the layer, so the front covers it
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               anc_valid,
  input  logic [6:0]         anc_index,
  input  logic [COORD_W-1:0] anc_u,
  input  logic [COORD_W-1:0] anc_v,
  input  logic               anc_end,
  input  logic [ROW_W-1:0]   anc_lo,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_W-1:0]   anc_hi,        // the window check needs lo only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [POS_W-1:0]   lb_limit,
  output logic               lb_anc_ready,
  output logic               drain_valid,
  output logic [63:0]        drain_data,
  input  logic               drain_ready,
  input  logic               fill_valid,
  input  logic [63:0]        fill_data,
  output logic               fill_ready,
  output logic [FRAME_W-1:0] band_drain_frame,
  output logic [PAIR_W-1:0]  band_drain_pair,
  output logic               band_fill_open,
  output logic [FRAME_W-1:0] band_fill_frame,
  output logic [PAIR_W-1:0]  band_fill_pair,
  output logic [8:0]         band_fill_credit,
  output logic               band_done,
  output logic               evt_footprint
);

  localparam int S = SUBPIXEL_BITS;

  assign scan_out = 2'b00;

  // RESET
  // The port reset has the same 650 ps budget as the other inputs and reaches every flop, so it is
  // registered once before use. The bus input registers keep the port reset, so that a transfer
  // in the first cycle after reset is still taken.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // CONFIGURATION
  logic [1:0]         lane_number;
  logic               layer_start;
  logic [10:0]        rows;
  logic [10:0]        rows_last;
  logic [FRAME_W-1:0] frames;
  logic [9:0]         lane_base;
  logic [7:0]         base_beat;

  lane_config u_config (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .bus_rst_n   (rst_n),
    .lane_id     (lane_id),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data[10:0]),
    .cfg_start   (cfg_start),
    .lane_number (lane_number),
    .layer_start (layer_start),
    .rows        (rows),
    .rows_last   (rows_last),
    .frames      (frames),
    .lane_base   (lane_base),
    .base_beat   (base_beat)
  );

  // ANCHORS
  logic               row_start;
  logic               segment_step;
  logic               next_full;
  logic [ROW_W-1:0]   next_lo;
  logic [COORD_W-1:0] first_u;
  logic [COORD_W-1:0] first_v;
  logic [COORD_W-1:0] second_u;
  logic [COORD_W-1:0] second_v;
  logic [COORD_W-1:0] segment_u;
  logic [COORD_W-1:0] segment_v;
  logic [COORD_W-1:0] segment_end_u;
  logic [COORD_W-1:0] segment_end_v;

  lane_anchors u_anchors (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .bus_rst_n     (rst_n),
    .scan_en       (scan_en),
    .lane_number   (lane_number),
    .layer_start   (layer_start),
    .anc_valid     (anc_valid),
    .anc_index     (anc_index),
    .anc_u         (anc_u),
    .anc_v         (anc_v),
    .anc_end       (anc_end),
    .anc_lo        (anc_lo),
    .row_start     (row_start),
    .segment_step  (segment_step),
    .next_full     (next_full),
    .next_lo       (next_lo),
    .first_u       (first_u),
    .first_v       (first_v),
    .second_u      (second_u),
    .second_v      (second_v),
    .segment_u     (segment_u),
    .segment_v     (segment_v),
    .segment_end_u (segment_end_u),
    .segment_end_v (segment_end_v),
    .lb_anc_ready  (lb_anc_ready)
  );

  // INTERPOLATION
  logic               tile_ready;
  logic               advance;
  logic               pair_start;
  logic [ROW_W-1:0]   row_lo;
  logic               row_toggle;
  logic               row_final;
  logic               pixel_valid;
  logic [3:0]         pixel_need;
  logic [31:0]        pixel_addr;
  logic [POS_W-1:0]   pixel_front;
  logic               pixel_acc;
  logic               pixel_row_parity;
  logic               pixel_word_parity;
  logic [1:0]         pixel_offset;
  logic [S-1:0]       pixel_fu;
  logic [S-1:0]       pixel_fv;
  logic [7:0]         pixel_index;
  logic [2:0]         pixel_row_bits;
  logic               pixel_first;
  logic               pixel_last;
  logic               pixel_final;
  logic [8:0]         pixel_passed;

  lane_interp u_interp (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .layer_start       (layer_start),
    .rows              (rows),
    .rows_last         (rows_last),
    .frames            (frames),
    .lane_base         (lane_base),
    .next_full         (next_full),
    .next_lo           (next_lo),
    .first_u           (first_u),
    .first_v           (first_v),
    .second_u          (second_u),
    .second_v          (second_v),
    .segment_u         (segment_u),
    .segment_v         (segment_v),
    .segment_end_u     (segment_end_u),
    .segment_end_v     (segment_end_v),
    .tile_ready        (tile_ready),
    .advance           (advance),
    .row_start         (row_start),
    .segment_step      (segment_step),
    .pair_start        (pair_start),
    .row_lo            (row_lo),
    .row_toggle        (row_toggle),
    .row_final         (row_final),
    .pixel_valid       (pixel_valid),
    .pixel_need        (pixel_need),
    .pixel_addr        (pixel_addr),
    .pixel_front       (pixel_front),
    .pixel_acc         (pixel_acc),
    .pixel_row_parity  (pixel_row_parity),
    .pixel_word_parity (pixel_word_parity),
    .pixel_offset      (pixel_offset),
    .pixel_fu          (pixel_fu),
    .pixel_fv          (pixel_fv),
    .pixel_index       (pixel_index),
    .pixel_row_bits    (pixel_row_bits),
    .pixel_first       (pixel_first),
    .pixel_last        (pixel_last),
    .pixel_final       (pixel_final),
    .pixel_passed      (pixel_passed),
    .evt_footprint     (evt_footprint)
  );

  // LINE BUFFER
  logic [3:0]       request;
  logic [3:0]       pop;
  logic [POS_W-1:0] front;
  logic             front_valid;
  logic [3:0]       bank_busy;
  logic [255:0]     bank_words;

  lane_line_buffer u_line_buffer (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .bus_rst_n    (rst_n),
    .scan_en      (scan_en),
    .layer_start  (layer_start),
    .base_beat    (base_beat),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_row      (pix_row),
    .pix_beat     (pix_beat),
    .request      (request),
    .request_addr (pixel_addr),
    .pop          (pop),
    .front        (front),
    .front_valid  (front_valid),
    .bank_busy    (bank_busy),
    .bank_words   (bank_words)
  );

  // GATHER
  logic         issue;
  logic         window_valid;
  logic [15:0]  p00;
  logic [15:0]  p01;
  logic [15:0]  p10;
  logic [15:0]  p11;
  logic [S-1:0] window_fu;
  logic [S-1:0] window_fv;
  logic         window_acc;
  logic [7:0]   window_index;
  logic [2:0]   window_row_bits;

  lane_gather u_gather (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .layer_start       (layer_start),
    .pixel_valid       (pixel_valid),
    .pixel_need        (pixel_need),
    .pixel_addr        (pixel_addr),
    .pixel_front       (pixel_front),
    .pixel_acc         (pixel_acc),
    .pixel_row_parity  (pixel_row_parity),
    .pixel_word_parity (pixel_word_parity),
    .pixel_offset      (pixel_offset),
    .pixel_fu          (pixel_fu),
    .pixel_fv          (pixel_fv),
    .pixel_index       (pixel_index),
    .pixel_row_bits    (pixel_row_bits),
    .pixel_first       (pixel_first),
    .front             (front),
    .front_valid       (front_valid),
    .bank_busy         (bank_busy),
    .bank_words        (bank_words),
    .advance           (advance),
    .issue             (issue),
    .request           (request),
    .pop               (pop),
    .window_valid      (window_valid),
    .p00               (p00),
    .p01               (p01),
    .p10               (p10),
    .p11               (p11),
    .window_fu         (window_fu),
    .window_fv         (window_fv),
    .window_acc        (window_acc),
    .window_index      (window_index),
    .window_row_bits   (window_row_bits)
  );

  // WRITE LIMIT
  lane_limit u_limit (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .layer_start  (layer_start),
    .base_beat    (base_beat),
    .issue        (issue),
    .issue_first  (pixel_first),
    .issue_last   (pixel_last),
    .issue_final  (pixel_final),
    .issue_passed (pixel_passed),
    .row_lo       (row_lo),
    .row_toggle   (row_toggle),
    .row_final    (row_final),
    .next_full    (next_full),
    .next_lo      (next_lo),
    .lb_limit     (lb_limit)
  );

  // BILINEAR
  logic        sample_valid;
  logic [12:0] sample_value;
  logic        sample_acc;
  logic [7:0]  sample_index;
  logic [2:0]  sample_row_bits;

  lane_bilinear u_bilinear (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .window_valid    (window_valid),
    .p00             (p00),
    .p01             (p01),
    .p10             (p10),
    .p11             (p11),
    .window_fu       (window_fu),
    .window_fv       (window_fv),
    .window_acc      (window_acc),
    .window_index    (window_index),
    .window_row_bits (window_row_bits),
    .sample_valid    (sample_valid),
    .sample_value    (sample_value),
    .sample_acc      (sample_acc),
    .sample_index    (sample_index),
    .sample_row_bits (sample_row_bits)
  );

  // ACCUMULATOR
  logic         acc_read;
  logic [1:0]   acc_read_tile;
  logic [7:0]   acc_read_addr;
  logic         acc_write;
  logic [1:0]   acc_write_tile;
  logic [7:0]   acc_write_addr;
  logic [63:0]  acc_write_data;
  logic         pair_done;
  logic [255:0] tile_words;

  lane_accumulator u_accumulator (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .sample_valid    (sample_valid),
    .sample_value    (sample_value),
    .sample_acc      (sample_acc),
    .sample_index    (sample_index),
    .sample_row_bits (sample_row_bits),
    .tile_words      (tile_words),
    .read_valid      (acc_read),
    .read_tile       (acc_read_tile),
    .read_addr       (acc_read_addr),
    .write_valid     (acc_write),
    .write_tile      (acc_write_tile),
    .write_addr      (acc_write_addr),
    .write_data      (acc_write_data),
    .pair_done       (pair_done)
  );

  // TILES
  logic        drain_read;
  logic [1:0]  drain_tile;
  logic [7:0]  drain_addr;
  logic        fill_write;
  logic [1:0]  fill_tile;
  logic [7:0]  fill_addr;
  logic [63:0] fill_word;

  lane_tiles u_tiles (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .acc_read       (acc_read),
    .acc_read_tile  (acc_read_tile),
    .acc_read_addr  (acc_read_addr),
    .acc_write      (acc_write),
    .acc_write_tile (acc_write_tile),
    .acc_write_addr (acc_write_addr),
    .acc_write_data (acc_write_data),
    .drain_read     (drain_read),
    .drain_tile     (drain_tile),
    .drain_addr     (drain_addr),
    .fill_write     (fill_write),
    .fill_tile      (fill_tile),
    .fill_addr      (fill_addr),
    .fill_data      (fill_word),
    .tile_words     (tile_words)
  );

  // HAND-OVER
  lane_handover u_handover (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .layer_start      (layer_start),
    .frames           (frames),
    .pair_start       (pair_start),
    .pair_done        (pair_done),
    .tile_words       (tile_words),
    .tile_ready       (tile_ready),
    .drain_read       (drain_read),
    .drain_tile       (drain_tile),
    .drain_addr       (drain_addr),
    .fill_write       (fill_write),
    .fill_tile        (fill_tile),
    .fill_addr        (fill_addr),
    .fill_word        (fill_word),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_ready      (drain_ready),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .band_drain_frame (band_drain_frame),
    .band_drain_pair  (band_drain_pair),
    .band_fill_open   (band_fill_open),
    .band_fill_frame  (band_fill_frame),
    .band_fill_pair   (band_fill_pair),
    .band_fill_credit (band_fill_credit),
    .band_done        (band_done)
  );

endmodule
