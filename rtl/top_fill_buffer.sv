// Read side of one lane: fill tracking, read requests and a two-beat buffer feeding the fill port.
module top_fill_buffer
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               layer_start,

  // LANE
  input  logic               band_fill_open,
  input  logic [FRAME_W-1:0] band_fill_frame,
  input  logic [PAIR_W-1:0]  band_fill_pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]         band_fill_credit,  // only whole bursts count
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               fill_valid,
  output logic [63:0]        fill_data,
  input  logic               fill_ready,

  // READ ISSUE
  output logic               read_ready,
  output logic [13:0]        read_tag,          // {pair, burst in pair}
  input  logic               read_issue,
  input  logic [24:0]        written_through,   // lane write position with every response in, negative if none
  input  logic               beat_write,
  input  logic [255:0]       beat_in,
  output logic               beat_space
);

  logic               open_seen;
  logic [FRAME_W-1:0] frame_seen;
  logic [PAIR_W-1:0]  pair_seen;
  logic [5:0]         credit_seen;              // bursts of the open pair that may be read
  logic               active;
  logic               zero;
  logic               tag_valid;
  logic [FRAME_W-1:0] frame;
  logic [PAIR_W-1:0]  pair;
  logic [5:0]         requests;
  logic [7:0]         filled;                   // words of the pair sent to the lane
  logic               previous_written;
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
  logic [23:0]        previous_end;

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
    credit_seen <= band_fill_credit[8:3];
  end

  // FILL PAIR
  assign start = !active && open_seen && (!tag_valid || {frame_seen, pair_seen} != {frame, pair});
  assign load = active && (zero || beat_full[read_slot]) && (!fill_valid || fill_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tag_valid <= 1'b0;
      requests <= 6'd0;
      filled <= 8'd0;
    end else begin
      if (layer_start) begin
        tag_valid <= 1'b0;
      end else if (start) begin
        tag_valid <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
        requests <= 6'd0;
        filled <= 8'd0;
      end else begin
        if (load && filled == 8'd255) begin
          active <= 1'b0;
        end
        if (load) begin
          filled <= filled + 8'd1;
        end
        if (read_issue) begin
          requests <= requests + 6'd1;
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

  // READ REQUESTS
  // A burst is read once the lane has drained its words and every write response of the same
  // pair of the previous frame is in. The check lags one cycle, so it is cleared for a new pair.
  assign previous_end = {frame - FRAME_W'(1), pair, 5'd31};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_written <= 1'b0;
    end else begin
      previous_written <= !start && !written_through[24] && written_through[23:0] >= previous_end;
    end
  end

  assign read_ready = active && !zero && previous_written && credit_seen > requests;
  assign read_tag = {pair, requests[4:0]};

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

  assign beat_space = !beat_full[write_slot];
  assign read_slot = |read_word[7:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 2'd0;
      write_slot <= 1'b0;
      read_word <= 8'd1;
    end else begin
      if (beat_write) begin
        beat_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (load && !zero) begin
        read_word <= {read_word[6:0], read_word[7]};
        if (read_word[3] || read_word[7]) begin
          beat_full[read_slot] <= 1'b0;
        end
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

endmodule
