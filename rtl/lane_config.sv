// Per-layer settings of one lane, taken from the configuration bus.
module lane_config
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bus_rst_n,
  input  logic [1:0]         lane_id,
  input  logic               cfg_valid,
  input  logic [5:0]         cfg_addr,
  input  logic [10:0]        cfg_data,
  input  logic               cfg_start,
  output logic [1:0]         lane_number,
  output logic               layer_start,
  output logic [10:0]        rows,
  output logic [10:0]        rows_last,
  output logic [FRAME_W-1:0] frames,
  output logic [9:0]         lane_base,
  output logic [7:0]         base_beat
);

  // BUS REGISTERS
  logic        write_valid;
  logic [5:0]  write_addr;
  logic [10:0] write_data;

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
    write_addr <= cfg_addr;
    write_data <= cfg_data;
    lane_number <= lane_id;
  end

  // LAYER SETTINGS
  logic [6:0] base_field;   // LANE_BASE[9:3]
  logic [6:0] base_reset;
  logic [5:0] base_addr;

  always_comb begin
    case (lane_number)
      2'd0: base_reset = 7'd0;
      2'd1: base_reset = 7'd16;
      2'd2: base_reset = 7'd48;
      default: base_reset = 7'd64;
    endcase
  end

  assign base_addr = CFG_LANE_BASE0 + {4'b0000, lane_number};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= ROWS_RESET;
      rows_last <= ROWS_RESET - 11'd1;
      frames <= FRAMES_RESET;
      base_field <= base_reset;
    end else if (write_valid) begin
      if (write_addr == CFG_ROWS) begin
        rows <= write_data;
        rows_last <= write_data - 11'd1;
      end
      if (write_addr == CFG_FRAMES) begin
        frames <= write_data[FRAME_W-1:0];
      end
      if (write_addr == base_addr) begin
        base_field <= write_data[9:3];
      end
    end
  end

  assign lane_base = {base_field, 3'b000};
  assign base_beat = {base_field, 1'b0};

endmodule
