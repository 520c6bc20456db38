// One line-buffer bank with its waiting read and current word.
module lane_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        request,
  input  logic [7:0]  request_addr,
  input  logic        pop,
  output logic        pending,
  output logic [63:0] word
);

  // READ REQUEST
  // A pixel-bus write always takes the cycle, so a read waits at most one cycle behind it.
  logic [7:0] read_addr;
  logic       read_now;
  logic       arrived;

  assign read_now = pending & !write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      arrived <= 1'b0;
    end else begin
      arrived <= read_now;
      if (request) begin
        pending <= 1'b1;
      end else if (read_now) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_addr <= request_addr;
    end
  end

  // SRAM
  logic [63:0] ram_data;

  oti_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (write | read_now),
    .write      (write),
    .address    (write ? write_addr : read_addr),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  // HELD AND CURRENT WORDS
  // A word that arrives before its pixel reaches the pop stage waits in entry, and one that arrives
  // just in time goes straight from the macro to the current word.
  logic        entry_valid;
  logic        entry_load;
  logic [63:0] entry;
  logic        entry_clk;
  logic        word_clk;

  assign entry_load = arrived & (entry_valid | !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (arrived) begin
      entry_valid <= entry_valid | !pop;
    end else if (pop) begin
      entry_valid <= 1'b0;
    end
  end

  oti_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  oti_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= ram_data;
  end

  always_ff @(posedge word_clk) begin
    word <= entry_valid ? entry : ram_data;
  end

  // CHECKS
  // One read waits at a time, a popped word is present, and an arriving word never overwrites one
  // still held. Properties are plain expressions under disable iff, "SystemVerilog Assertion (SVA)
  // 全面详解", section 5.2, so that every simulator of the project reads them.
  single_read: assert property (@(posedge clk) disable iff (!rst_n) !request || !pending || read_now);
  pop_has_word: assert property (@(posedge clk) disable iff (!rst_n) !pop || entry_valid || arrived);
  entry_free: assert property (@(posedge clk) disable iff (!rst_n) !arrived || pop || !entry_valid);

endmodule
