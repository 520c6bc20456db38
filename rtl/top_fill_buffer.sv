// Read side of one lane: fill tracking, read requests and a two-beat buffer feeding the fill port.
module top_fill_buffer
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               layer_start,
  input  logic [1:0]         lane,
  input  logic [25:0]        acc_base,

  // LANE
  input  logic               band_fill_open,
  input  logic [FRAME_W-1:0] band_fill_frame,
  input  logic [PAIR_W-1:0]  band_fill_pair,
  output logic               fill_valid,
  output logic [63:0]        fill_data,
  input  logic               fill_ready,

  // READ ISSUE
  output logic               read_ready,
  output logic [25:0]        read_address,      // byte address bits [31:6]
  input  logic               read_issue,
  input  logic [24:0]        drained_through,   // last lane write position with an AW, negative if none
  input  logic [24:0]        written_through,   // lane write position with every response in, negative if none, one cycle late
  input  logic               beat_write,
  input  logic [255:0]       beat_in,
  output logic               beat_space
);

  logic               open_seen;
  logic [FRAME_W-1:0] frame_seen;
  logic [PAIR_W-1:0]  pair_seen;
  logic               active;
  logic               zero;
  logic               tag_valid;
  logic [FRAME_W-1:0] frame;
  logic [PAIR_W-1:0]  pair;
  logic [7:0]         filled;                   // words of the pair sent to the lane
  logic               start;
  logic               load;
  logic [1:0]         beat_full;
  logic               write_slot;
  logic               read_slot;
  logic [7:0]         read_word;                // one-hot over both beats
  logic [511:0]       stored;
  logic [63:0]        next_word;
  logic               tag_clk;
  logic               output_clk;

  // LANE STATUS
  // The band signals are registered together, so that a new tag never meets an old credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= 1'b0;
    end else begin
      open_seen <= band_fill_open;
    end
  end

  always_ff @(posedge clk) begin
    frame_seen <= band_fill_frame;
    pair_seen <= band_fill_pair;
  end

  // FILL PAIR
  assign start = !active && open_seen && (!tag_valid || {frame_seen, pair_seen} != {frame, pair});
  assign load = active && (zero || beat_full[read_slot]) && (!fill_valid || fill_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tag_valid <= 1'b0;
      filled <= 8'd0;
    end else begin
      if (layer_start) begin
        tag_valid <= 1'b0;
      end else if (start) begin
        tag_valid <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
        filled <= 8'd0;
      end else begin
        if (load && filled == 8'd255) begin
          active <= 1'b0;
        end
        if (load) begin
          filled <= filled + 8'd1;
        end
      end
    end
  end

  oti_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    frame <= frame_seen;
    pair <= pair_seen;
    zero <= frame_seen == '0;
  end

  // READ PAIR
  // Reads run one pair ahead of the fill port, because a pair at a time costs a memory latency
  // and a pair's fill time, more than the 512 cycles of a row pair. They stay within a frame, since
  // the layer's frame count is not known here and pair 0 of the next frame may not exist.
  logic               request_valid;            // the read pair has reads to issue
  logic               request_ahead;            // the read pair is the one after the open pair
  logic [FRAME_W-1:0] request_frame;
  logic [PAIR_W-1:0]  request_pair;
  logic [5:0]         requests;                 // bursts of the read pair issued
  logic               request_load;
  logic               request_step;

  assign request_load = start && !request_ahead;
  assign request_step = request_valid && requests[5] && !request_ahead && request_pair != '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_ahead <= 1'b0;
      requests <= 6'd0;
    end else if (layer_start) begin
      request_valid <= 1'b0;
      request_ahead <= 1'b0;
      requests <= 6'd0;
    end else if (request_load) begin
      request_valid <= frame_seen != '0;
      requests <= 6'd0;
    end else if (start) begin
      request_ahead <= 1'b0;
      if (read_issue) begin
        requests <= requests + 6'd1;
      end
    end else if (request_step) begin
      request_ahead <= 1'b1;
      requests <= 6'd0;
    end else if (read_issue) begin
      requests <= requests + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_frame <= frame_seen;
      request_pair <= pair_seen;
    end else if (request_step) begin
      request_pair <= request_pair + 1'b1;
    end
  end

  // READ REQUESTS
  // Burst b of a pair is read once the lane has drained burst b of the pair four back, the last
  // tenant of the same tile, and every write response of the same pair of the previous frame is in.
  // The checks lag one cycle, so they are cleared whenever the burst or the pair moves on. The
  // pair's source and previous-frame tags are registered as well, so a pair change clears the
  // checks for a second cycle.
  logic [FRAME_W+PAIR_W-1:0] source_pair;       // the pair four back
  logic [FRAME_W-1:0]        previous_frame;
  logic                      moved;
  logic                      sources_ready;
  logic [5:0]                in_flight;         // read bursts without their second beat
  logic                      second_beat;

  always_ff @(posedge clk) begin
    source_pair <= {request_frame, request_pair} - (FRAME_W + PAIR_W)'(4);
    previous_frame <= request_frame - FRAME_W'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
      sources_ready <= 1'b0;
    end else begin
      moved <= request_load || request_step;
      sources_ready <= !read_issue && !request_load && !request_step && !moved
                       && !drained_through[24] && drained_through[23:0] >= {source_pair, requests[4:0]}
                       && !written_through[24] && written_through[23:0] >= {previous_frame, request_pair, 5'd31};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
      second_beat <= 1'b0;
    end else begin
      in_flight <= in_flight + 6'(read_issue) - 6'(beat_write && second_beat);
      if (beat_write) begin
        second_beat <= !second_beat;
      end
    end
  end

  assign read_ready = request_valid && !requests[5] && sources_ready && !in_flight[5];

  // The address follows the burst count one cycle late, which read_ready covers, since
  // sources_ready is low in the cycle after every change of the count or the pair.
  always_ff @(posedge clk) begin
    read_address <= acc_base + 26'({request_pair, requests[4], lane, requests[3:0]});
  end

  // BEAT BUFFER
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         beat_clk;
    logic [255:0] value;

    oti_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_write && write_slot == 1'(slot)),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= beat_in;
    end

    assign stored[256*slot +: 256] = value;
  end

  // beat_space comes from this buffer's flops alone. It used to let a beat into the slot whose
  // last word left in the same cycle, which put the lane's fill_ready, from across the die, on
  // the R channel's ready and the read slice's clock gate (setup -36.9 ps and a 98 ps later
  // gate clock in top run 14). A freed slot now takes a beat one cycle later.
  logic slot_freed;

  assign read_slot = |read_word[7:4];
  assign slot_freed = load && !zero && (read_word[3] || read_word[7]);
  assign beat_space = !beat_full[write_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 2'd0;
      write_slot <= 1'b0;
      read_word <= 8'd1;
    end else begin
      if (load && !zero) begin
        read_word <= {read_word[6:0], read_word[7]};
      end
      if (slot_freed) begin
        beat_full[read_slot] <= 1'b0;
      end
      if (beat_write) begin
        beat_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
    end
  end

  // FILL PORT
  oti_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_comb begin
    next_word = 64'd0;
    for (int word = 0; word < 8; word++) begin
      next_word = next_word | (stored[64*word +: 64] & {64{read_word[word] && !zero}});
    end
  end

  always_ff @(posedge output_clk) begin
    fill_data <= next_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= load || (fill_valid && !fill_ready);
    end
  end

  // CHECKS
  // The open pair always catches up with the read pair, and no lane has more than 32 bursts out.
  // Plain expressions under disable iff, "SystemVerilog Assertion (SVA) 全面详解", section 5.2.
  ahead_matches: assert property (@(posedge clk) disable iff (!rst_n)
    !(start && request_ahead) || {frame_seen, pair_seen} == {request_frame, request_pair});
  in_flight_limit: assert property (@(posedge clk) disable iff (!rst_n) in_flight <= 6'd32);

endmodule
