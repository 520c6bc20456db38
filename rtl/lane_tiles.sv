// Accumulator tile SRAMs and their access select.
module lane_tiles (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         acc_read,
  input  logic [1:0]   acc_read_tile,
  input  logic [7:0]   acc_read_addr,
  input  logic         acc_write,
  input  logic [1:0]   acc_write_tile,
  input  logic [7:0]   acc_write_addr,
  input  logic [63:0]  acc_write_data,
  input  logic         drain_read,
  input  logic [1:0]   drain_tile,
  input  logic [7:0]   drain_addr,
  input  logic         fill_write,
  input  logic [1:0]   fill_tile,
  input  logic [7:0]   fill_addr,
  input  logic [63:0]  fill_data,
  output logic [255:0] tile_words
);

  // ACCESS SELECT
  logic [3:0]  select_acc_read;
  logic [3:0]  select_acc_write;
  logic [3:0]  select_drain;
  logic [3:0]  select_fill;
  logic [3:0]  enable;
  logic [3:0]  write;
  logic [31:0] address;
  logic [255:0] data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      select_acc_read[s] = acc_read & (acc_read_tile == 2'(s));
      select_acc_write[s] = acc_write & (acc_write_tile == 2'(s));
      select_drain[s] = drain_read & (drain_tile == 2'(s));
      select_fill[s] = fill_write & (fill_tile == 2'(s));
      enable[s] = select_acc_read[s] | select_acc_write[s] | select_drain[s] | select_fill[s];
      write[s] = select_acc_write[s] | select_fill[s];
      if (select_acc_read[s]) begin
        address[8*s +: 8] = acc_read_addr;
      end else if (select_acc_write[s]) begin
        address[8*s +: 8] = acc_write_addr;
      end else if (select_drain[s]) begin
        address[8*s +: 8] = drain_addr;
      end else begin
        address[8*s +: 8] = fill_addr;
      end
      data[64*s +: 64] = select_acc_write[s] ? acc_write_data : fill_data;
    end
  end

  // TILES
  lane_tile u_tile_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[7:0]),
    .write_data (data[63:0]),
    .read_word  (tile_words[63:0])
  );

  lane_tile u_tile_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[15:8]),
    .write_data (data[127:64]),
    .read_word  (tile_words[127:64])
  );

  lane_tile u_tile_2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write[2]),
    .address    (address[23:16]),
    .write_data (data[191:128]),
    .read_word  (tile_words[191:128])
  );

  lane_tile u_tile_3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (write[3]),
    .address    (address[31:24]),
    .write_data (data[255:192]),
    .read_word  (tile_words[255:192])
  );

  // CHECKS
  // One access per tile SRAM per cycle, as $onehot0 of its four sources ("SystemVerilog Assertion
  // (SVA) 全面详解", section 7.5, with disable iff from section 5.2).
  tile_0_single: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({select_acc_read[0], select_acc_write[0], select_drain[0], select_fill[0]}));
  tile_1_single: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({select_acc_read[1], select_acc_write[1], select_drain[1], select_fill[1]}));
  tile_2_single: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({select_acc_read[2], select_acc_write[2], select_drain[2], select_fill[2]}));
  tile_3_single: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({select_acc_read[3], select_acc_write[3], select_drain[3], select_fill[3]}));

endmodule
