// APB4 register file holding the next layer's configuration, the offset-table port and the command registers.
module top_regfile
  import oti_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             scan_en,
  input  logic             core_running,        // core out of reset, seen in apb_clk

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // CROSSING
  output logic             request,
  input  logic             waiting,
  input  logic             acknowledge_error,
  input  logic [8:0]       core_status,         // {enables 4, 3, 2, 0, STATUS[4:0]}
  input  logic             status_valid,

  // HELD FOR THE CORE
  output logic [10:0]      rows,
  output logic [3:0]       mask_rows,
  output logic [9:0]       frames,
  output logic [25:0]      acc_base,            // byte address bits [31:6]
  output logic [3:0][6:0]  lane_base,           // column bits [9:3]
  output logic [8:0][31:0] homography,          // H00, H01, H02, H10, H11, H12, H20, H21, H22
  output logic [7:0]       offset_index,
  output logic [31:0]      offset_low,
  output logic             command_start,
  output logic             command_clear,
  output logic             command_enable,
  output logic             command_offset,
  output logic [31:0]      command_data,        // write data with unstrobed bytes cleared
  output logic             command_strobe       // byte 0 strobe, for IRQ_ENABLE
);

  logic [9:0]  word;
  logic        low_page;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_enable;
  logic        select_rows;
  logic        select_mask_rows;
  logic        select_frames;
  logic        select_acc_base;
  logic        select_lane_base;
  logic        select_homography;
  logic        select_offset_index;
  logic        select_offset_low;
  logic        select_offset_high;
  logic        mapped;
  logic        needs_core;
  logic        setup;
  logic        local_write;
  logic        access_wait;
  logic [31:0] strobe_mask;
  logic [31:0] read_value;
  logic [3:0]  homography_index;
  logic        read_clk;
  logic        command_clk;
  logic [3:0]  byte_write;
  logic [15:0] rows_reset;
  logic [3:0]  mask_rows_reset;
  logic [15:0] frames_reset;
  logic [3:0][15:0] lane_base_reset;
  logic [8:0][31:0] homography_reset;
  // Bytes are stored whole, and synthesis drops the flops of bits that no field uses.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] rows_word;
  logic [15:0] frames_word;
  logic [31:0] acc_base_word;
  logic [3:0][15:0] lane_base_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // DECODE
  assign word = apb_paddr[11:2];
  assign low_page = word[9:6] == 4'd0 && apb_paddr[1:0] == 2'd0;
  assign select_id = low_page && word[5:0] == 6'h00;
  assign select_ctrl = low_page && word[5:0] == 6'h01;
  assign select_status = low_page && word[5:0] == 6'h02;
  assign select_enable = low_page && word[5:0] == 6'h03;
  assign select_rows = low_page && word[5:0] == CFG_ROWS;
  assign select_mask_rows = low_page && word[5:0] == CFG_MASK_ROWS;
  assign select_frames = low_page && word[5:0] == CFG_FRAMES;
  assign select_acc_base = low_page && word[5:0] == CFG_ACC_BASE;
  assign select_lane_base = low_page && word[5:2] == CFG_LANE_BASE0[5:2];
  assign select_homography = low_page && word[5:0] >= CFG_H00 && word[5:0] <= CFG_H22;
  assign select_offset_index = low_page && word[5:0] == CFG_OFFSET_INDEX;
  assign select_offset_low = low_page && word[5:0] == CFG_OFFSET_LO;
  assign select_offset_high = low_page && word[5:0] == CFG_OFFSET_HI;
  assign homography_index = 4'(word[5:0] - CFG_H00);

  assign mapped = select_id || select_ctrl || select_status || select_enable || select_rows
               || select_mask_rows || select_frames || select_acc_base || select_lane_base
               || select_homography || select_offset_index || select_offset_low || select_offset_high;
  assign needs_core = apb_pwrite && (select_ctrl || select_status || select_enable || select_offset_high);

  // An access starts on any selected cycle that is not already being answered, so a transfer whose
  // setup phase fell inside the reset is served as a new one once the reset ends and the status
  // has been sampled.
  assign setup = apb_psel && status_valid && !access_wait && !(apb_penable && apb_pready);
  assign local_write = setup && apb_pwrite && !needs_core;
  assign request = setup && needs_core && core_running;

  // READ
  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_status) begin
      read_value[4:0] = core_status[4:0];
    end
    if (select_enable) begin
      read_value[4:0] = {core_status[8:6], 1'b0, core_status[5]};
    end
    if (select_rows) begin
      read_value[10:0] = rows;
    end
    if (select_mask_rows) begin
      read_value[3:0] = mask_rows;
    end
    if (select_frames) begin
      read_value[9:0] = frames;
    end
    if (select_acc_base) begin
      read_value[31:6] = acc_base;
    end
    if (select_lane_base) begin
      read_value[9:3] = lane_base[word[1:0]];
    end
    if (select_homography) begin
      read_value = homography[homography_index];
    end
    if (select_offset_index) begin
      read_value[7:0] = offset_index;
    end
    if (select_offset_low) begin
      read_value = offset_low;
    end
  end

  // RESPONSE
  // Local accesses complete with no wait state. A core access ends with an error at once if the
  // core is in reset, else it waits for the acknowledge, which carries the core's outcome also when
  // the core enters reset meanwhile.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      access_wait <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (setup) begin
        if (!needs_core || !core_running) begin
          apb_pready <= 1'b1;
          apb_pslverr <= !mapped || needs_core;
        end else begin
          access_wait <= 1'b1;
        end
      end
      if (access_wait && !waiting) begin
        access_wait <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= acknowledge_error;
      end
    end
  end

  oti_clock_gate u_read_gate (
    .clk       (apb_clk),
    .enable    (!apb_rst_n || (setup && !apb_pwrite)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= apb_rst_n ? read_value : 32'd0;
  end

  // COMMAND
  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  oti_clock_gate u_command_gate (
    .clk       (apb_clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_start <= select_ctrl;
    command_clear <= select_status;
    command_enable <= select_enable;
    command_offset <= select_offset_high;
    command_data <= apb_pwdata & strobe_mask;
    command_strobe <= apb_pstrb[0];
  end

  // CONFIGURATION
  // Every byte has its own clock gate, which also opens in reset to load the reset value.
  assign byte_write = local_write ? apb_pstrb : 4'd0;

  assign rows_reset = {5'd0, ROWS_RESET};
  assign mask_rows_reset = MASK_ROWS_RESET;
  assign frames_reset = {6'd0, FRAMES_RESET};
  assign lane_base_reset[0] = 16'd0;
  assign lane_base_reset[1] = 16'd128;
  assign lane_base_reset[2] = 16'd384;
  assign lane_base_reset[3] = 16'd512;
  assign homography_reset = {H_UNIT_W, 32'd0, 32'd0, 32'd0, H_UNIT_XY, 32'd0, 32'd0, 32'd0, H_UNIT_XY};

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
    logic [7:0] write_byte;

    assign write_byte = apb_pwdata[8*byte_index +: 8];

    // Layer registers
    if (byte_index < 2) begin : g_rows
      logic       rows_clk;
      logic       frames_clk;
      logic [7:0] rows_byte;
      logic [7:0] frames_byte;

      oti_clock_gate u_rows_gate (
        .clk       (apb_clk),
        .enable    (!apb_rst_n || (byte_write[byte_index] && select_rows)),
        .scan_en   (scan_en),
        .gated_clk (rows_clk)
      );

      oti_clock_gate u_frames_gate (
        .clk       (apb_clk),
        .enable    (!apb_rst_n || (byte_write[byte_index] && select_frames)),
        .scan_en   (scan_en),
        .gated_clk (frames_clk)
      );

      always_ff @(posedge rows_clk) begin
        rows_byte <= apb_rst_n ? write_byte : rows_reset[8*byte_index +: 8];
      end

      always_ff @(posedge frames_clk) begin
        frames_byte <= apb_rst_n ? write_byte : frames_reset[8*byte_index +: 8];
      end

      assign rows_word[8*byte_index +: 8] = rows_byte;
      assign frames_word[8*byte_index +: 8] = frames_byte;
    end

    if (byte_index == 0) begin : g_mask_rows
      logic       mask_rows_clk;
      logic [3:0] mask_rows_value;

      oti_clock_gate u_gate (
        .clk       (apb_clk),
        .enable    (!apb_rst_n || (byte_write[0] && select_mask_rows)),
        .scan_en   (scan_en),
        .gated_clk (mask_rows_clk)
      );

      always_ff @(posedge mask_rows_clk) begin
        mask_rows_value <= apb_rst_n ? write_byte[3:0] : mask_rows_reset[3:0];
      end

      assign mask_rows = mask_rows_value;
    end

    // Frame-memory base
    logic       acc_base_clk;
    logic [7:0] acc_base_byte;

    oti_clock_gate u_acc_base_gate (
      .clk       (apb_clk),
      .enable    (!apb_rst_n || (byte_write[byte_index] && select_acc_base)),
      .scan_en   (scan_en),
      .gated_clk (acc_base_clk)
    );

    always_ff @(posedge acc_base_clk) begin
      acc_base_byte <= apb_rst_n ? write_byte : 8'd0;
    end

    assign acc_base_word[8*byte_index +: 8] = acc_base_byte;

    // Lane window bases
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_base
      if (byte_index < 2) begin : g_used
        logic       lane_base_clk;
        logic [7:0] lane_base_byte;

        oti_clock_gate u_gate (
          .clk       (apb_clk),
          .enable    (!apb_rst_n || (byte_write[byte_index] && select_lane_base && word[1:0] == 2'(lane))),
          .scan_en   (scan_en),
          .gated_clk (lane_base_clk)
        );

        always_ff @(posedge lane_base_clk) begin
          lane_base_byte <= apb_rst_n ? write_byte : lane_base_reset[lane][8*byte_index +: 8];
        end

        assign lane_base_word[lane][8*byte_index +: 8] = lane_base_byte;
      end
    end

    // Homography
    for (genvar index = 0; index < 9; index++) begin : g_homography
      logic       homography_clk;
      logic [7:0] homography_byte;

      oti_clock_gate u_gate (
        .clk       (apb_clk),
        .enable    (!apb_rst_n || (byte_write[byte_index] && select_homography && homography_index == 4'(index))),
        .scan_en   (scan_en),
        .gated_clk (homography_clk)
      );

      always_ff @(posedge homography_clk) begin
        homography_byte <= apb_rst_n ? write_byte : homography_reset[index][8*byte_index +: 8];
      end

      assign homography[index][8*byte_index +: 8] = homography_byte;
    end

    // Offset-table word
    logic       offset_low_clk;
    logic [7:0] offset_low_byte;

    oti_clock_gate u_offset_low_gate (
      .clk       (apb_clk),
      .enable    (!apb_rst_n || (byte_write[byte_index] && select_offset_low)),
      .scan_en   (scan_en),
      .gated_clk (offset_low_clk)
    );

    always_ff @(posedge offset_low_clk) begin
      offset_low_byte <= apb_rst_n ? write_byte : 8'd0;
    end

    assign offset_low[8*byte_index +: 8] = offset_low_byte;
  end

  assign rows = rows_word[10:0];
  assign frames = frames_word[9:0];
  assign acc_base = acc_base_word[31:6];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_base_field
    assign lane_base[lane] = lane_base_word[lane][9:3];
  end

  // OFFSET INDEX
  // OFFSET_INDEX steps once the core has taken an OFFSET_HI write.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      offset_index <= 8'd0;
    end else if (local_write && select_offset_index && apb_pstrb[0]) begin
      offset_index <= apb_pwdata[7:0];
    end else if (access_wait && !waiting && !acknowledge_error && command_offset) begin
      offset_index <= offset_index + 8'd1;
    end
  end

endmodule
