// Tile mover: one AXI4 master that drains the lanes' tiles to frame memory and fills them back.
module top_tile_mover
  import oti_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     layer_start,
  input  logic [25:0]              acc_base,

  // LANES
  input  logic [LANES-1:0]         drain_valid,
  input  logic [LANES-1:0][63:0]   drain_data,
  input  logic [LANES-1:0][FRAME_W-1:0] band_drain_frame,
  input  logic [LANES-1:0][PAIR_W-1:0]  band_drain_pair,
  output logic [LANES-1:0]         drain_ready,
  output logic [LANES-1:0]         fill_valid,
  output logic [LANES-1:0][63:0]   fill_data,
  input  logic [LANES-1:0]         fill_ready,
  input  logic [LANES-1:0]         band_fill_open,
  input  logic [LANES-1:0][FRAME_W-1:0] band_fill_frame,
  input  logic [LANES-1:0][PAIR_W-1:0]  band_fill_pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][8:0]    band_fill_credit,   // reads follow the drained bursts seen here instead
  /* verilator lint_on UNUSEDSIGNAL */

  // AXI, CORE SIDE OF THE SLICES
  output logic                     aw_valid,
  input  logic                     aw_ready,
  output logic [1:0]               aw_id,
  output logic [25:0]              aw_address,         // byte address bits [31:6]
  output logic                     w_valid,
  input  logic                     w_ready,
  output logic [255:0]             w_data,
  output logic                     w_last,
  input  logic                     b_valid,
  input  logic [1:0]               b_id,
  input  logic [1:0]               b_resp,
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [25:0]              ar_address,
  input  logic                     r_valid,
  output logic                     r_ready,
  input  logic [255:0]             r_data,
  input  logic [1:0]               r_resp,

  // LAYER CONTROL
  output logic                     write_idle,
  output logic                     axi_error
);

  logic [LANES-1:0]         burst_ready;
  logic [LANES-1:0][23:0]   burst_tag;
  logic [LANES-1:0][25:0]   burst_address;
  logic [LANES-1:0]         burst_issue;
  logic [LANES-1:0]         beat_pop;
  logic [LANES-1:0][255:0]  beat_data;
  logic [LANES-1:0]         drain_empty;
  logic [LANES-1:0]         read_ready;
  logic [LANES-1:0][25:0]   read_address;
  logic [LANES-1:0]         read_issue;
  logic [LANES-1:0][24:0]   drained_through;
  logic [LANES-1:0][24:0]   written_through;
  logic [LANES-1:0]         beat_write;
  logic [LANES-1:0]         beat_space;
  logic [LANES-1:0][5:0]    outstanding;        // write bursts without a response
  logic [LANES-1:0][23:0]   last_issued;
  logic [LANES-1:0]         issued;
  logic [LANES-1:0]         write_request;
  logic [1:0]               write_choice;       // registered grant
  logic                     write_chosen;
  logic [1:0]               write_last_grant;
  logic [1:0]               read_grant;
  logic [127:0][1:0]        read_lanes;         // lane of each read in flight, in AR order
  logic [6:0]               lane_head;
  logic [6:0]               lane_tail;
  logic [6:0]               head_next;
  logic                     r_second;           // the next beat is a burst's second
  logic                     r_lane_pop;
  logic [1:0]               r_lane;
  logic [1:0]               lane_at_head;
  logic [1:0]               lane_after_head;
  logic [1:0]               read_last_grant;
  logic                     first_beat;
  logic                     second_beat;
  logic [1:0]               second_lane;
  logic [1:0]               next_choice;
  logic [1:0]               next_beat_lane;
  logic [LANES-1:0]         beat_select;        // one-hot lane of this cycle's W beat

  // Rotating priority: the first requester after the last grant wins.
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] grant;
    logic [1:0] candidate;
    grant = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        grant = candidate;
      end
    end
    return grant;
  endfunction

  // BASE ADDRESS
  // A local copy, loaded at layer start, keeps the wire from layer control out of the eight
  // address adders. Layer control holds the value for many cycles before the start.
  logic        base_clk;
  logic [25:0] base;

  oti_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (layer_start),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= acc_base;
  end

  // LANE BUFFERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    top_drain_buffer u_drain (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lane        (2'(lane)),
      .acc_base    (base),
      .drain_valid (drain_valid[lane]),
      .drain_data  (drain_data[lane]),
      .drain_frame (band_drain_frame[lane]),
      .drain_pair  (band_drain_pair[lane]),
      .drain_ready (drain_ready[lane]),
      .burst_ready (burst_ready[lane]),
      .burst_tag   (burst_tag[lane]),
      .burst_address (burst_address[lane]),
      .burst_issue (burst_issue[lane]),
      .selected    (beat_select[lane]),
      .beat_pop    (beat_pop[lane]),
      .beat_data   (beat_data[lane]),
      .empty       (drain_empty[lane])
    );

    top_fill_buffer u_fill (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .layer_start      (layer_start),
      .lane             (2'(lane)),
      .acc_base         (base),
      .band_fill_open   (band_fill_open[lane]),
      .band_fill_frame  (band_fill_frame[lane]),
      .band_fill_pair   (band_fill_pair[lane]),
      .fill_valid       (fill_valid[lane]),
      .fill_data        (fill_data[lane]),
      .fill_ready       (fill_ready[lane]),
      .read_ready       (read_ready[lane]),
      .read_address     (read_address[lane]),
      .read_issue       (read_issue[lane]),
      .drained_through  (drained_through[lane]),
      .written_through  (written_through[lane]),
      .beat_write       (beat_write[lane]),
      .beat_in          (r_data),
      .beat_space       (beat_space[lane])
    );

    assign write_request[lane] = burst_ready[lane] && outstanding[lane] != 6'd63;
    assign burst_issue[lane] = first_beat && write_choice == 2'(lane);
    assign beat_pop[lane] = w_valid && w_ready && beat_select[lane];
    assign read_issue[lane] = ar_valid && ar_ready && read_grant == 2'(lane);
    assign beat_write[lane] = r_valid && r_ready && r_lane == 2'(lane);

    // Write bursts of a lane follow one another in position {frame, pair, burst}, so the
    // position through which every response is in is the last issued one less those outstanding.
    // It is registered, and one cycle late it can only be lower, which delays a read but never
    // lets one pass early.
    assign drained_through[lane] = issued[lane] ? {1'b0, last_issued[lane]} : '1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[lane] <= 6'd0;
        issued[lane] <= 1'b0;
        written_through[lane] <= '1;
      end else begin
        written_through[lane] <= issued[lane] ? {1'b0, last_issued[lane]} - 25'(outstanding[lane]) : '1;
        outstanding[lane] <= outstanding[lane] + 6'(burst_issue[lane]) - 6'(b_valid && b_id == 2'(lane));
        if (layer_start) begin
          issued[lane] <= 1'b0;
        end else if (burst_issue[lane]) begin
          issued[lane] <= 1'b1;
        end
      end
    end

    logic issue_clk;

    oti_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (burst_issue[lane]),
      .scan_en   (scan_en),
      .gated_clk (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      last_issued[lane] <= burst_tag[lane];
    end
  end

  // WRITE ARBITRATION
  // The grant is chosen a cycle ahead from registered requests. It is not renewed in the cycle of
  // an AW, because the granted lane's request falls only in the next cycle. The second beat
  // covers that cycle, so bursts still go out back to back.
  assign next_choice = round_robin(write_request, write_last_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_chosen <= 1'b0;
      write_choice <= 2'd0;
    end else begin
      write_chosen <= |write_request && !first_beat;
      write_choice <= next_choice;
    end
  end

  // WRITE ADDRESS AND DATA
  // An AW goes out together with the first beat of its burst and the second beat follows, so
  // W beats keep the AW order without a queue.
  assign first_beat = !second_beat && write_chosen && aw_ready && w_ready;

  assign aw_valid = first_beat;
  assign aw_id = write_choice;
  assign aw_address = burst_address[write_choice];

  assign w_valid = first_beat || second_beat;
  assign w_data = beat_data[0] | beat_data[1] | beat_data[2] | beat_data[3];
  assign w_last = second_beat;

  // The W beat's lane is decoded a cycle ahead, because it selects 768 data bits in each lane.
  always_comb begin
    if (first_beat) begin
      next_beat_lane = write_choice;
    end else if (second_beat && !w_ready) begin
      next_beat_lane = second_lane;
    end else begin
      next_beat_lane = next_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_select <= 4'b0001;
    end else begin
      beat_select <= 4'b0001 << next_beat_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      second_lane <= 2'd0;
      write_last_grant <= 2'd3;
    end else begin
      if (first_beat) begin
        second_beat <= 1'b1;
        second_lane <= write_choice;
        write_last_grant <= write_choice;
      end else if (w_ready) begin
        second_beat <= 1'b0;
      end
    end
  end

  // READ ADDRESS
  assign read_grant = round_robin(read_ready, read_last_grant);
  assign ar_valid = |read_ready;
  assign ar_address = read_address[read_grant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last_grant <= 2'd3;
    end else if (ar_valid && ar_ready) begin
      read_last_grant <= read_grant;
    end
  end

  // READ DATA
  // Every read uses one AXI ID, so beats return in AR order, and a queue of lane numbers in AR
  // order routes them. With an ID for each lane, an interconnect that returned the lanes' beats
  // out of order left the fill buffers empty, and a frame took 309,844 cycles.
  assign r_lane_pop = r_valid && r_ready && r_second;
  assign head_next = lane_head + 7'(r_lane_pop);

  always_ff @(posedge clk) begin
    if (ar_valid && ar_ready) begin
      read_lanes[lane_tail] <= read_grant;
    end
  end

  // The head is registered, which keeps the queue's read mux off the RREADY path, and both of
  // its next values are read from the registered pointer, so that the pop only selects. An
  // entry is read in the cycle after it is written, and a beat arrives no earlier than four
  // cycles after its AR. The queue holds the 128 reads that the lanes' limits of 32 allow.
  assign lane_at_head = read_lanes[lane_head];
  assign lane_after_head = read_lanes[7'(lane_head + 7'd1)];

  always_ff @(posedge clk) begin
    r_lane <= r_lane_pop ? lane_after_head : lane_at_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_head <= 7'd0;
      lane_tail <= 7'd0;
      r_second <= 1'b0;
    end else begin
      if (ar_valid && ar_ready) begin
        lane_tail <= lane_tail + 7'd1;
      end
      if (r_valid && r_ready) begin
        r_second <= !r_second;
      end
      lane_head <= head_next;
    end
  end

  // RREADY of the slice falls while the lane of the head beat has no free beat.
  assign r_ready = beat_space[r_lane];

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_idle <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      write_idle <= outstanding == '0 && &drain_empty && !second_beat;
      axi_error <= (b_valid && b_resp != 2'b00) || (r_valid && r_ready && r_resp != 2'b00);
    end
  end

  // CHECKS
  // The registered beat select follows the lane of the W beat, plain expression as in
  // "SystemVerilog Assertion (SVA) 全面详解", section 5.2.
  beat_select_matches: assert property (@(posedge clk) disable iff (!rst_n)
    beat_select == 4'b0001 << (second_beat ? second_lane : write_choice));

endmodule
