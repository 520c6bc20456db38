// Two-entry ingress skid buffer whose registered ready looks ahead at the lanes' write limits.
module fe_ingress
  import oti_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bus_rst_n,
  input  logic                    ing_valid,
  input  logic                    ing_sof,
  input  logic                    ing_eol,
  input  logic [63:0]             ing_data,
  output logic                    ing_ready,
  input  logic [LANES*POS_W-1:0]  lb_limit,
  output logic [POS_W-1:0]        limit,            // lowest lane limit, two cycles old
  output logic                    head_valid,
  output logic                    head_sof,
  output logic                    head_eol,
  output logic [47:0]             head_pixels,
  input  logic                    head_read,
  input  logic [2:0]              ahead_clear,      // beat k after the head is clear of the limit
  input  logic                    frame_open,
  input  logic                    filling
);

  // PIXEL FIELDS
  logic [47:0] pixels_in;

  for (genvar i = 0; i < 4; i++) begin : g_field
    assign pixels_in[12*i +: 12] = ing_data[16*i +: 12];
  end

  // ENTRIES
  logic [1:0]       entry_valid;
  logic [1:0]       entry_sof;
  logic [1:0]       entry_eol;
  logic [1:0][47:0] entry_pixels;
  logic             write_pointer;
  logic             read_pointer;
  logic             accept;

  assign accept = ing_valid && ing_ready;

  // A slot is loaded straight from the pins while ready is high. The slot at the write
  // pointer is free whenever ready is high, so no beat held for framing is overwritten.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (ing_ready && write_pointer == 1'(k)) begin
        entry_pixels[k] <= pixels_in;
        entry_sof[k] <= ing_sof;
        entry_eol[k] <= ing_eol;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
      end else if (accept && write_pointer == 1'(k)) begin
        entry_valid[k] <= 1'b1;
      end else if (head_read && read_pointer == 1'(k)) begin
        entry_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_read;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_sof = entry_sof[read_pointer];
  assign head_eol = entry_eol[read_pointer];
  assign head_pixels = entry_pixels[read_pointer];

  // LANE LIMITS
  logic [3:0][POS_W-1:0] lane_limit;
  logic [POS_W-1:0]      lower_01;
  logic [POS_W-1:0]      lower_23;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_limit <= '0;
      limit <= '0;
    end else begin
      lane_limit <= lb_limit;
      limit <= (lower_01 < lower_23) ? lower_01 : lower_23;
    end
  end

  assign lower_01 = (lane_limit[0] < lane_limit[1]) ? lane_limit[0] : lane_limit[1];
  assign lower_23 = (lane_limit[2] < lane_limit[3]) ? lane_limit[2] : lane_limit[3];

  // READY LOOK-AHEAD
  logic [1:0] held;
  logic [1:0] ahead;
  logic       room;
  logic       early_start;
  logic       next_clear;
  logic       ready_next;

  assign held = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign ahead = held + {1'b0, ing_ready};
  assign room = (ahead - {1'b0, head_read}) <= 2'd1;
  assign early_start = frame_open && |(entry_valid & entry_sof);
  assign next_clear = ahead[1] ? ahead_clear[2] : ahead_clear[{1'b0, ahead[0]}];
  assign ready_next = room && !filling && !early_start && next_clear;

  // ing_ready keeps the port reset, so that it falls in the first cycle of a reset.
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= ready_next;
    end
  end

  // ASSERTIONS
  // Overflow check as in "SystemVerilog Assertion (SVA) 全面详解", section 7.1
  no_overwrite: assert property (@(posedge clk) disable iff (!rst_n) !accept || !entry_valid[write_pointer]);

endmodule
