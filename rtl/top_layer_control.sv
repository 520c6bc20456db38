// Layer control: configuration copy and broadcast, layer status and the interrupt.
module top_layer_control
  import oti_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // COMMANDS FROM THE APB DOMAIN
  input  logic             command_valid,
  input  logic             command_start,
  input  logic             command_clear,
  input  logic             command_enable,
  input  logic             command_offset,
  input  logic [31:0]      command_data,
  input  logic             command_strobe,
  output logic             reply_valid,
  output logic             reply_error,

  // HELD CONFIGURATION
  input  logic [10:0]      rows,
  input  logic [3:0]       mask_rows,
  input  logic [9:0]       frames,
  input  logic [25:0]      acc_base,
  input  logic [3:0][6:0]  lane_base,
  input  logic [8:0][31:0] homography,
  input  logic [7:0]       offset_index,
  input  logic [31:0]      offset_low,

  // PARTITIONS
  output logic             cfg_valid,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_data,
  output logic             cfg_start,
  input  logic [3:0]       band_done,
  input  logic             evt_framing,
  input  logic [3:0]       evt_footprint,

  // TILE MOVER
  output logic [25:0]      layer_acc_base,
  input  logic             write_idle,
  input  logic             axi_error,

  // STATUS
  output logic [8:0]       core_status,         // {enables 4, 3, 2, 0, STATUS[4:0]}
  output logic             irq
);

  logic             accept_start;
  logic             accept_offset;
  logic             refuse;
  logic             config_clk;
  logic             offset_clk;
  logic [10:0]      layer_rows;
  logic [3:0]       layer_mask_rows;
  logic [9:0]       layer_frames;
  logic [3:0][6:0]  layer_lane_base;
  logic [8:0][31:0] layer_homography;
  logic [7:0]       copy_offset_index;
  logic [31:0]      copy_offset_low;
  logic [31:0]      copy_offset_high;
  logic [19:0]      sequence_step;       // one-hot
  logic             sequence_active;
  logic             sequence_end;
  logic [19:0][5:0] step_addresses;
  logic [19:0][31:0] step_words;
  logic [5:0]       step_address;
  logic [31:0]      step_data;
  logic             busy;
  logic             running;
  logic             band_cleared;
  logic [3:0]       band_done_seen;
  logic             framing_seen;
  logic [3:0]       footprint_seen;
  logic             layer_done;
  logic [3:0]       clear_mask;          // DONE, FRAMING_ERR, AXI_ERR, FOOTPRINT_ERR
  logic             status_done;
  logic             status_framing;
  logic             status_axi;
  logic             status_footprint;
  logic [3:0]       irq_enable;          // DONE, FRAMING_ERR, AXI_ERR, FOOTPRINT_ERR

  // COMMAND DECODE
  assign accept_start = command_valid && command_start && command_data[0] && !busy;
  assign accept_offset = command_valid && command_offset && !busy;
  assign refuse = ((command_start && command_data[0]) || command_offset) && busy;

  // CONFIGURATION COPY
  oti_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (accept_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    layer_rows <= rows;
    layer_mask_rows <= mask_rows;
    layer_frames <= frames;
    layer_acc_base <= acc_base;
    layer_lane_base <= lane_base;
    layer_homography <= homography;
  end

  oti_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (accept_offset),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    copy_offset_index <= offset_index;
    copy_offset_low <= offset_low;
    copy_offset_high <= command_data;
  end

  // CONFIGURATION BUS
  // One-hot steps: 0 to 15 write the layer registers and 16 starts the layer. Steps 17 to 19
  // send one offset-table word.
  assign step_addresses[0] = CFG_ROWS;
  assign step_words[0] = {21'd0, layer_rows};
  assign step_addresses[1] = CFG_MASK_ROWS;
  assign step_words[1] = {28'd0, layer_mask_rows};
  assign step_addresses[2] = CFG_FRAMES;
  assign step_words[2] = {22'd0, layer_frames};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_base
    assign step_addresses[3 + lane] = CFG_LANE_BASE0 + 6'(lane);
    assign step_words[3 + lane] = {22'd0, layer_lane_base[lane], 3'd0};
  end

  for (genvar index = 0; index < 9; index++) begin : g_homography
    assign step_addresses[7 + index] = CFG_H00 + 6'(index);
    assign step_words[7 + index] = layer_homography[index];
  end

  assign step_addresses[16] = 6'd0;
  assign step_words[16] = 32'd0;
  assign step_addresses[17] = CFG_OFFSET_INDEX;
  assign step_words[17] = {24'd0, copy_offset_index};
  assign step_addresses[18] = CFG_OFFSET_LO;
  assign step_words[18] = copy_offset_low;
  assign step_addresses[19] = CFG_OFFSET_HI;
  assign step_words[19] = copy_offset_high;

  always_comb begin
    step_address = 6'd0;
    step_data = 32'd0;
    for (int step = 0; step < 20; step++) begin
      step_address = step_address | (step_addresses[step] & {6{sequence_step[step]}});
      step_data = step_data | (step_words[step] & {32{sequence_step[step]}});
    end
  end

  assign sequence_active = |sequence_step;
  assign sequence_end = sequence_step[16] || sequence_step[19];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_step <= 20'd0;
      cfg_valid <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      if (accept_start) begin
        sequence_step <= 20'd1;
      end else if (accept_offset) begin
        sequence_step <= 20'd1 << 17;
      end else begin
        sequence_step <= {sequence_step[18:17], 1'b0, sequence_step[15:0], 1'b0};
      end
      cfg_valid <= sequence_active && !sequence_step[16];
      cfg_start <= sequence_step[16];
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= step_address;
    cfg_data <= step_data;
  end

  // REPLY
  // A refused or local command replies in the cycle after its status update. START and OFFSET_HI
  // reply once their configuration writes are out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_error <= 1'b0;
    end else begin
      reply_valid <= (command_valid && !accept_start && !accept_offset) || sequence_end;
      reply_error <= command_valid && refuse;
    end
  end

  // LAYER
  // band_done of the previous layer can stay high for a few cycles after cfg_start, so DONE waits
  // until every lane has been seen low once.
  assign layer_done = running && band_cleared && &band_done_seen && write_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      band_cleared <= 1'b0;
      band_done_seen <= 4'd0;
      framing_seen <= 1'b0;
      footprint_seen <= 4'd0;
    end else begin
      band_done_seen <= band_done;
      framing_seen <= evt_framing;
      footprint_seen <= evt_footprint;
      if (accept_start) begin
        busy <= 1'b1;
      end else if (layer_done) begin
        busy <= 1'b0;
      end
      if (cfg_start) begin
        running <= 1'b1;
        band_cleared <= 1'b0;
      end else begin
        if (layer_done) begin
          running <= 1'b0;
        end
        if (running && band_done_seen == 4'd0) begin
          band_cleared <= 1'b1;
        end
      end
    end
  end

  // STATUS AND INTERRUPT
  // An event in the same cycle as its clear leaves the bit set.
  assign clear_mask = command_valid && command_clear ? {command_data[4:2], command_data[0]} : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_framing <= 1'b0;
      status_axi <= 1'b0;
      status_footprint <= 1'b0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      status_done <= (status_done && !clear_mask[0]) || layer_done;
      status_framing <= (status_framing && !clear_mask[1]) || framing_seen;
      status_axi <= (status_axi && !clear_mask[2]) || axi_error;
      status_footprint <= (status_footprint && !clear_mask[3]) || |footprint_seen;
      if (command_valid && command_enable && command_strobe) begin
        irq_enable <= {command_data[4:2], command_data[0]};
      end
      irq <= |({status_footprint, status_axi, status_framing, status_done} & irq_enable);
    end
  end

  assign core_status = {irq_enable, status_footprint, status_axi, status_framing, busy, status_done};

endmodule
