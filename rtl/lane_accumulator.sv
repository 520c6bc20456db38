// Read-modify-write of the accumulator words.
module lane_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [12:0]  sample_value,
  input  logic         sample_acc,
  input  logic [7:0]   sample_index,
  input  logic [2:0]   sample_row_bits,
  input  logic [255:0] tile_words,
  output logic         read_valid,
  output logic [1:0]   read_tile,
  output logic [7:0]   read_addr,
  output logic         write_valid,
  output logic [1:0]   write_tile,
  output logic [7:0]   write_addr,
  output logic [63:0]  write_data,
  output logic         pair_done
);

  localparam int BUNDLE_W = 2 * 13 + 2 + 8 + 1;   // {acc1, sample1, acc0, sample0, tile, address, pair end}

  // SLOT PARITY
  // Reads go in even slots and writes in odd ones, so that a word read at t is written at t + 3
  // while the next word is read at t + 2.
  logic write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // PAIR ASSEMBLY
  logic [11:0] clipped;
  logic        even_valid;
  logic [12:0] even_sample;   // {acc, sample}
  logic [6:0]  even_word;
  logic        odd_arrives;

  assign clipped = sample_value[12] ? 12'hFFF : sample_value[11:0];
  assign odd_arrives = sample_valid & sample_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
    end else if (sample_valid) begin
      even_valid <= !sample_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && !sample_index[0]) begin
      even_sample <= {sample_acc, clipped};
      even_word <= sample_index[7:1];
    end
  end

  // READY PAIR
  logic              ready_valid;
  logic [BUNDLE_W-1:0] ready_pair;
  logic              read_now;

  assign read_now = ready_valid & !write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else if (odd_arrives) begin
      ready_valid <= 1'b1;
    end else if (read_now) begin
      ready_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_arrives) begin
      ready_pair <= {sample_acc, clipped, even_sample, sample_row_bits[2:1], sample_row_bits[0], sample_index[7:1], sample_row_bits[0] & (sample_index[7:1] == 7'd127)};
    end
  end

  assign read_valid = read_now;
  assign read_tile = ready_pair[10:9];
  assign read_addr = ready_pair[8:1];

  // READ AND MERGE STAGES
  logic              sent_valid;
  logic [BUNDLE_W-1:0] sent_pair;
  logic              merge_valid;
  logic [BUNDLE_W-1:0] merge_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      sent_valid <= read_now;
      merge_valid <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_pair <= ready_pair;
    merge_pair <= sent_pair;
  end

  // MERGE
  logic [1:0]  merge_tile;
  logic [63:0] old_word;
  logic [63:0] new_word;

  assign merge_tile = merge_pair[10:9];
  assign old_word = tile_words[64 * merge_tile +: 64];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic        acc;
      logic [11:0] sample;
      logic [11:0] old_max;
      logic [19:0] old_integral;
      logic [20:0] sum;
      {acc, sample} = merge_pair[BUNDLE_W-1-13*(1-h) -: 13];
      old_max = old_word[32*h+20 +: 12];
      old_integral = old_word[32*h +: 20];
      sum = {1'b0, old_integral} + {9'b0, sample};
      if (acc) begin
        new_word[32*h+20 +: 12] = (sample > old_max) ? sample : old_max;
        new_word[32*h +: 20] = sum[20] ? 20'hFFFFF : sum[19:0];
      end else begin
        new_word[32*h +: 32] = old_word[32*h +: 32];
      end
    end
  end

  // WRITE STAGE
  logic last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      pair_done <= write_valid & last_word;
    end
  end

  always_ff @(posedge clk) begin
    write_tile <= merge_tile;
    write_addr <= merge_pair[8:1];
    write_data <= new_word;
    last_word <= merge_pair[0];
  end

  // CHECKS
  // Each word is written with both of its samples: the odd pixel of word k meets the held even pixel
  // of the same word, a finished pair is read before the next one replaces it, and every write goes
  // to the word that was read three cycles before ($past, "SVA(system verilog assertions)基础",
  // section 6).
  pair_matches: assert property (@(posedge clk) disable iff (!rst_n)
    !odd_arrives || (even_valid && even_word == sample_index[7:1]));
  pair_read: assert property (@(posedge clk) disable iff (!rst_n)
    !odd_arrives || !ready_valid || read_now);
  write_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    !write_valid || ($past(read_now, 3) && $past(ready_pair[10:1], 3) == {write_tile, write_addr}));

endmodule
