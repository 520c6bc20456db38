// Write buffer of one lane: three 256-bit beats filled one accumulator word at a time.
module top_drain_buffer
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         lane,
  input  logic [25:0]        acc_base,

  // LANE
  input  logic               drain_valid,
  input  logic [63:0]        drain_data,
  input  logic [FRAME_W-1:0] drain_frame,
  input  logic [PAIR_W-1:0]  drain_pair,
  output logic               drain_ready,

  // WRITE ISSUE
  output logic               burst_ready,       // a whole burst is buffered and has no AW yet
  output logic [23:0]        burst_tag,         // {frame, pair, burst in pair}
  output logic [25:0]        burst_address,     // byte address bits [31:6]
  input  logic               burst_issue,
  input  logic               selected,          // this lane sends the W beat of this cycle
  input  logic               beat_pop,
  output logic [255:0]       beat_data,         // oldest beat while selected, else zero
  output logic               empty
);

  logic         push;
  logic         ready_sent;                     // drain_ready of the previous cycle
  logic [2:0]   write_slot;                     // one-hot
  logic [3:0]   write_word;                     // one-hot
  logic [3:0]   write_word_next;
  logic [2:0]   read_slot;                      // one-hot
  logic [1:0]   full_beats;
  logic [1:0]   full_beats_next;
  logic         beat_complete;
  logic         burst_complete;
  logic [7:0]   word_index;                     // word of the row pair
  logic [255:0] beats [3];
  logic         tag_clk;

  assign push = drain_valid && ready_sent;
  assign beat_complete = push && write_word[3];
  assign burst_complete = push && word_index[2:0] == 3'd7;
  assign full_beats_next = full_beats + 2'(beat_complete) - 2'(beat_pop);
  assign write_word_next = push ? {write_word[2:0], write_word[3]} : write_word;

  // STORAGE
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic        word_clk;
      logic [63:0] value;

      oti_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_slot[slot] && write_word[word]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= drain_data;
      end

      assign beats[slot][64*word +: 64] = value;
    end
  end

  // The lane select is folded into the slot select, so the tile mover only ORs the four lanes.
  assign beat_data = (beats[0] & {256{selected && read_slot[0]}})
                   | (beats[1] & {256{selected && read_slot[1]}})
                   | (beats[2] & {256{selected && read_slot[2]}});

  // POINTERS
  // The lane registers drain_ready before use, so a word is taken while drain_valid is high and
  // drain_ready was high in the cycle before. drain_ready therefore stays high only while the buffer
  // has room for two more words, the one that may come now and the one after it.
  logic room_for_two;

  assign room_for_two = full_beats_next < 2'd2 || (full_beats_next == 2'd2 && !(drain_ready && write_word_next[3]));

  always_ff @(posedge clk) begin
    ready_sent <= drain_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      write_word <= 4'b0001;
      read_slot <= 3'b001;
      full_beats <= 2'd0;
      word_index <= 8'd0;
      drain_ready <= 1'b0;
    end else begin
      write_word <= write_word_next;
      if (push) begin
        word_index <= word_index + 8'd1;
      end
      if (beat_complete) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (beat_pop) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      full_beats <= full_beats_next;
      drain_ready <= room_for_two;
    end
  end

  // BURSTS
  // Twelve words hold at most one whole burst that has no AW yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= (burst_ready && !burst_issue) || burst_complete;
    end
  end

  oti_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (burst_complete),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  // The address is formed here, so that the AW path has only the lane choice.
  always_ff @(posedge tag_clk) begin
    burst_tag <= {drain_frame, drain_pair, word_index[7:3]};
    burst_address <= acc_base + 26'({drain_pair, word_index[7], lane, word_index[6:3]});
  end

  assign empty = full_beats == 2'd0 && write_word[0];

endmodule
