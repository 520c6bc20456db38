// Layer integrator top level: front end, four lanes, tile mover, register file and layer control.
module integrator
  import oti_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,

  // INGRESS
  input  logic         ing_valid,
  input  logic [63:0]  ing_data,
  input  logic         ing_sof,
  input  logic         ing_eol,
  output logic         ing_ready,

  // AXI4 MASTER
  output logic [1:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_rid,             // every read uses ID 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast,           // bursts have a fixed length of two beats
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         irq,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,             // bits 10 and 11 start the top's own chains in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       core_crossing_rst_n;
  logic       apb_local_rst_n;
  logic       apb_crossing_rst_n;
  logic       core_running_apb;
  logic [4:0] partition_rst_n;

  top_reset u_reset (
    .clk                 (clk),
    .apb_clk             (apb_clk),
    .rst_n               (rst_n),
    .apb_rst_n           (apb_rst_n),
    .core_rst_n          (core_rst_n),
    .core_crossing_rst_n (core_crossing_rst_n),
    .apb_local_rst_n     (apb_local_rst_n),
    .apb_crossing_rst_n  (apb_crossing_rst_n),
    .core_running_apb    (core_running_apb),
    .partition_rst_n     (partition_rst_n)
  );

  // REGISTER FILE
  logic             request;
  logic             waiting;
  logic             acknowledge_error;
  logic [8:0]       apb_status;
  logic             status_valid;
  logic [8:0]       core_status;
  logic [10:0]      rows;
  logic [3:0]       mask_rows;
  logic [9:0]       frames;
  logic [25:0]      acc_base;
  logic [3:0][6:0]  lane_base;
  logic [8:0][31:0] homography;
  logic [7:0]       offset_index;
  logic [31:0]      offset_low;
  logic             command_start;
  logic             command_clear;
  logic             command_enable;
  logic             command_offset;
  logic [31:0]      command_data;
  logic             command_strobe;

  top_regfile u_regfile (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_local_rst_n),
    .scan_en           (scan_en),
    .core_running      (core_running_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .waiting           (waiting),
    .acknowledge_error (acknowledge_error),
    .core_status       (apb_status),
    .status_valid      (status_valid),
    .rows              (rows),
    .mask_rows         (mask_rows),
    .frames            (frames),
    .acc_base          (acc_base),
    .lane_base         (lane_base),
    .homography        (homography),
    .offset_index      (offset_index),
    .offset_low        (offset_low),
    .command_start     (command_start),
    .command_clear     (command_clear),
    .command_enable    (command_enable),
    .command_offset    (command_offset),
    .command_data      (command_data),
    .command_strobe    (command_strobe)
  );

  // CROSSING
  logic command_valid;
  logic reply_valid;
  logic reply_error;

  top_crossing u_crossing (
    .apb_clk             (apb_clk),
    .apb_crossing_rst_n  (apb_crossing_rst_n),
    .request             (request),
    .waiting             (waiting),
    .apb_status          (apb_status),
    .status_valid        (status_valid),
    .clk                 (clk),
    .core_crossing_rst_n (core_crossing_rst_n),
    .core_rst_n          (core_rst_n),
    .command_valid       (command_valid),
    .reply_valid         (reply_valid),
    .reply_error         (reply_error),
    .acknowledge_error   (acknowledge_error),
    .core_status         (core_status)
  );

  // LAYER CONTROL
  logic                 cfg_valid;
  logic [5:0]           cfg_addr;
  logic [31:0]          cfg_data;
  logic                 cfg_start;
  logic [LANES-1:0]     band_done;
  logic                 evt_framing;
  logic [LANES-1:0]     evt_footprint;
  logic [25:0]          layer_acc_base;
  logic                 write_idle;
  logic                 axi_error;

  top_layer_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_start  (command_start),
    .command_clear  (command_clear),
    .command_enable (command_enable),
    .command_offset (command_offset),
    .command_data   (command_data),
    .command_strobe (command_strobe),
    .reply_valid    (reply_valid),
    .reply_error    (reply_error),
    .rows           (rows),
    .mask_rows      (mask_rows),
    .frames         (frames),
    .acc_base       (acc_base),
    .lane_base      (lane_base),
    .homography     (homography),
    .offset_index   (offset_index),
    .offset_low     (offset_low),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_start      (cfg_start),
    .band_done      (band_done),
    .evt_framing    (evt_framing),
    .evt_footprint  (evt_footprint),
    .layer_acc_base (layer_acc_base),
    .write_idle     (write_idle),
    .axi_error      (axi_error),
    .core_status    (core_status),
    .irq            (irq)
  );

  // TILE MOVER
  logic [LANES-1:0]              drain_valid;
  logic [LANES-1:0][63:0]        drain_data;
  logic [LANES-1:0]              drain_ready;
  logic [LANES-1:0]              fill_valid;
  logic [LANES-1:0][63:0]        fill_data;
  logic [LANES-1:0]              fill_ready;
  logic [LANES-1:0][FRAME_W-1:0] band_drain_frame;
  logic [LANES-1:0][PAIR_W-1:0]  band_drain_pair;
  logic [LANES-1:0]              band_fill_open;
  logic [LANES-1:0][FRAME_W-1:0] band_fill_frame;
  logic [LANES-1:0][PAIR_W-1:0]  band_fill_pair;
  logic [LANES-1:0][8:0]         band_fill_credit;
  logic                          aw_valid;
  logic                          aw_ready;
  logic [1:0]                    aw_id;
  logic [25:0]                   aw_address;
  logic                          w_valid;
  logic                          w_ready;
  logic [255:0]                  w_data;
  logic                          w_last;
  logic                          b_valid;
  logic [1:0]                    b_id;
  logic [1:0]                    b_resp;
  logic                          ar_valid;
  logic                          ar_ready;
  logic [25:0]                   ar_address;
  logic                          r_valid;
  logic                          r_ready;
  logic [255:0]                  r_data;
  logic [1:0]                    r_resp;

  top_tile_mover u_mover (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .layer_start      (cfg_start),
    .acc_base         (layer_acc_base),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .band_drain_frame (band_drain_frame),
    .band_drain_pair  (band_drain_pair),
    .drain_ready      (drain_ready),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .band_fill_open   (band_fill_open),
    .band_fill_frame  (band_fill_frame),
    .band_fill_pair   (band_fill_pair),
    .band_fill_credit (band_fill_credit),
    .aw_valid         (aw_valid),
    .aw_ready         (aw_ready),
    .aw_id            (aw_id),
    .aw_address       (aw_address),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_data           (w_data),
    .w_last           (w_last),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_address       (ar_address),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .write_idle       (write_idle),
    .axi_error        (axi_error)
  );

  // AXI SLICES
  top_axi_slice #(.WIDTH(28)) u_aw_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   ({aw_id, aw_address}),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  ({axi_awid, axi_awaddr[31:6]})
  );

  top_axi_slice #(.WIDTH(257)) u_w_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_last, w_data}),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wlast, axi_wdata})
  );

  top_axi_slice #(.WIDTH(4)) u_b_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_bvalid),
    .in_ready  (axi_bready),
    .in_data   ({axi_bid, axi_bresp}),
    .out_valid (b_valid),
    .out_ready (1'b1),
    .out_data  ({b_id, b_resp})
  );

  top_axi_slice #(.WIDTH(26)) u_ar_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   (ar_address),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (axi_araddr[31:6])
  );

  // The read data's pin registers load on a local enable. The slice behind them takes its
  // enable from the lanes' fill ports across the die, and so is clocked late.
  logic         r_pin_valid;
  logic         r_pin_ready;
  logic [257:0] r_pin_data;

  top_axi_input_stage #(.WIDTH(258)) u_r_input (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rresp, axi_rdata}),
    .out_valid (r_pin_valid),
    .out_ready (r_pin_ready),
    .out_data  (r_pin_data)
  );

  top_axi_slice #(.WIDTH(258)) u_r_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (r_pin_valid),
    .in_ready  (r_pin_ready),
    .in_data   (r_pin_data),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  ({r_resp, r_data})
  );

  // Fixed burst shape: two beats of 32 bytes, incrementing, normal non-cacheable bufferable.
  assign axi_awaddr[5:0] = 6'd0;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awqos = 4'd0;
  assign axi_wstrb = '1;
  assign axi_araddr[5:0] = 6'd0;
  assign axi_arid = 2'd0;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'd0;

  // FRONT END
  logic                  pix_valid;
  logic [63:0]           pix_data;
  logic [ROW_W-1:0]      pix_row;
  logic [BEAT_W-1:0]     pix_beat;
  logic                  pix_last;
  logic                  anc_valid;
  logic [6:0]            anc_index;
  logic [COORD_W-1:0]    anc_u;
  logic [COORD_W-1:0]    anc_v;
  logic                  anc_end;
  logic [LANES-1:0][ROW_W-1:0] anc_lo;
  logic [LANES-1:0][ROW_W-1:0] anc_hi;
  logic [LANES-1:0][POS_W-1:0] lb_limit;
  logic [LANES-1:0]      lb_anc_ready;
  logic [LANES-1:0][1:0] lane_scan_out;

  frontend u_frontend (
    .clk          (clk),
    .rst_n        (partition_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .ing_valid    (ing_valid),
    .ing_sof      (ing_sof),
    .ing_eol      (ing_eol),
    .ing_data     (ing_data),
    .ing_ready    (ing_ready),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_start    (cfg_start),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_row      (pix_row),
    .pix_beat     (pix_beat),
    .pix_last     (pix_last),
    .anc_valid    (anc_valid),
    .anc_index    (anc_index),
    .anc_u        (anc_u),
    .anc_v        (anc_v),
    .anc_end      (anc_end),
    .anc_lo       (anc_lo),
    .anc_hi       (anc_hi),
    .lb_limit     (lb_limit),
    .lb_anc_ready (lb_anc_ready),
    .evt_framing  (evt_framing)
  );

  // LANES
  lane u_lane_0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (lane_scan_out[0]),
    .lane_id          (2'd0),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_start        (cfg_start),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_beat         (pix_beat),
    .pix_last         (pix_last),
    .anc_valid        (anc_valid),
    .anc_index        (anc_index),
    .anc_u            (anc_u),
    .anc_v            (anc_v),
    .anc_end          (anc_end),
    .anc_lo           (anc_lo[0]),
    .anc_hi           (anc_hi[0]),
    .lb_limit         (lb_limit[0]),
    .lb_anc_ready     (lb_anc_ready[0]),
    .drain_valid      (drain_valid[0]),
    .drain_data       (drain_data[0]),
    .drain_ready      (drain_ready[0]),
    .fill_valid       (fill_valid[0]),
    .fill_data        (fill_data[0]),
    .fill_ready       (fill_ready[0]),
    .band_drain_frame (band_drain_frame[0]),
    .band_drain_pair  (band_drain_pair[0]),
    .band_fill_open   (band_fill_open[0]),
    .band_fill_frame  (band_fill_frame[0]),
    .band_fill_pair   (band_fill_pair[0]),
    .band_fill_credit (band_fill_credit[0]),
    .band_done        (band_done[0]),
    .evt_footprint    (evt_footprint[0])
  );

  lane u_lane_1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (lane_scan_out[1]),
    .lane_id          (2'd1),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_start        (cfg_start),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_beat         (pix_beat),
    .pix_last         (pix_last),
    .anc_valid        (anc_valid),
    .anc_index        (anc_index),
    .anc_u            (anc_u),
    .anc_v            (anc_v),
    .anc_end          (anc_end),
    .anc_lo           (anc_lo[1]),
    .anc_hi           (anc_hi[1]),
    .lb_limit         (lb_limit[1]),
    .lb_anc_ready     (lb_anc_ready[1]),
    .drain_valid      (drain_valid[1]),
    .drain_data       (drain_data[1]),
    .drain_ready      (drain_ready[1]),
    .fill_valid       (fill_valid[1]),
    .fill_data        (fill_data[1]),
    .fill_ready       (fill_ready[1]),
    .band_drain_frame (band_drain_frame[1]),
    .band_drain_pair  (band_drain_pair[1]),
    .band_fill_open   (band_fill_open[1]),
    .band_fill_frame  (band_fill_frame[1]),
    .band_fill_pair   (band_fill_pair[1]),
    .band_fill_credit (band_fill_credit[1]),
    .band_done        (band_done[1]),
    .evt_footprint    (evt_footprint[1])
  );

  lane u_lane_2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (lane_scan_out[2]),
    .lane_id          (2'd2),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_start        (cfg_start),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_beat         (pix_beat),
    .pix_last         (pix_last),
    .anc_valid        (anc_valid),
    .anc_index        (anc_index),
    .anc_u            (anc_u),
    .anc_v            (anc_v),
    .anc_end          (anc_end),
    .anc_lo           (anc_lo[2]),
    .anc_hi           (anc_hi[2]),
    .lb_limit         (lb_limit[2]),
    .lb_anc_ready     (lb_anc_ready[2]),
    .drain_valid      (drain_valid[2]),
    .drain_data       (drain_data[2]),
    .drain_ready      (drain_ready[2]),
    .fill_valid       (fill_valid[2]),
    .fill_data        (fill_data[2]),
    .fill_ready       (fill_ready[2]),
    .band_drain_frame (band_drain_frame[2]),
    .band_drain_pair  (band_drain_pair[2]),
    .band_fill_open   (band_fill_open[2]),
    .band_fill_frame  (band_fill_frame[2]),
    .band_fill_pair   (band_fill_pair[2]),
    .band_fill_credit (band_fill_credit[2]),
    .band_done        (band_done[2]),
    .evt_footprint    (evt_footprint[2])
  );

  lane u_lane_3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (lane_scan_out[3]),
    .lane_id          (2'd3),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_start        (cfg_start),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_beat         (pix_beat),
    .pix_last         (pix_last),
    .anc_valid        (anc_valid),
    .anc_index        (anc_index),
    .anc_u            (anc_u),
    .anc_v            (anc_v),
    .anc_end          (anc_end),
    .anc_lo           (anc_lo[3]),
    .anc_hi           (anc_hi[3]),
    .lb_limit         (lb_limit[3]),
    .lb_anc_ready     (lb_anc_ready[3]),
    .drain_valid      (drain_valid[3]),
    .drain_data       (drain_data[3]),
    .drain_ready      (drain_ready[3]),
    .fill_valid       (fill_valid[3]),
    .fill_data        (fill_data[3]),
    .fill_ready       (fill_ready[3]),
    .band_drain_frame (band_drain_frame[3]),
    .band_drain_pair  (band_drain_pair[3]),
    .band_fill_open   (band_fill_open[3]),
    .band_fill_frame  (band_fill_frame[3]),
    .band_fill_pair   (band_fill_pair[3]),
    .band_fill_credit (band_fill_credit[3]),
    .band_done        (band_done[3]),
    .evt_footprint    (evt_footprint[3])
  );

  // The partitions' chains pass straight through, and the top's own chains are stitched in the layout.
  assign scan_out[9:2] = lane_scan_out;
  assign scan_out[11:10] = 2'b00;

  // AXI OUTPUT STABILITY
  // An output may change only after its handshake ("SystemVerilog Assertion (SVA) 全面详解",
  // sections 5.2, 6 and 7.2). The checks are off in core reset, which may withdraw a valid.
  aw_stable: assert property (@(posedge clk) disable iff (!core_rst_n)
    !$past(axi_awvalid && !axi_awready) || (axi_awvalid && $stable({axi_awid, axi_awaddr, axi_awlen,
    axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos})));

  w_stable: assert property (@(posedge clk) disable iff (!core_rst_n)
    !$past(axi_wvalid && !axi_wready) || (axi_wvalid && $stable({axi_wdata, axi_wstrb, axi_wlast})));

  ar_stable: assert property (@(posedge clk) disable iff (!core_rst_n)
    !$past(axi_arvalid && !axi_arready) || (axi_arvalid && $stable({axi_arid, axi_araddr, axi_arlen,
    axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_arqos})));

endmodule
