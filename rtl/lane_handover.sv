// Drain and fill of the accumulator tiles through the tile mover.
module lane_handover
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               layer_start,
  input  logic [FRAME_W-1:0] frames,
  input  logic               pair_start,
  input  logic               pair_done,
  input  logic [255:0]       tile_words,
  output logic               tile_ready,
  output logic               drain_read,
  output logic [1:0]         drain_tile,
  output logic [7:0]         drain_addr,
  output logic               fill_write,
  output logic [1:0]         fill_tile,
  output logic [7:0]         fill_addr,
  output logic [63:0]        fill_word,
  output logic               drain_valid,
  output logic [63:0]        drain_data,
  input  logic               drain_ready,
  input  logic               fill_valid,
  input  logic [63:0]        fill_data,
  output logic               fill_ready,
  output logic [FRAME_W-1:0] band_drain_frame,
  output logic [PAIR_W-1:0]  band_drain_pair,
  output logic               band_fill_open,
  output logic [FRAME_W-1:0] band_fill_frame,
  output logic [PAIR_W-1:0]  band_fill_pair,
  output logic [8:0]         band_fill_credit,
  output logic               band_done
);

  // PAIR COUNTS
  // Pairs move through fill, accumulation and drain in order, each on tile pair mod 4, so small
  // differences between the three positions say what each tile holds.
  logic       running;
  logic [2:0] filled_pairs;    // filled, not yet started
  logic [2:0] drain_backlog;   // accumulated, not yet read out
  logic [2:0] fill_gap;        // accepted for fill, ahead of accumulated
  logic [3:0] fill_lead;       // accepted for fill, ahead of read out
  logic       pair_filled;
  logic       pair_read;
  logic       pair_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      filled_pairs <= '0;
      drain_backlog <= '0;
      fill_gap <= '0;
      fill_lead <= '0;
    end else if (layer_start) begin
      running <= 1'b1;
      filled_pairs <= '0;
      drain_backlog <= '0;
      fill_gap <= '0;
      fill_lead <= '0;
    end else begin
      filled_pairs <= filled_pairs + 3'(pair_filled) - 3'(pair_start);
      drain_backlog <= drain_backlog + 3'(pair_done) - 3'(pair_read);
      fill_gap <= fill_gap + 3'(pair_accepted) - 3'(pair_done);
      fill_lead <= fill_lead + 4'(pair_accepted) - 4'(pair_read);
    end
  end

  assign tile_ready = (filled_pairs != 3'd0);

  // DRAIN READS
  logic [1:0] read_tile;
  logic [7:0] read_word;
  logic       read_1;
  logic       read_2;
  logic [1:0] read_1_tile;
  logic [1:0] read_2_tile;
  logic       read_1_last;
  logic       read_2_last;
  (* keep *) logic slice_valid;   // copy of drain_valid for the internal loads
  logic       skid_valid;
  logic [1:0] buffer_count;
  logic       drain_want;

  // Reads stop while the slice, the buffer and the reads in flight could fill the four places.
  assign drain_want = (drain_backlog != 3'd0)
                      && (3'(slice_valid) + 3'(skid_valid) + 3'(buffer_count) + 3'(read_1) + 3'(read_2) <= 3'd3);

  // FILL WRITES
  logic        pending_valid;
  logic [63:0] pending_word;
  logic [1:0]  write_tile;
  logic [7:0]  write_word;

  // SHARED TILE
  // A waiting fill word wins the tile and the drain reads in every other cycle, so each port can
  // run at one word a cycle. The fill goes first because a held fill word stops the shared R
  // channel for every lane, while a held drain read only delays this lane. A fill word exists only
  // after its word was drained, so the drain cannot be starved.
  logic same_tile;

  assign same_tile = read_tile == write_tile;
  assign drain_read = drain_want & !(pending_valid & same_tile);
  assign fill_write = pending_valid;
  assign drain_tile = read_tile;
  assign drain_addr = read_word;
  assign fill_tile = write_tile;
  assign fill_addr = write_word;
  assign fill_word = pending_word;
  assign pair_read = drain_read & (read_word == 8'd255);
  assign pair_filled = fill_write & (write_word == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tile <= '0;
      read_word <= '0;
      write_tile <= '0;
      write_word <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else if (layer_start) begin
      read_tile <= '0;
      read_word <= '0;
      write_tile <= '0;
      write_word <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= drain_read;
      read_2 <= read_1;
      if (drain_read) begin
        read_word <= read_word + 8'd1;
        if (pair_read) begin
          read_tile <= read_tile + 2'd1;
        end
      end
      if (fill_write) begin
        write_word <= write_word + 8'd1;
        if (pair_filled) begin
          write_tile <= write_tile + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_1_tile <= read_tile;
    read_1_last <= (read_word == 8'd255);
    read_2_tile <= read_1_tile;
    read_2_last <= read_1_last;
  end

  // DRAIN BUFFER
  // Words read from the tile wait here while the slice is full. It takes a word in any cycle
  // whose skid entry is empty, whatever drain_ready does.
  logic [63:0] arriving;
  logic        take_buffer;
  logic        take_direct;
  logic        slice_push;
  logic        buffer_push;
  logic [64:0] buffer [2];   // {last, word}
  logic        buffer_head;
  logic        buffer_tail;
  logic        entry_last;
  logic [63:0] entry_word;

  assign arriving = tile_words[64 * read_2_tile +: 64];
  assign take_buffer = !skid_valid & (buffer_count != 2'd0);
  assign take_direct = !skid_valid & (buffer_count == 2'd0) & read_2;
  assign slice_push = take_buffer | take_direct;
  assign buffer_push = read_2 & !take_direct;
  assign {entry_last, entry_word} = take_buffer ? buffer[buffer_head] : {read_2_last, arriving};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else if (layer_start) begin
      buffer_count <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(take_buffer);
      if (take_buffer) begin
        buffer_head <= !buffer_head;
      end
      if (buffer_push) begin
        buffer_tail <= !buffer_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= {read_2_last, arriving};
    end
  end

  // DRAIN TAGS
  // A word is tagged as it enters the slice, and the tag travels with it to the port.
  logic [FRAME_W-1:0] entry_frame;
  logic [PAIR_W-1:0]  entry_pair;
  logic               final_entered;   // the layer's last word is in the slice or gone

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_frame <= '0;
      entry_pair <= '0;
      final_entered <= 1'b0;
    end else if (layer_start) begin
      entry_frame <= '0;
      entry_pair <= '0;
      final_entered <= 1'b0;
    end else if (slice_push && entry_last) begin
      entry_pair <= entry_pair + 1'b1;
      if (entry_pair == '1) begin
        entry_frame <= entry_frame + 1'b1;
        if (entry_frame + 1'b1 == frames) begin
          final_entered <= 1'b1;
        end
      end
    end
  end

  // OUTPUT SLICE
  // drain_ready is registered before it reaches the slice, so a word is taken in a cycle in which
  // drain_valid is high and drain_ready was high in the cycle before. The top counts words the same
  // way and lowers drain_ready early enough to take the word that is already on its way.
  localparam int ENTRY_W = FRAME_W + PAIR_W + 64;

  logic               ready_seen;   // drain_ready of the previous cycle
  logic               taken_valid;
  logic               held_valid;
  logic               held_skid_valid;
  logic [ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0] skid_entry;
  logic [ENTRY_W-1:0] port_entry;
  logic [ENTRY_W-1:0] taken_entry;
  logic [ENTRY_W-1:0] held_entry;

  assign entry = {entry_frame, entry_pair, entry_word};
  assign port_entry = {band_drain_frame, band_drain_pair, drain_data};
  assign taken_valid = skid_valid | slice_push;
  assign held_valid = slice_valid | slice_push;
  assign held_skid_valid = skid_valid | (slice_push & slice_valid);
  assign taken_entry = skid_valid ? skid_entry : entry;
  assign held_entry = slice_valid ? port_entry : entry;

  always_ff @(posedge clk) begin
    ready_seen <= drain_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      slice_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (layer_start) begin
      drain_valid <= 1'b0;
      slice_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      drain_valid <= ready_seen ? taken_valid : held_valid;
      slice_valid <= ready_seen ? taken_valid : held_valid;
      skid_valid <= ready_seen ? 1'b0 : held_skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    {band_drain_frame, band_drain_pair, drain_data} <= ready_seen ? taken_entry : held_entry;
    if (slice_push) begin
      skid_entry <= entry;
    end
  end

  // LAYER END
  // The last word has left the port once the slice is empty behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_done <= 1'b0;
    end else if (layer_start) begin
      band_done <= 1'b0;
    end else if (final_entered && !slice_valid && !skid_valid) begin
      band_done <= 1'b1;
    end
  end

  // FILL PORT
  // fill_ready is set a cycle ahead, so it counts the word that may arrive while it is already high.
  logic [7:0]         accepted;   // words of the open pair past the input register
  logic [FRAME_W-1:0] fill_frame;
  logic [PAIR_W-1:0]  fill_pair;
  logic               fill_finished;   // the layer's last pair was accepted
  logic               fill_open;
  logic [8:0]         credit;
  logic [9:0]         taken;

  assign pair_accepted = pending_valid & (accepted == 8'd255);
  // The end is kept in a flag, because the next layer's FRAMES may be written before its cfg_start.
  assign fill_open = running & !fill_finished & (fill_gap < 3'd4);
  assign taken = {2'b00, accepted} + 10'(pending_valid);

  // A tile that held pair - 4 gives credit as its words are read out.
  always_comb begin
    if (fill_lead < 4'd4) begin
      credit = 9'd256;
    end else if (fill_lead == 4'd4) begin
      credit = {1'b0, read_word};
    end else begin
      credit = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      pending_valid <= 1'b0;
      accepted <= '0;
      fill_frame <= '0;
      fill_pair <= '0;
      fill_finished <= 1'b0;
    end else if (layer_start) begin
      fill_ready <= 1'b0;
      pending_valid <= 1'b0;
      accepted <= '0;
      fill_frame <= '0;
      fill_pair <= '0;
      fill_finished <= 1'b0;
    end else begin
      fill_ready <= fill_open & (taken + 10'(fill_ready) + 10'd1 <= {1'b0, credit});
      pending_valid <= fill_valid & fill_ready;
      if (pending_valid) begin
        accepted <= accepted + 8'd1;
      end
      if (pair_accepted) begin
        fill_pair <= fill_pair + 1'b1;
        if (fill_pair == '1) begin
          fill_frame <= fill_frame + 1'b1;
          if (fill_frame + 1'b1 == frames) begin
            fill_finished <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= fill_data;
  end

  // FILL TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_fill_open <= 1'b0;
      band_fill_frame <= '0;
      band_fill_pair <= '0;
      band_fill_credit <= '0;
    end else begin
      band_fill_open <= fill_open;
      band_fill_frame <= fill_frame;
      band_fill_pair <= fill_pair;
      band_fill_credit <= credit;
    end
  end

  // CHECKS
  // Nothing is written to a tile before its word was read out, no buffer overflows, and the
  // slice fills from the port end.
  // Plain expressions under disable iff, "SystemVerilog Assertion (SVA) 全面详解", section 5.2.
  buffer_room: assert property (@(posedge clk) disable iff (!rst_n) !buffer_push || buffer_count != 2'd2 || take_buffer);
  buffer_count_range: assert property (@(posedge clk) disable iff (!rst_n) buffer_count <= 2'd2);
  skid_behind_port: assert property (@(posedge clk) disable iff (!rst_n) !skid_valid || slice_valid);
  port_copy: assert property (@(posedge clk) disable iff (!rst_n) drain_valid == slice_valid);
  fill_behind_drain: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_write && drain_backlog != 3'd0 && write_tile == read_tile) || (write_word < read_word));

endmodule
