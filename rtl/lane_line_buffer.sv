// Eight-row source line buffer, written from the pixel bus.
module lane_line_buffer
  import oti_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bus_rst_n,
  input  logic              scan_en,
  input  logic              layer_start,
  input  logic [7:0]        base_beat,
  input  logic              pix_valid,
  input  logic [63:0]       pix_data,
  input  logic [ROW_W-1:0]  pix_row,
  input  logic [BEAT_W-1:0] pix_beat,
  input  logic [3:0]        request,
  input  logic [31:0]       request_addr,
  input  logic [3:0]        pop,
  output logic [POS_W-1:0]  front,
  output logic              front_valid,
  output logic [3:0]        bank_busy,
  output logic [255:0]      bank_words
);

  // PIXEL BUS REGISTERS
  // Beats on the bus or in this register as the layer starts belong to the abandoned frame. They
  // are dropped, so that neither the banks nor the cleared write front take one.
  logic              beat_valid;
  logic              beat_kept;
  logic [63:0]       beat_data;
  logic [ROW_W-1:0]  beat_row;
  logic [BEAT_W-1:0] beat_index;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pix_valid && !layer_start;
    end
  end

  assign beat_kept = beat_valid && !layer_start;

  always_ff @(posedge clk) begin
    beat_data <= pix_data;
    beat_row <= pix_row;
    beat_index <= pix_beat;
  end

  // WRITE DECODE
  logic [8:0] window_beat;
  logic       in_window;
  logic [3:0] write_select;
  logic [7:0] write_addr;

  assign window_beat = {1'b0, beat_index} - {1'b0, base_beat};
  assign in_window = beat_kept & !window_beat[8] & !window_beat[7];
  assign write_addr = {beat_row[2:1], window_beat[6:1]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_select[b] = in_window & ({beat_row[0], window_beat[0]} == 2'(b));
    end
  end

  // WRITE FRONT
  // Every beat on the bus moves the front, including those outside this lane's window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (layer_start) begin
      front_valid <= 1'b0;
    end else if (beat_valid) begin
      front_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept) begin
      front <= {beat_row, beat_index};
    end
  end

  // BANKS
  logic [3:0] pending;

  lane_bank u_bank_00 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (write_select[0]),
    .write_addr   (write_addr),
    .write_data   (beat_data),
    .request      (request[0]),
    .request_addr (request_addr[7:0]),
    .pop          (pop[0]),
    .pending      (pending[0]),
    .word         (bank_words[63:0])
  );

  lane_bank u_bank_01 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (write_select[1]),
    .write_addr   (write_addr),
    .write_data   (beat_data),
    .request      (request[1]),
    .request_addr (request_addr[15:8]),
    .pop          (pop[1]),
    .pending      (pending[1]),
    .word         (bank_words[127:64])
  );

  lane_bank u_bank_10 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (write_select[2]),
    .write_addr   (write_addr),
    .write_data   (beat_data),
    .request      (request[2]),
    .request_addr (request_addr[23:16]),
    .pop          (pop[2]),
    .pending      (pending[2]),
    .word         (bank_words[191:128])
  );

  lane_bank u_bank_11 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (write_select[3]),
    .write_addr   (write_addr),
    .write_data   (beat_data),
    .request      (request[3]),
    .request_addr (request_addr[31:24]),
    .pop          (pop[3]),
    .pending      (pending[3]),
    .word         (bank_words[255:192])
  );

  // A waiting read that a write may hold back this cycle. The window test is left out to keep the
  // LANE_BASE subtract off the stall path, so a beat outside the window can delay a request by a cycle.
  logic [3:0] beat_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beat_bank[b] = beat_valid & ({beat_row[0], beat_index[0]} == 2'(b));
    end
  end

  assign bank_busy = pending & beat_bank;

  // CHECKS
  // At most one bank is written per beat ($onehot0, "SystemVerilog Assertion (SVA) 全面详解",
  // sections 6 and 7.5).
  write_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(write_select));

  // No new read is handed to a bank whose waiting read is still held back.
  request_free: assert property (@(posedge clk) disable iff (!rst_n) (request & bank_busy) == 4'b0000);

endmodule
