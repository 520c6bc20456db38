// Two-entry input FIFO for an AXI channel whose payload registers sit at the pins and load on a local enable.
module top_axi_input_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic             write_slot;
  logic             read_slot;
  logic             in_fire;
  logic             out_fire;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] slot_0_data;
  logic [WIDTH-1:0] slot_1_data;

  assign in_fire = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;
  assign count_next = count + 2'(in_fire) - 2'(out_fire);

  // POINTERS AND READY
  // in_ready is its own flop so that it is low during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
      if (in_fire) begin
        write_slot <= !write_slot;
      end
      if (out_fire) begin
        read_slot <= !read_slot;
      end
    end
  end

  // PAYLOAD
  // The free slot loads the pins in every cycle that in_ready is high, so that its clock gate
  // takes its enable from this stage's flops alone and not from in_valid. A load without a beat
  // is overwritten by the next one, since write_slot only moves on a handshake.
  logic slot_0_clk;
  logic slot_1_clk;

  oti_clock_gate u_slot_0_gate (
    .clk       (clk),
    .enable    (in_ready && !write_slot),
    .scan_en   (scan_en),
    .gated_clk (slot_0_clk)
  );

  oti_clock_gate u_slot_1_gate (
    .clk       (clk),
    .enable    (in_ready && write_slot),
    .scan_en   (scan_en),
    .gated_clk (slot_1_clk)
  );

  always_ff @(posedge slot_0_clk) begin
    slot_0_data <= in_data;
  end

  always_ff @(posedge slot_1_clk) begin
    slot_1_data <= in_data;
  end

  assign out_valid = count != 2'd0;
  assign out_data = read_slot ? slot_1_data : slot_0_data;

  // CHECKS
  free_slot_written: assert property (@(posedge clk) disable iff (!rst_n)
    !in_fire || count != 2'd2);
  head_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(out_valid && !out_ready) || (out_valid && $stable(out_data)));

endmodule
