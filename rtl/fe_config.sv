// Front-end copy of the layer configuration and the offset-table write port.
module fe_config
  import oti_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bus_rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic [5:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  input  logic             cfg_start,
  output logic             layer_start,
  output logic [10:0]      rows,
  output logic [1:0]       mask_rows_log,      // log2 of MASK_ROWS
  output logic [9:0]       frames,
  output logic [8:0][31:0] homography,         // H00 H01 H02 H10 H11 H12 H20 H21 H22
  output logic             offset_write,
  output logic [7:0]       offset_index,
  output logic [63:0]      offset_word
);

  // INPUT REGISTERS
  logic        write_valid;
  logic [5:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      write_valid <= 1'b0;
      layer_start <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
      layer_start <= cfg_start;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cfg_addr;
    write_data <= cfg_data;
  end

  // FRAME SHAPE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= ROWS_RESET;
      mask_rows_log <= 2'd0;
      frames <= FRAMES_RESET;
    end else if (write_valid) begin
      if (write_address == CFG_ROWS) begin
        rows <= write_data[10:0];
      end
      if (write_address == CFG_MASK_ROWS) begin
        mask_rows_log <= write_data[3] ? 2'd3 : write_data[2] ? 2'd2 : write_data[1] ? 2'd1 : 2'd0;
      end
      if (write_address == CFG_FRAMES) begin
        frames <= write_data[9:0];
      end
    end
  end

  // HOMOGRAPHY COEFFICIENTS
  for (genvar k = 0; k < 9; k++) begin : g_coefficient
    localparam logic [31:0] RESET_VALUE = (k == 0 || k == 4) ? H_UNIT_XY : (k == 8) ? H_UNIT_W : 32'd0;

    logic        load;
    logic        coefficient_clk;
    logic [31:0] coefficient;

    assign load = (write_valid && write_address == CFG_H00 + 6'(k)) || !rst_n;

    oti_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      if (!rst_n) begin
        coefficient <= RESET_VALUE;
      end else begin
        coefficient <= write_data;
      end
    end

    assign homography[k] = coefficient;
  end

  // OFFSET TABLE PORT
  logic        low_load;
  logic        low_clk;
  logic [31:0] offset_low;

  assign low_load = (write_valid && write_address == CFG_OFFSET_LO) || !rst_n;

  oti_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      offset_low <= 32'd0;
    end else begin
      offset_low <= write_data;
    end
  end

  assign offset_write = write_valid && write_address == CFG_OFFSET_HI;
  assign offset_word = {write_data, offset_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_index <= 8'd0;
    end else if (offset_write) begin
      offset_index <= offset_index + 8'd1;
    end else if (write_valid && write_address == CFG_OFFSET_INDEX) begin
      offset_index <= write_data[7:0];
    end
  end

endmodule
