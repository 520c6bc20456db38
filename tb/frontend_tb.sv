`timescale 1ns/1ps

module frontend_tb;

  import bench_pkg::*;

  localparam int MAX_FRAMES = 4;
  localparam int MAX_ANCHOR_ROWS = 16;
  localparam int PIXEL_LATENCY = 8;   // the specification's 10 edges less the lane's register and write

  // CLOCK AND RESET
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] cycle = 64'd0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 64'd1;
  end

  // DUT SIGNALS
  logic                   scan_en = 1'b0;
  logic [1:0]             scan_in = 2'd0;
  logic [1:0]             scan_out;
  logic                   ing_valid;
  logic                   ing_sof;
  logic                   ing_eol;
  logic [63:0]            ing_data;
  logic                   ing_ready;
  logic                   cfg_valid = 1'b0;
  logic [5:0]             cfg_addr = 6'd0;
  logic [31:0]            cfg_data = 32'd0;
  logic                   cfg_start = 1'b0;
  logic                   pix_valid;
  logic [63:0]            pix_data;
  logic [ROW_W-1:0]       pix_row;
  logic [BEAT_W-1:0]      pix_beat;
  logic                   pix_last;
  logic                   anc_valid;
  logic [6:0]             anc_index;
  logic [COORD_W-1:0]     anc_u;
  logic [COORD_W-1:0]     anc_v;
  logic                   anc_end;
  logic [LANES*ROW_W-1:0] anc_lo;
  logic [LANES*ROW_W-1:0] anc_hi;
  logic [LANES*POS_W-1:0] lb_limit = '0;
  logic [LANES-1:0]       lb_anc_ready = '0;
  logic                   evt_framing;

  frontend dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_sof       (ing_sof),
    .ing_eol       (ing_eol),
    .ing_data      (ing_data),
    .ing_ready     (ing_ready),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_start     (cfg_start),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_row       (pix_row),
    .pix_beat      (pix_beat),
    .pix_last      (pix_last),
    .anc_valid     (anc_valid),
    .anc_index     (anc_index),
    .anc_u         (anc_u),
    .anc_v         (anc_v),
    .anc_end       (anc_end),
    .anc_lo        (anc_lo),
    .anc_hi        (anc_hi),
    .lb_limit      (lb_limit),
    .lb_anc_ready  (lb_anc_ready),
    .evt_framing   (evt_framing)
  );

  ingress_driver ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_sof    (ing_sof),
    .ing_eol    (ing_eol),
    .ing_ready  (ing_ready)
  );

  // CASE DATA
  typedef struct packed {
    logic [5:0]  address;
    logic [31:0] data;
  } cfg_write_t;

  cfg_write_t cfg_writes [$];
  int seed = 0;
  int rows = 8;
  int mask_rows = 1;
  int frames = 1;
  int anchor_rows = 0;
  int expected_errors = 0;
  int black [MAX_FRAMES];
  int clean [MAX_FRAMES];
  int anchor_u [MAX_ANCHOR_ROWS][ANCHORS];
  int anchor_v [MAX_ANCHOR_ROWS][ANCHORS];
  int footprint [MAX_ANCHOR_ROWS][2 * LANES];
  logic signed [15:0] offsets [1024];
  bit framing_case = 1'b0;

  typedef struct {
    int frame;
    int row;                // counted from the first masked row
    int beat;
  } stream_position_t;

  stream_position_t extra_beats [$];
  int error_beats [$];         // stream index of the beat that raises each framing error

  task automatic load(input string name);
    int file;
    string key;
    string rest;
    int a;
    int b;
    int c;
    int d;
    int index;
    logic [31:0] low;
    logic [31:0] value;
    file = $fopen({"tests/cases/", name, ".vec"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.vec", name));
    end
    index = 0;
    low = 32'd0;
    forever begin
      key = "";
      if ($fscanf(file, "%s", key) != 1 || key == "end") begin
        break;
      end
      case (key)
        "config": void'($fscanf(file, "%d %d %d %d %d %d", seed, rows, mask_rows, frames, anchor_rows,
                                expected_errors));
        "cfg": begin
          void'($fscanf(file, "%h %h", a, value));
          cfg_writes.push_back({6'(a), value});

          // Offset table as the bus writes it
          case (6'(a))
            CFG_OFFSET_INDEX: index = int'(value[7:0]);
            CFG_OFFSET_LO: low = value;
            CFG_OFFSET_HI: begin
              offsets[4 * index] = low[15:0];
              offsets[4 * index + 1] = low[31:16];
              offsets[4 * index + 2] = value[15:0];
              offsets[4 * index + 3] = value[31:16];
              index = (index + 1) % 256;
            end
            default: ;
          endcase
        end
        "missing": begin
          void'($fscanf(file, "%d %d %d", a, b, c));
          ingress.missing_frame = a;
          ingress.missing_row = b;
          ingress.missing_beat = c;
          framing_case = 1'b1;
        end
        "extra": begin
          void'($fscanf(file, "%d %d %d", a, b, c));
          extra_beats.push_back('{frame: a, row: b, beat: c});
          framing_case = 1'b1;
        end
        "error": begin
          void'($fscanf(file, "%d", a));
          error_beats.push_back(a);
        end
        "black": begin
          void'($fscanf(file, "%d %d %d", a, b, c));
          black[a] = b;
          clean[a] = c;
        end
        "anchor": begin
          void'($fscanf(file, "%d %d %d %d", a, b, c, d));
          anchor_u[a][b] = c;
          anchor_v[a][b] = d;
        end
        "footprint": begin
          void'($fscanf(file, "%d", a));
          for (int i = 0; i < 2 * LANES; i++) begin
            void'($fscanf(file, "%d", footprint[a][i]));
          end
        end
        "subpixel": begin
          void'($fscanf(file, "%d", a));
          if (a != SUBPIXEL_BITS) begin
            fail($sformatf("%s.vec has SUBPIXEL_BITS %0d, the bench %0d", name, a, SUBPIXEL_BITS));
          end
        end
        default: void'($fgets(rest, file));
      endcase
    end
    $fclose(file);
    if (key != "end" || frames > MAX_FRAMES || anchor_rows > MAX_ANCHOR_ROWS || cfg_writes.size() == 0
        || error_beats.size() != expected_errors) begin
      fail($sformatf("%s.vec is incomplete", name));
    end
  endtask

  // SETTINGS
  bit layer_running = 1'b0;
  logic [31:0] config_random = 32'h5EED_1234;   // noise between configuration writes
  logic [31:0] limit_random = 32'h5EED_5678;
  logic [31:0] ready_random = 32'h5EED_9ABC;

  // Every process draws from its own state, so that the stimulus does not follow the order in
  // which the simulator runs the processes of one clock edge.
  function automatic int random_below(ref logic [31:0] state, input int limit);
    return int'(xorshift(state) % limit);
  endfunction

  // LANE WRITE LIMITS
  // Each emulated lane moves its limit ahead of the pixel front and now and then freezes it for a
  // while, so that ingress must close exactly at the slowest lane's limit. As in the lanes, every
  // limit is 0 in the cycle after cfg_start is taken and opens from row 8 on.
  int limit [LANES];
  int frozen [LANES];
  int pixel_front = 0;   // registered, so the lane limits see it an edge late
  logic start_taken = 1'b0;

  always @(posedge clk) begin
    start_taken <= cfg_start;
    for (int l = 0; l < LANES; l++) begin
      if (!layer_running || start_taken) begin
        limit[l] = 2048 + 256 * l;
        frozen[l] = 0;
      end else if (frozen[l] > 0) begin
        frozen[l]--;
      end else if (random_below(limit_random, 1000) < 3) begin
        frozen[l] = 100 + random_below(limit_random, 1500);
      end else begin
        int target;
        target = pixel_front + 1 + random_below(limit_random, 600);
        limit[l] = target > limit[l] ? target : limit[l];
      end
      lb_limit[POS_W * l +: POS_W] <= start_taken ? '0 : POS_W'(limit[l]);
    end
  end

  function automatic int lowest_limit();
    int lowest;
    lowest = int'(lb_limit[POS_W-1:0]);
    for (int l = 1; l < LANES; l++) begin
      if (int'(lb_limit[POS_W * l +: POS_W]) < lowest) begin
        lowest = int'(lb_limit[POS_W * l +: POS_W]);
      end
    end
    return lowest;
  endfunction

  // ANCHOR READY
  int anchors_checked = 0;
  bit anchors_held = 1'b0;
  int anchor_delay [LANES];
  logic [LANES-1:0] ready_before [2];

  always @(posedge clk) begin
    ready_before[1] <= ready_before[0];
    ready_before[0] <= lb_anc_ready;
    for (int l = 0; l < LANES; l++) begin
      if (!layer_running) begin
        anchor_delay[l] = 0;
        lb_anc_ready[l] <= 1'b0;
      end else if (anchors_held) begin
        lb_anc_ready[l] <= 1'b0;
      end else if (anc_valid && anc_index == 7'd0) begin
        anchor_delay[l] = anchors_checked < anchor_rows ? 20 + random_below(ready_random, 280) : 4;
        lb_anc_ready[l] <= 1'b0;
      end else if (anchor_delay[l] > 0) begin
        anchor_delay[l]--;
      end else begin
        lb_anc_ready[l] <= 1'b1;
      end
    end
  end

  // ANCHOR MONITOR
  int anchor_next = 0;
  longint last_end = -4;

  always @(posedge clk) begin
    if (layer_running && anc_valid) begin
      if (int'(anc_index) != anchor_next) begin
        fail($sformatf("anchor %0d of build row %0d, expected anchor %0d", anc_index, anchors_checked, anchor_next));
      end
      if (anchor_next == 0) begin
        if (ready_before[1] !== '1) begin
          fail($sformatf("build row %0d started at cycle %0d without every lb_anc_ready", anchors_checked, cycle));
        end
        if (longint'(cycle) - last_end < 2) begin
          fail($sformatf("build row %0d started %0d cycles after the previous anc_end", anchors_checked,
                         longint'(cycle) - last_end));
        end
      end
      if (anchors_checked < anchor_rows
          && (anc_u !== COORD_W'(anchor_u[anchors_checked][anchor_next])
              || anc_v !== COORD_W'(anchor_v[anchors_checked][anchor_next]))) begin
        fail($sformatf("row %0d anchor %0d is (%0d, %0d), expected (%0d, %0d)", anchors_checked, anchor_next,
                       $signed(anc_u), $signed(anc_v), anchor_u[anchors_checked][anchor_next],
                       anchor_v[anchors_checked][anchor_next]));
      end
      anchor_next++;
    end
    if (layer_running && anc_end) begin
      if (anchor_next != ANCHORS) begin
        fail($sformatf("anc_end after %0d anchors of build row %0d", anchor_next, anchors_checked));
      end
      if (anchors_checked < anchor_rows) begin
        for (int l = 0; l < LANES; l++) begin
          if (int'(anc_lo[ROW_W * l +: ROW_W]) != footprint[anchors_checked][2 * l]
              || int'(anc_hi[ROW_W * l +: ROW_W]) != footprint[anchors_checked][2 * l + 1]) begin
            fail($sformatf("row %0d lane %0d footprint %0d to %0d, expected %0d to %0d", anchors_checked, l,
                           anc_lo[ROW_W * l +: ROW_W], anc_hi[ROW_W * l +: ROW_W],
                           footprint[anchors_checked][2 * l], footprint[anchors_checked][2 * l + 1]));
          end
        end
      end
      anchors_checked++;
      anchor_next = 0;
      last_end = longint'(cycle);
    end
  end

  // INGRESS ACCEPTANCE
  // After a start in mid-frame the count begins again at the next accepted sof.
  longint accepted_at [$];
  int accepted_count = 0;
  int held_cycles = 0;
  int accept_run = 0;          // accepted beats in a row, up to this edge
  bit awaiting_sof = 1'b0;

  always @(posedge clk) begin
    accept_run = ing_valid && ing_ready ? accept_run + 1 : 0;
    if (layer_running && ing_valid && !ing_ready) begin
      held_cycles++;
    end
    if (ing_valid && ing_ready && ing_sof) begin
      awaiting_sof = 1'b0;
    end
    if (layer_running && ing_valid && ing_ready && !framing_case && !awaiting_sof) begin
      int row;
      row = (accepted_count / 256) % (mask_rows + rows);
      if (accepted_count < frames * (mask_rows + rows) * 256 && row >= mask_rows) begin
        accepted_at.push_back(longint'(cycle));
      end
      accepted_count++;
    end
  end

  // PIXEL BUS MONITOR
  int pixel_count = 0;
  int pixel_run = 0;           // pixel beats in a row, up to this edge
  longint restarted = -1;      // cycle of the last start in mid-frame
  int frames_seen = 0;
  int framing_errors = 0;
  int latency = -1;

  function automatic logic [63:0] expected_beat(input int frame, input int row, input int beat);
    logic [63:0] data;
    for (int i = 0; i < 4; i++) begin
      int column;
      int value;
      column = 4 * beat + i;
      value = (int'(active_pixel(frame, row, column, seed)) << 4) - black[frame] - int'(offsets[column]);
      value = value < 0 ? 0 : (value > 65535 ? 65535 : value);
      data[16 * i +: 16] = 16'(value);
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!layer_running) begin
      pixel_front <= 0;
    end
    if (rst_n && evt_framing) begin
      framing_errors++;
    end
    pixel_run = pix_valid ? pixel_run + 1 : 0;
    if (rst_n && pix_valid && awaiting_sof) begin
      fail($sformatf("pixel beat (row %0d beat %0d) %0d cycles after the layer start, before the next frame",
                     pix_row, pix_beat, longint'(cycle) - restarted));
    end
    if (rst_n && pix_valid) begin
      int frame;
      int row;
      int beat;
      int position;
      frame = pixel_count / (rows * 256);
      row = (pixel_count / 256) % rows;
      beat = pixel_count % 256;
      position = (frame * rows + row) * 256 + beat;
      if (frame >= frames) begin
        fail($sformatf("pixel beat (row %0d beat %0d) after the layer's %0d frames", pix_row, pix_beat, frames));
      end
      if (int'(pix_row) != frame * rows + row || int'(pix_beat) != beat) begin
        fail($sformatf("pixel beat row %0d beat %0d, expected row %0d beat %0d", pix_row, pix_beat,
                       frame * rows + row, beat));
      end
      if (pix_last !== (row == rows - 1 && beat == 255)) begin
        fail($sformatf("pix_last %0d at row %0d beat %0d", pix_last, pix_row, pix_beat));
      end
      if (clean[frame] != 0 && pix_data !== expected_beat(frame, row, beat)) begin
        fail($sformatf("frame %0d row %0d beat %0d pixels %016h, expected %016h", frame, row, beat, pix_data,
                       expected_beat(frame, row, beat)));
      end

      // An accepted active beat never waits, so every beat takes the same number of cycles
      if (!framing_case) begin
        longint taken;
        if (accepted_at.size() == 0) begin
          fail($sformatf("pixel beat at row %0d beat %0d was never accepted", pix_row, pix_beat));
        end
        taken = longint'(cycle) - accepted_at.pop_front();
        if (latency < 0) begin
          latency = int'(taken);
          $display("ingress to pixel bus: %0d cycles", latency);
        end
        if (taken != longint'(latency) || latency > PIXEL_LATENCY) begin
          fail($sformatf("row %0d beat %0d took %0d cycles from ingress, the first took %0d", pix_row, pix_beat,
                         taken, latency));
        end
      end
      if (pix_last) begin
        frames_seen++;
      end
      pixel_count++;
      pixel_front <= position + 1;
    end
  end

  // OUTPUTS IN RESET AND BETWEEN LAYERS
  // ing_ready is on the port reset and is judged from the second edge of a reset. The logic enters
  // reset an edge later and its outputs are flops, so they are judged from the third edge until the
  // next cfg_start, because a reset abandons the running layer.
  int reset_edges = 0;
  bit outputs_quiet = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 1 && ing_ready) begin
        fail($sformatf("ing_ready high in cycle %0d of a reset", reset_edges + 1));
      end
      if (reset_edges >= 2) begin
        outputs_quiet = 1'b1;
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (cfg_start) begin
      outputs_quiet = 1'b0;
    end
    if (outputs_quiet && (pix_valid || anc_valid || anc_end || evt_framing)) begin
      string phase;
      phase = "in reset";
      if (rst_n) begin
        phase = "between a reset and the next layer start";
      end
      fail($sformatf("pix_valid %0d anc_valid %0d anc_end %0d evt_framing %0d at cycle %0d, %s", pix_valid,
                     anc_valid, anc_end, evt_framing, cycle, phase));
    end
  end

  // EXTRA BEATS
  // The ingress driver repeats one beat at a time, so the next one is armed at the falling edge after
  // the driver has moved past the previous one.
  int extra_armed = -1;

  function automatic int stream_index(input int frame, input int row, input int beat);
    return (frame * (mask_rows + rows) + row) * 256 + beat;
  endfunction

  always @(negedge clk) begin
    if (extra_beats.size() > 0 && stream_index(ingress.frame, ingress.row, ingress.beat) > extra_armed) begin
      stream_position_t next;
      next = extra_beats.pop_front();
      ingress.extra_frame = next.frame;
      ingress.extra_row = next.row;
      ingress.extra_beat = next.beat;
      extra_armed = stream_index(next.frame, next.row, next.beat);
    end
  end

  // FRAMING ERRORS
  // Each evt_framing pulse answers the oldest error of the case that is not yet reported, so a gap
  // reported twice fails at its second pulse. Cycles in which ingress is held are not counted,
  // because a beat right behind an early ing_sof waits in the ingress buffer until its frame is done.
  localparam int FRAMING_LATENCY = 3;   // open ingress cycles allowed from acceptance to the pulse
  int stream_beats = 0;        // beats accepted since the stream started
  int error_next = 0;
  int pending_beats [$];       // accepted error beats not yet reported
  int pending_waits [$];

  always @(posedge clk) begin
    foreach (pending_waits[i]) begin
      pending_waits[i] += int'(ing_ready);
    end

    if (rst_n && evt_framing) begin
      if (pending_beats.size() == 0) begin
        fail($sformatf("evt_framing at cycle %0d with no framing error outstanding, %0d beats into the stream",
                       cycle, stream_beats));
      end
      void'(pending_beats.pop_front());
      void'(pending_waits.pop_front());
    end

    if (ing_valid && ing_ready) begin
      while (error_next < error_beats.size() && error_beats[error_next] == stream_beats) begin
        pending_beats.push_back(stream_beats);
        pending_waits.push_back(0);
        error_next++;
      end
      stream_beats++;
    end

    if (pending_waits.size() > 0 && pending_waits[0] > FRAMING_LATENCY) begin
      fail($sformatf("no evt_framing for the framing error of stream beat %0d by cycle %0d", pending_beats[0],
                     cycle));
    end
  end

  task automatic start_stream();
    stream_beats = 0;
    error_next = 0;
    pending_beats.delete();
    pending_waits.delete();
    ingress.start(seed, frames + 1, rows, mask_rows);
  endtask

  // PORT ASSERTIONS
  // No beat beyond the slowest lane's limit, written with |-> as in "SVA(system verilog assertions)基础", section 6.
  a_within_limit: assert property (@(posedge clk) disable iff (!rst_n)
    pix_valid |-> int'({pix_row, pix_beat}) < lowest_limit())
    else $error("BENCH FAIL pixel beat at row %0d beat %0d beyond a lane's limit", pix_row, pix_beat);

  a_anchor_end: assert property (@(posedge clk) disable iff (!rst_n)
    anc_valid && anc_index == 7'd64 |=> anc_end)
    else $error("BENCH FAIL anc_end not one cycle after anchor 64");

  a_end_alone: assert property (@(posedge clk) disable iff (!rst_n)
    anc_end |-> !anc_valid)
    else $error("BENCH FAIL anc_end together with an anchor");

  // With $isunknown from "SystemVerilog Assertion (SVA) 全面详解", section 6.
  a_outputs_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({pix_valid, anc_valid, anc_end, evt_framing, ing_ready}))
    else $error("BENCH FAIL unknown front-end control output");

  // LAYER START
  // The initial process and its tasks drive the front end at the falling edge. Verilator runs their
  // non-blocking assignments as blocking ones, which at the rising edge race the front end's flops.
  task automatic start_layer(input bit at_once = 1'b0);
    anchors_checked = 0;
    anchor_next = 0;
    last_end = -4;
    accepted_at.delete();
    accepted_count = 0;
    pixel_count = 0;
    frames_seen = 0;
    framing_errors = 0;
    latency = -1;
    if (!at_once) begin
      repeat (2) @(negedge clk);
    end

    // Configuration, offset table included, then the layer start. Idle cycles between writes carry
    // noise on cfg_addr and cfg_data, which the front end must ignore. With at_once the first write
    // goes in the first cycle after a reset.
    foreach (cfg_writes[i]) begin
      repeat (at_once && i == 0 ? 0 : xorshift(config_random) % 3) begin
        cfg_valid <= 1'b0;
        cfg_addr <= 6'(xorshift(config_random));
        cfg_data <= xorshift(config_random);
        @(negedge clk);
      end
      cfg_valid <= 1'b1;
      cfg_addr <= cfg_writes[i].address;
      cfg_data <= cfg_writes[i].data;
      @(negedge clk);
    end
    cfg_valid <= 1'b0;
    cfg_start <= 1'b1;
    @(negedge clk);
    cfg_start <= 1'b0;
    layer_running = 1'b1;
    repeat (8) @(negedge clk);
    start_stream();
  endtask

  // LAYER START IN MID-FRAME
  // The layer starts again while ingress beats of its second frame fill the framing, correction and
  // pixel-bus stages. Anchor rows are held back first, so that no anchor row is cut short. The beat
  // that leaves on the edge that takes cfg_start is the last of the abandoned frame, and the lanes
  // drop it. The rest of that frame keeps arriving for a while, and the stream then begins again.
  task automatic restart_layer();
    longint limit_cycles;
    int in_flight;
    limit_cycles = longint'(cycle) + 40_000;
    while (pixel_count < rows * 256 + 3 * 256) begin
      if (longint'(cycle) > limit_cycles) begin
        fail($sformatf("watchdog: %0d pixel beats before the layer start in mid-frame", pixel_count));
      end
      @(negedge clk);
    end
    anchors_held = 1'b1;
    repeat (400) @(negedge clk);
    while (anchor_next != 0 || pixel_run < 4 || accept_run < 4) begin
      if (longint'(cycle) > limit_cycles) begin
        fail("watchdog: no cycle for the layer start in mid-frame");
      end
      @(negedge clk);
    end
    cfg_start <= 1'b1;
    @(negedge clk);
    cfg_start <= 1'b0;
    restarted = longint'(cycle);
    @(negedge clk);

    // Active beats accepted but not yet on the pixel bus
    in_flight = accepted_at.size();
    if (in_flight < 3) begin
      fail($sformatf("layer start in mid-frame with only %0d beats in flight", in_flight));
    end
    $display("%s: layer start at cycle %0d after %0d pixel beats, %0d beats in flight", case_name, restarted,
             pixel_count, in_flight);
    awaiting_sof = 1'b1;
    anchors_held = 1'b0;
    anchors_checked = 0;
    anchor_next = 0;
    last_end = -4;
    accepted_at.delete();
    accepted_count = 0;
    pixel_count = 0;
    pixel_front <= 0;
    frames_seen = 0;
    framing_errors = 0;
    repeat (300) @(negedge clk);
    ingress.stop(4096);
    start_stream();
  endtask

  // RUN
  string case_name = "frontend_pixels";

  initial begin
    int run_seed;
    longint limit_cycles;
    run_seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", run_seed));
    config_random = seed_state(run_seed, 21);
    limit_random = seed_state(run_seed, 23);
    ready_random = seed_state(run_seed, 24);
    ingress.random_state = seed_state(run_seed, 22);
    ingress.masked_bumps = 1'b1;
    if ($test$plusargs("gaps")) begin
      ingress.gap_percent = 10;
      ingress.gap_longest = 6;
    end
    load(case_name);

    // Power-up reset of the specification's minimum length (100 ns)
    repeat (int'($ceil(100.0 / period_ns))) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    start_layer();
    if ($test$plusargs("restart")) begin
      restart_layer();
    end

    // A reset of the specification's minimum length (100 ns) in the middle of the first frame, after
    // which the layer runs again from the start
    if ($test$plusargs("reset")) begin
      limit_cycles = longint'(cycle) + 40_000 * frames + 20_000;
      while (pixel_count < 1500 && longint'(cycle) < limit_cycles) begin
        @(negedge clk);
      end
      if (pixel_count < 1500) begin
        fail($sformatf("watchdog: %0d pixel beats before the reset", pixel_count));
      end
      $display("%s: reset at cycle %0d after %0d pixel beats", case_name, cycle, pixel_count);
      rst_n <= 1'b0;
      layer_running = 1'b0;
      repeat (int'($ceil(100.0 / period_ns))) @(negedge clk);
      rst_n <= 1'b1;
      fork
        ingress.stop(4096);
        start_layer(1'b1);
      join
    end

    limit_cycles = longint'(cycle) + 40_000 * frames + 20_000;
    while ((frames_seen < frames || anchors_checked < anchor_rows || ingress.frame <= frames)
           && longint'(cycle) < limit_cycles) begin
      @(negedge clk);
    end
    if (frames_seen < frames || anchors_checked < anchor_rows || ingress.frame <= frames) begin
      fail($sformatf("watchdog: %0d of %0d frames, %0d of %0d anchor rows, ingress at frame %0d row %0d",
                     frames_seen, frames, anchors_checked, anchor_rows, ingress.frame, ingress.row));
    end
    repeat (100) @(negedge clk);
    if (framing_errors != expected_errors) begin
      fail($sformatf("%0d framing errors, expected %0d", framing_errors, expected_errors));
    end
    if (pixel_count != frames * rows * 256) begin
      fail($sformatf("%0d pixel beats, expected %0d", pixel_count, frames * rows * 256));
    end
    $display("%s: %0d frames, %0d anchor rows, %0d framing errors, ingress held on %0d cycles", case_name,
             frames_seen, anchors_checked, framing_errors, held_cycles);
    $display("FIGURE cycles %0d", cycle);
    pass();
  end

endmodule
