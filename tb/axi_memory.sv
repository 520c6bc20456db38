`timescale 1ns/1ps

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic [1:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [1:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import bench_pkg::*;

  localparam int WORDS = 1 << 20;
  localparam int BURSTS = WORDS / 16;
  localparam int READS_PER_ID = 128;
  localparam int READS_PER_LANE = 32;
  localparam int TRACKED_FRAMES = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // SETTINGS
  logic [31:0] base = 32'h0;
  longint read_latency = 100;
  longint write_latency = 100;
  longint latency_jitter = 0;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int b_valid_percent = 100;
  bit interleave_ids = 1'b0;
  bit random_order = 1'b0;     // +order=random or +order=ready, on R and B
  bit drawn_order = 1'b0;      // +order=random
  int read_error_burst = -1;   // counted from the layer start
  int write_error_burst = -1;
  logic [31:0] random_state = 32'h1357_9BDF;

  // STORAGE AND TALLIES
  logic [31:0] words [WORDS];
  shortint unsigned written [BURSTS];     // bursts matched with their data
  shortint unsigned committed [BURSTS];   // bursts answered on B
  shortint unsigned read_count [BURSTS];
  byte unsigned write_in_flight [BURSTS];

  longint first_beat [TRACKED_FRAMES];
  longint last_beat [TRACKED_FRAMES];
  int reads_on_id [4];
  int most_reads_on_id [4];
  int reads_in_flight [4];                // by lane
  int most_reads_in_flight [4];
  int writes_open [4];                    // from AW to B, by ID
  int most_writes_open [4];
  int aw_total = 0;
  int matched_total = 0;
  int w_total = 0;
  int ar_total = 0;
  int b_errors = 0;
  int r_errors = 0;
  longint r_stalls = 0;                   // cycles with RVALID high and RREADY low
  longint b_stalls = 0;
  int b_overtakes = 0;                    // B responses sent ahead of an older write of another ID

  // TRANSACTION QUEUES
  typedef struct packed {
    logic [1:0]  id;
    logic [31:0] address;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    longint       stamp;
  } beat_t;

  typedef struct packed {
    logic [1:0]   id;
    int           burst;
    logic [511:0] data;
    logic         error;
    longint       due;
    int           serial;
  } write_t;

  typedef struct packed {
    int         burst;
    logic [1:0] lane;
    logic       error;
    longint     due;
  } read_t;

  request_t aw_queue [$];
  beat_t    w_queue [$];
  write_t   b_queue [4][$];
  read_t    r_queue [4][$];

  logic w_second_beat = 1'b0;

  // Each ID has at most one read burst open, whose beats are being sent
  logic r_open [4];
  logic r_next_beat [4];
  read_t r_burst [4];
  int r_drawn = -1;
  int b_drawn = -1;

  initial begin
    string order;
    if ($value$plusargs("order=%s", order)) begin
      if (order == "random" || order == "ready") begin
        random_order = 1'b1;
        drawn_order = order == "random";
      end else if (order != "oldest") begin
        fail($sformatf("+order=%s, expected oldest, ready or random", order));
      end
    end
  end

  // BENCH CONTROL
  function automatic bit chance(input int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    return (xorshift(random_state) % 100) < percent;
  endfunction

  function automatic longint jitter();
    if (latency_jitter <= 0) begin
      return 0;
    end
    return longint'(xorshift(random_state)) % latency_jitter;
  endfunction

  task automatic fill_garbage(input int seed);
    logic [31:0] state;
    state = seed_state(seed, 7);
    for (int i = 0; i < WORDS; i++) begin
      words[i] = xorshift(state) | 32'h0000_0001;
    end
  endtask

  task automatic clear_tallies();
    for (int b = 0; b < BURSTS; b++) begin
      written[b] = 0;
      committed[b] = 0;
      read_count[b] = 0;
      write_in_flight[b] = 0;
    end
    for (int f = 0; f < TRACKED_FRAMES; f++) begin
      first_beat[f] = -1;
      last_beat[f] = -1;
    end
    for (int id = 0; id < 4; id++) begin
      most_reads_on_id[id] = 0;
      most_reads_in_flight[id] = 0;
      most_writes_open[id] = 0;
    end
    aw_total = 0;
    matched_total = 0;
    w_total = 0;
    ar_total = 0;
    b_errors = 0;
    r_errors = 0;
    r_stalls = 0;
    b_stalls = 0;
    b_overtakes = 0;
  endtask

  function automatic logic [31:0] row_checksum(input int y);
    logic [31:0] sum;
    sum = 0;
    for (int x = 0; x < 1024; x++) begin
      sum += checksum_term(words[1024 * y + x], x);
    end
    return sum;
  endfunction

  function automatic bit rows_committed(input int rows);
    for (int b = 0; b < 64 * rows; b++) begin
      if (committed[b] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint frame_span(input int frame);
    if (frame >= TRACKED_FRAMES || first_beat[frame] < 0) begin
      return -1;
    end
    return last_beat[frame] - first_beat[frame];
  endfunction

  function automatic bit idle();
    bit empty;
    empty = aw_queue.size() == 0 && w_queue.size() == 0 && !bvalid;
    for (int id = 0; id < 4; id++) begin
      empty &= b_queue[id].size() == 0 && r_queue[id].size() == 0 && !r_open[id];
    end
    return empty;
  endfunction

  function automatic int responses_queued();
    int total;
    total = 0;
    for (int id = 0; id < 4; id++) begin
      total += b_queue[id].size();
    end
    return total;
  endfunction

  // RESPONSE ORDER
  // An ID is pending while it has a burst open or queued, and ready while its next beat is due.
  // The oldest order takes the ready ID that fell due first, or any ready ID when interleaving. The
  // ready order draws among the ready IDs. The random order draws among the pending IDs and then
  // holds the channel until the drawn ID is ready. Bursts of one ID never change their order.
  function automatic int pick_id(input logic [3:0] pending, input logic [3:0] ready, input longint due [4],
                                 ref int drawn);
    int candidates [4];
    int count;
    int chosen;
    count = 0;
    for (int id = 0; id < 4; id++) begin
      if (drawn_order ? pending[id] : ready[id]) begin
        candidates[count] = id;
        count++;
      end
    end
    if (drawn_order) begin
      if (drawn < 0 && count > 0) begin
        drawn = candidates[xorshift(random_state) % count];
      end
      return (drawn >= 0 && ready[drawn]) ? drawn : -1;
    end
    if (count == 0) begin
      return -1;
    end
    if (random_order || interleave_ids) begin
      return candidates[xorshift(random_state) % count];
    end
    chosen = candidates[0];
    for (int i = 1; i < count; i++) begin
      if (due[candidates[i]] < due[chosen]) begin
        chosen = candidates[i];
      end
    end
    return chosen;
  endfunction

  // Every burst of the window is written once a frame and read once a frame after the first.
  task automatic check_layer(input int frames);
    int wrong;
    wrong = 0;
    if (!idle()) begin
      fail($sformatf("AXI traffic still open at the end of the layer (%0d AW, %0d W, %0d B queued)",
                     aw_queue.size(), w_queue.size(), responses_queued()));
    end
    for (int b = 0; b < BURSTS; b++) begin
      if (int'(written[b]) != frames || int'(committed[b]) != frames || int'(read_count[b]) != frames - 1) begin
        if (wrong < 4) begin
          $display("burst at 0x%08h: written %0d, answered %0d, read %0d, for %0d frames",
                   base + 64 * b, written[b], committed[b], read_count[b], frames);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%0d bursts not written or read exactly once a frame", wrong));
    end
  endtask

  // ADDRESS CHECKS
  function automatic int burst_index(input string channel, input logic [1:0] id, input logic [31:0] address,
                                     input logic [7:0] length, input logic [2:0] size, input logic [1:0] kind,
                                     input logic lock, input logic [3:0] cache, input logic [2:0] protection,
                                     input logic [3:0] qos);
    logic [31:0] offset;
    int word;
    if ($isunknown({id, address, length, size, kind, lock, cache, protection, qos})) begin
      fail($sformatf("%s request with unknown bits at cycle %0d", channel, cycle));
    end
    if (length != 8'd1 || size != 3'd5 || kind != 2'b01) begin
      fail($sformatf("%s burst len %0d size %0d burst %0d at 0x%08h, expected two INCR beats of 32 bytes",
                     channel, length, size, kind, address));
    end
    if (lock != 1'b0 || cache != 4'b0011 || protection != 3'b000 || qos != 4'd0) begin
      fail($sformatf("%s attributes lock %0d cache %04b prot %03b qos %0d at 0x%08h",
                     channel, lock, cache, protection, qos, address));
    end
    if (address[5:0] != 6'd0) begin
      fail($sformatf("%s address 0x%08h is not 64-byte aligned", channel, address));
    end
    if ({20'd0, address[11:0]} + 32'd64 > 32'd4096) begin
      fail($sformatf("%s burst at 0x%08h crosses a 4 KB boundary", channel, address));
    end
    offset = address - base;
    if (offset >= 32'(4 * WORDS)) begin
      fail($sformatf("%s address 0x%08h outside the frame memory at 0x%08h", channel, address, base));
    end
    word = int'(offset >> 2);

    // Writes carry the lane number and every read has ID 0
    if (channel == "AR" && id != 2'd0) begin
      fail($sformatf("AR ID %0d at cycle %0d for build column %0d, expected 0", id, cycle, word[9:0]));
    end
    if (channel == "AW" && id != 2'(word[9:8])) begin
      fail($sformatf("AW ID %0d at cycle %0d for build column %0d, expected the lane number %0d",
                     id, cycle, word[9:0], word[9:8]));
    end
    return word >> 4;
  endfunction

  // CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      aw_queue.delete();
      w_queue.delete();
      for (int id = 0; id < 4; id++) begin
        b_queue[id].delete();
        r_queue[id].delete();
        reads_on_id[id] = 0;
        reads_in_flight[id] = 0;
        writes_open[id] = 0;
        r_open[id] = 1'b0;
        r_next_beat[id] = 1'b0;
      end
      r_drawn = -1;
      b_drawn = -1;
      for (int b = 0; b < BURSTS; b++) begin
        write_in_flight[b] = 0;
      end
      w_second_beat = 1'b0;
    end else begin
      // Write address
      if (awvalid && awready) begin
        request_t request;
        void'(burst_index("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos));
        request.id = awid;
        request.address = awaddr;
        aw_queue.push_back(request);
        aw_total++;
        writes_open[awid]++;
        if (writes_open[awid] > most_writes_open[awid]) begin
          most_writes_open[awid] = writes_open[awid];
        end
      end

      // Write data
      if (wvalid && wready) begin
        beat_t beat;
        if ($isunknown({wdata, wstrb, wlast})) begin
          fail($sformatf("W beat with unknown bits at cycle %0d", cycle));
        end
        if (wstrb != '1) begin
          fail($sformatf("WSTRB 0x%08h at cycle %0d, expected all ones", wstrb, cycle));
        end
        if (wlast != w_second_beat) begin
          fail($sformatf("WLAST %0d on beat %0d of a burst at cycle %0d", wlast, w_second_beat + 1, cycle));
        end
        w_second_beat = !w_second_beat;
        beat.data = wdata;
        beat.stamp = longint'(cycle);
        w_queue.push_back(beat);
        w_total++;
      end

      // Write matching
      while (aw_queue.size() > 0 && w_queue.size() >= 2) begin
        request_t request;
        beat_t first;
        beat_t second;
        write_t write;
        int frame;
        request = aw_queue.pop_front();
        first = w_queue.pop_front();
        second = w_queue.pop_front();
        write.id = request.id;
        write.burst = int'((request.address - base) >> 6);
        write.data = {second.data, first.data};
        write.error = (write_error_burst >= 0) && (write_error_burst == matched_total);
        write.due = second.stamp + write_latency + jitter();
        write.serial = matched_total;
        frame = int'(written[write.burst]);
        written[write.burst]++;
        write_in_flight[write.burst]++;
        if (frame < TRACKED_FRAMES) begin
          if (first_beat[frame] < 0 || first.stamp < first_beat[frame]) begin
            first_beat[frame] = first.stamp;
          end
          if (second.stamp > last_beat[frame]) begin
            last_beat[frame] = second.stamp;
          end
        end
        b_queue[request.id].push_back(write);
        matched_total++;
      end

      // Read address
      if (arvalid && arready) begin
        read_t read;
        int burst;
        burst = burst_index("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
        if (write_in_flight[burst] != 0) begin
          fail($sformatf("AR at 0x%08h (cycle %0d) while a write to it awaits its response", araddr, cycle));
        end
        if (read_count[burst] + 1 > committed[burst]) begin
          fail($sformatf("AR at 0x%08h (cycle %0d) for frame %0d, but only %0d frames were written back",
                         araddr, cycle, read_count[burst] + 1, committed[burst]));
        end
        read.burst = burst;
        read.lane = 2'(burst >> 4);
        read.error = (read_error_burst >= 0) && (read_error_burst == ar_total);
        read.due = longint'(cycle) + read_latency + jitter();
        read_count[burst]++;
        reads_on_id[arid]++;
        reads_in_flight[read.lane]++;
        if (reads_in_flight[read.lane] > READS_PER_LANE) begin
          fail($sformatf("%0d reads in flight for lane %0d at cycle %0d", reads_in_flight[read.lane], read.lane,
                         cycle));
        end
        if (reads_on_id[arid] > READS_PER_ID) begin
          fail($sformatf("%0d reads in flight on ID %0d at cycle %0d", reads_on_id[arid], arid, cycle));
        end
        if (reads_on_id[arid] > most_reads_on_id[arid]) begin
          most_reads_on_id[arid] = reads_on_id[arid];
        end
        if (reads_in_flight[read.lane] > most_reads_in_flight[read.lane]) begin
          most_reads_in_flight[read.lane] = reads_in_flight[read.lane];
        end
        r_queue[arid].push_back(read);
        ar_total++;
      end

      // Write response
      if (!bvalid || bready) begin
        logic [3:0] pending;
        logic [3:0] ready;
        longint due [4];
        int chosen;
        for (int id = 0; id < 4; id++) begin
          pending[id] = b_queue[id].size() > 0;
          ready[id] = pending[id] && b_queue[id][0].due <= longint'(cycle);
          due[id] = pending[id] ? b_queue[id][0].due : 0;
        end
        chosen = pick_id(pending, ready, due, b_drawn);
        if (chosen >= 0 && chance(b_valid_percent)) begin
          write_t write;
          bit overtaken;
          b_drawn = -1;
          write = b_queue[chosen].pop_front();
          overtaken = 1'b0;
          for (int id = 0; id < 4; id++) begin
            overtaken |= b_queue[id].size() > 0 && b_queue[id][0].serial < write.serial;
          end
          b_overtakes += int'(overtaken);
          writes_open[chosen]--;
          for (int j = 0; j < 16; j++) begin
            words[16 * write.burst + j] = write.data[32 * j +: 32];
          end
          committed[write.burst]++;
          write_in_flight[write.burst]--;
          bvalid <= 1'b1;
          bid <= write.id;
          bresp <= write.error ? SLVERR : OKAY;
          b_errors += int'(write.error);
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read data
      if (rvalid && rready) begin
        r_next_beat[rid] = !r_next_beat[rid];
        if (rlast) begin
          reads_on_id[rid]--;
          reads_in_flight[r_burst[rid].lane]--;
          r_open[rid] = 1'b0;
        end
      end
      if (!rvalid || rready) begin
        logic [3:0] pending;
        logic [3:0] ready;
        longint due [4];
        int chosen;
        for (int id = 0; id < 4; id++) begin
          pending[id] = r_open[id] || r_queue[id].size() > 0;
          ready[id] = r_open[id] || (r_queue[id].size() > 0 && r_queue[id][0].due <= longint'(cycle));
          due[id] = r_open[id] ? 0 : (r_queue[id].size() > 0 ? r_queue[id][0].due : 0);
        end

        // The oldest order sends both beats of a burst together
        chosen = -1;
        if (!random_order) begin
          for (int id = 0; id < 4; id++) begin
            if (r_open[id]) begin
              chosen = id;
            end
          end
        end
        if (chosen < 0) begin
          chosen = pick_id(pending, ready, due, r_drawn);
        end

        if (chosen >= 0 && chance(r_valid_percent)) begin
          r_drawn = -1;
          if (!r_open[chosen]) begin
            r_burst[chosen] = r_queue[chosen].pop_front();
            r_open[chosen] = 1'b1;
            r_errors += int'(r_burst[chosen].error);
          end
          for (int j = 0; j < 8; j++) begin
            rdata[32 * j +: 32] <= words[16 * r_burst[chosen].burst + 8 * int'(r_next_beat[chosen]) + j];
          end
          rid <= 2'(chosen);
          rresp <= r_burst[chosen].error ? SLVERR : OKAY;
          rlast <= r_next_beat[chosen];
          rvalid <= 1'b1;
        end else begin
          rvalid <= 1'b0;
        end
      end

      r_stalls += longint'(rvalid && !rready);
      b_stalls += longint'(bvalid && !bready);

      // Ready signals
      awready <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent);
      arready <= chance(ar_ready_percent);
    end
  end

  // PROTOCOL ASSERTIONS
  // A source holds VALID and its payload until READY, after "SystemVerilog Assertion (SVA) 全面详解", section 7.2.
  a_aw_stable: assert property (@(posedge clk) disable iff (!rst_n)
    awvalid && !awready |=> awvalid && $stable({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos}))
    else $error("BENCH FAIL AW changed before AWREADY");
  a_w_stable: assert property (@(posedge clk) disable iff (!rst_n)
    wvalid && !wready |=> wvalid && $stable({wdata, wstrb, wlast}))
    else $error("BENCH FAIL W changed before WREADY");
  a_ar_stable: assert property (@(posedge clk) disable iff (!rst_n)
    arvalid && !arready |=> arvalid && $stable({arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos}))
    else $error("BENCH FAIL AR changed before ARREADY");
  a_b_stable: assert property (@(posedge clk) disable iff (!rst_n)
    bvalid && !bready |=> bvalid && $stable({bid, bresp}))
    else $error("BENCH FAIL B changed before BREADY");
  a_r_stable: assert property (@(posedge clk) disable iff (!rst_n)
    rvalid && !rready |=> rvalid && $stable({rid, rdata, rresp, rlast}))
    else $error("BENCH FAIL R changed before RREADY");

  // Control signals are never unknown out of reset, with $isunknown from
  // "SystemVerilog Assertion (SVA) 全面详解", section 6.
  a_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({awvalid, wvalid, arvalid, bready, rready}))
    else $error("BENCH FAIL unknown AXI valid or ready");

endmodule
