`timescale 1ns/1ps

module lane_tb;

  import bench_pkg::*;

  localparam int MAX_ANCHOR_ROWS = 64;
  localparam int MAX_PAIRS = 8;
  localparam int WORDS = 256;
  localparam int DRAIN_LEAD = 4;

  // CLOCK AND RESET
  real period_ns = 0.943;
  // The specification's minimum reset length (Resets): 100 ns, in whole clock cycles
  function automatic int reset_cycles();
    return int'($ceil(100.0 / period_ns));
  endfunction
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
  logic               scan_en = 1'b0;
  logic [1:0]         scan_in = 2'd0;
  logic [1:0]         scan_out;
  logic [1:0]         lane_id = 2'd0;
  logic               cfg_valid = 1'b0;
  logic [5:0]         cfg_addr = 6'd0;
  logic [31:0]        cfg_data = 32'd0;
  logic               cfg_start = 1'b0;
  logic               pix_valid = 1'b0;
  logic [63:0]        pix_data = 64'd0;
  logic [ROW_W-1:0]   pix_row = '0;
  logic [BEAT_W-1:0]  pix_beat = '0;
  logic               pix_last = 1'b0;
  logic               anc_valid = 1'b0;
  logic [6:0]         anc_index = 7'd0;
  logic [COORD_W-1:0] anc_u = '0;
  logic [COORD_W-1:0] anc_v = '0;
  logic               anc_end = 1'b0;
  logic [ROW_W-1:0]   anc_lo = '0;
  logic [ROW_W-1:0]   anc_hi = '0;
  logic [POS_W-1:0]   lb_limit;
  logic               lb_anc_ready;
  logic               drain_valid;
  logic [63:0]        drain_data;
  logic               drain_ready = 1'b0;
  logic               drain_ready_before = 1'b0;   // drain_ready of the previous cycle
  logic               fill_valid = 1'b0;
  logic [63:0]        fill_data = 64'd0;
  logic               fill_ready;
  logic [FRAME_W-1:0] band_drain_frame;
  logic [PAIR_W-1:0]  band_drain_pair;
  logic               band_fill_open;
  logic [FRAME_W-1:0] band_fill_frame;
  logic [PAIR_W-1:0]  band_fill_pair;
  logic [8:0]         band_fill_credit;
  logic               band_done;
  logic               evt_footprint;

  lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lane_id           (lane_id),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_start         (cfg_start),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_row           (pix_row),
    .pix_beat          (pix_beat),
    .pix_last          (pix_last),
    .anc_valid         (anc_valid),
    .anc_index         (anc_index),
    .anc_u             (anc_u),
    .anc_v             (anc_v),
    .anc_end           (anc_end),
    .anc_lo            (anc_lo),
    .anc_hi            (anc_hi),
    .lb_limit          (lb_limit),
    .lb_anc_ready      (lb_anc_ready),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_ready       (drain_ready),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_ready        (fill_ready),
    .band_drain_frame  (band_drain_frame),
    .band_drain_pair   (band_drain_pair),
    .band_fill_open    (band_fill_open),
    .band_fill_frame   (band_fill_frame),
    .band_fill_pair    (band_fill_pair),
    .band_fill_credit  (band_fill_credit),
    .band_done         (band_done),
    .evt_footprint     (evt_footprint)
  );

  // CASE DATA
  typedef struct packed {
    logic [5:0]  address;
    logic [31:0] data;
  } cfg_write_t;

  cfg_write_t cfg_writes [$];
  int lane_number = 0;
  int rows = 1024;
  int frames = 1;
  int source_rows = 0;
  int pairs = 0;
  int expected_errors = 0;
  int whole_layer = 0;
  bit whole_run = 1'b0;
  int total_pairs = 0;
  int anchor_u [MAX_ANCHOR_ROWS][ANCHORS];
  int anchor_v [MAX_ANCHOR_ROWS][ANCHORS];
  int footprint_lo [MAX_ANCHOR_ROWS];
  int footprint_hi [MAX_ANCHOR_ROWS];
  int anchor_rows = 0;
  logic [63:0] pixels [int];            // by row * 256 + beat, window beats of the rows that are read
  int first_beat = -1;
  logic [63:0] fills [MAX_PAIRS][WORDS];
  logic [63:0] drains [int];            // by (frame * 512 + pair) * 256 + word
  logic [63:0] drained_words [512][WORDS];

  task automatic load(input string name);
    int file;
    string key;
    string rest;
    int a;
    int b;
    int c;
    int d;
    logic [63:0] value;
    file = $fopen({"tests/cases/", name, ".vec"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.vec", name));
    end
    for (int p = 0; p < MAX_PAIRS; p++) begin
      for (int w = 0; w < WORDS; w++) begin
        fills[p][w] = 64'd0;
      end
    end
    forever begin
      key = "";
      if ($fscanf(file, "%s", key) != 1 || key == "end") begin
        break;
      end
      case (key)
        "config": void'($fscanf(file, "%d %d %d %d %d %d %d", lane_number, rows, frames, source_rows, pairs,
                                expected_errors, whole_layer));
        "cfg": begin
          void'($fscanf(file, "%h %h", a, value));
          cfg_writes.push_back({6'(a), value[31:0]});
        end
        "anchor": begin
          void'($fscanf(file, "%d %d %d %d", a, b, c, d));
          if (a >= MAX_ANCHOR_ROWS || b >= ANCHORS) begin
            fail($sformatf("%s.vec anchor %0d of row %0d is beyond the bench's tables", name, b, a));
          end
          anchor_u[a][b] = c;
          anchor_v[a][b] = d;
          anchor_rows = a + 1;
        end
        "footprint": begin
          void'($fscanf(file, "%d %d %d", a, b, c));
          if (a >= MAX_ANCHOR_ROWS) begin
            fail($sformatf("%s.vec footprint of row %0d is beyond the bench's tables", name, a));
          end
          footprint_lo[a] = b;
          footprint_hi[a] = c;
        end
        "pixel": begin
          void'($fscanf(file, "%d %d %h", a, b, value));
          if (first_beat < 0) begin
            first_beat = b;
          end
          pixels[a * 256 + b] = value;
        end
        "fill": begin
          void'($fscanf(file, "%d %d %h", a, b, value));
          fills[a][b] = value;
        end
        "drain": begin
          void'($fscanf(file, "%d %d %h", a, b, value));
          drains[a * WORDS + b] = value;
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
    if (key != "end" || pairs == 0 || pairs > MAX_PAIRS || first_beat < 0 || anchor_rows == 0) begin
      fail($sformatf("%s.vec is incomplete", name));
    end
  endtask

  // STIMULUS SETTINGS
  int stall_percent = 0;
  logic [31:0] random_state = 32'h0BAD_CAFE;

  function automatic bit stall();
    return stall_percent > 0 && (xorshift(random_state) % 100) < stall_percent;
  endfunction

  // LAYER START
  longint started = 0;
  bit layer_running = 1'b0;
  bit between_layers = 1'b1;
  int pixel_row = 0;
  int pixel_beat = 0;
  bit tail_running = 1'b0;     // pixel bus beats after the last layer's rows
  int pixel_delay = 0;
  longint pixels_from = 0;

  // The lane holds its own copy of each setting, with the register map's reset value
  function automatic logic [31:0] reset_value(input logic [5:0] address);
    case (address)
      6'h04: return 32'd1024;
      6'h05: return 32'd1;
      6'h06: return 32'd1;
      6'h09: return 32'd128;
      6'h0A: return 32'd384;
      6'h0B: return 32'd512;
      6'h10, 6'h14: return 32'h1000_0000;
      6'h18: return 32'h4000_0000;
      default: return 32'd0;
    endcase
  endfunction

  // The initial process and its tasks drive the lane's inputs at the falling edge. Verilator runs
  // their non-blocking assignments as blocking ones, which at the rising edge race the lane's flops.
  // After a reset, settings that equal their reset value are left out and the rest go in reverse order,
  // the first in the cycle after the reset ends.
  task automatic configure(input bit from_reset);
    cfg_write_t writes [$];
    foreach (cfg_writes[i]) begin
      cfg_write_t write;
      write = cfg_writes[i];
      if (write.address == CFG_FRAMES) begin
        write.data = 32'(frames);
      end
      if (!from_reset) begin
        writes.push_back(write);
      end else if (write.data != reset_value(write.address)) begin
        writes.push_front(write);
      end
    end

    if (!from_reset) begin
      repeat (2) @(negedge clk);
    end
    foreach (writes[i]) begin
      @(negedge clk);
      cfg_valid <= 1'b1;
      cfg_addr <= writes[i].address;
      cfg_data <= writes[i].data;
    end
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_start <= 1'b1;
    between_layers = 1'b0;
    @(negedge clk);
    cfg_start <= 1'b0;
    if (tail_running) begin
      $display("%s: layer start with row %0d beat %0d the last beat on the pixel bus", case_name, pix_row, pix_beat);
    end
    tail_running = 1'b0;
    pixel_row = 0;
    pixel_beat = 0;
    pixels_from = longint'(cycle) + longint'(pixel_delay);
    repeat (4) @(negedge clk);
    layer_running = 1'b1;
  endtask

  // ANCHOR BUS
  // A row starts only with lb_anc_ready high, sampled at least two cycles after the previous anc_end.
  int anchor_row = 0;
  int anchor_next = 0;
  int anchor_wait = 0;
  int anchor_total = 0;

  // Rows after the listed ones use the identity homography, whose footprint is the row itself
  function automatic int identity_row(input int row, input int above);
    int frame;
    int y;
    frame = row / 1024;
    y = row % 1024 + above;
    return frame * rows + (y < rows - 1 ? y : rows - 1);
  endfunction

  always @(posedge clk) begin
    anc_valid <= 1'b0;
    anc_end <= 1'b0;
    if (layer_running) begin
      if (anchor_wait > 0) begin
        anchor_wait--;
      end else if (anchor_next == ANCHORS) begin
        anc_end <= 1'b1;
        if (anchor_row < anchor_rows) begin
          anc_lo <= ROW_W'(footprint_lo[anchor_row]);
          anc_hi <= ROW_W'(footprint_hi[anchor_row]);
        end else begin
          anc_lo <= ROW_W'(identity_row(anchor_row, 0));
          anc_hi <= ROW_W'(identity_row(anchor_row, 1));
        end
        anchor_row++;
        anchor_next = 0;
        anchor_wait = 2;
      end else if (anchor_row < anchor_total && (anchor_next > 0 || lb_anc_ready)) begin
        if (anchor_next == ANCHORS - 1 || !stall()) begin
          anc_valid <= 1'b1;
          anc_index <= 7'(anchor_next);
          if (anchor_row < anchor_rows) begin
            anc_u <= COORD_W'(anchor_u[anchor_row][anchor_next]);
            anc_v <= COORD_W'(anchor_v[anchor_row][anchor_next]);
          end else begin
            anc_u <= COORD_W'((16 * anchor_next) << SUBPIXEL_BITS);
            anc_v <= COORD_W'((anchor_row % 1024) << SUBPIXEL_BITS);
          end
          anchor_next++;
        end
      end
    end
  end

  // PIXEL BUS
  // With tail_running the bus goes on past the layer's rows with noise, as the front end does when
  // DONE comes before the last rows of a frame have arrived. The next layer start ends it, and its
  // last beat is on the bus in the cycle after cfg_start, as the last one that the front end can
  // send. A layer's own rows can be held back by pixel_delay cycles, as they wait for the next
  // frame's masked rows.
  always @(posedge clk) begin
    pix_valid <= 1'b0;
    if (((layer_running && pixel_row < source_rows && longint'(cycle) >= pixels_from) || tail_running)
        && (pixel_row * 256 + pixel_beat) < int'(lb_limit) && !stall()) begin
      pix_valid <= 1'b1;
      pix_row <= ROW_W'(pixel_row);
      pix_beat <= BEAT_W'(pixel_beat);
      pix_last <= whole_run && !tail_running && pixel_row % rows == rows - 1 && pixel_beat == 255;
      if (pixels.exists(pixel_row * 256 + pixel_beat)) begin
        pix_data <= pixels[pixel_row * 256 + pixel_beat];
      end else begin
        pix_data <= {xorshift(random_state), xorshift(random_state)};
      end
      pixel_beat++;
      if (pixel_beat == 256) begin
        pixel_beat = 0;
        pixel_row++;
      end
    end
  end

  // FILL PORT
  // The fill of HELD_PAIR waits until the pixel bus has stood at lb_limit for a while, so that the
  // rows after it are paced by the write limit rather than by the pixel bus.
  localparam int HELD_PAIR = 2;
  localparam int HOLD_CYCLES = 64;

  int fill_pair = 0;
  int fill_word = 0;
  int drained [MAX_PAIRS];
  int blocked_cycles = 0;
  longint held_filled = -1;

  longint fill_first = 0;

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      if (fill_word == 0) begin
        fill_first = longint'(cycle);
      end
      fill_word++;
      if (fill_word == WORDS && fill_pair >= 4 && fill_pair < pairs) begin
        $display("pair %0d filled in %0d cycles", fill_pair, longint'(cycle) - fill_first + 1);
      end
      if (fill_word == WORDS) begin
        if (fill_pair == HELD_PAIR) begin
          held_filled = longint'(cycle);
        end
        fill_word = 0;
        fill_pair++;
      end
    end
    if (layer_running && (pixel_row >= source_rows || pixel_row * 256 + pixel_beat >= int'(lb_limit))) begin
      blocked_cycles++;
    end else begin
      blocked_cycles = 0;
    end
    if (!fill_valid || fill_ready || !layer_running) begin
      fill_valid <= 1'b0;
      if (layer_running && fill_pair < total_pairs && band_fill_open && int'(band_fill_pair) == fill_pair % 512
          && fill_word < int'(band_fill_credit) && (fill_pair != HELD_PAIR || blocked_cycles >= HOLD_CYCLES)
          && !stall()) begin
        fill_valid <= 1'b1;

        // A later frame starts from what the previous frame drained
        if (fill_pair >= 512) begin
          fill_data <= drained_words[fill_pair % 512][fill_word];
        end else if (fill_pair < MAX_PAIRS) begin
          fill_data <= fills[fill_pair][fill_word];
        end else begin
          fill_data <= 64'd0;
        end
      end
    end
  end

  // DRAIN PORT
  // The lane registers drain_ready before use, so a word is taken in a cycle in which drain_valid
  // is high and drain_ready was high in the cycle before.
  localparam int RESET_SWEEP = 48;

  int drain_pair = 0;
  int drain_word = 0;
  longint pair_one_drain = 0;   // cycles from cfg_start to pair 1's first drain word
  bit pair_one_seen = 1'b0;
  int footprint_errors = 0;
  longint last_drain = 0;

  always @(posedge clk) begin
    if (drain_valid && drain_pair == 1 && drain_word == 0 && layer_running && !pair_one_seen) begin
      pair_one_drain = longint'(cycle) - started;
      pair_one_seen = 1'b1;
    end
    if (drain_valid && drain_ready_before) begin
      logic [63:0] expected;
      if (drain_pair >= total_pairs) begin
        fail($sformatf("pair %0d drained, but it was never filled", band_drain_pair));
      end
      if (int'(band_drain_frame) != drain_pair / 512 || int'(band_drain_pair) != drain_pair % 512) begin
        fail($sformatf("drain tagged frame %0d pair %0d, expected frame %0d pair %0d",
                       band_drain_frame, band_drain_pair, drain_pair / 512, drain_pair % 512));
      end
      expected = drains.exists(drain_pair * WORDS + drain_word) ? drains[drain_pair * WORDS + drain_word] : 64'd0;
      if (drain_data !== expected) begin
        fail($sformatf("pair %0d word %0d drained as %016h, expected %016h at cycle %0d",
                       drain_pair, drain_word, drain_data, expected, cycle));
      end
      if (band_done !== 1'b0) begin
        fail($sformatf("band_done set while pair %0d drains", drain_pair));
      end
      drained[drain_pair % MAX_PAIRS]++;
      drained_words[drain_pair % 512][drain_word] = drain_data;
      last_drain = longint'(cycle);
      drain_word++;
      if (drain_word == WORDS) begin
        if (drain_pair % 512 < pairs) begin
          $display("frame %0d pair %0d drained at cycle %0d", drain_pair / 512, drain_pair % 512, cycle);
        end
        drain_word = 0;
        drain_pair++;
        drained[(drain_pair + 3) % MAX_PAIRS] = 0;
      end
    end
    // Fill credit may lead the drain port only by the words already read into the drain pipeline
    if (layer_running && band_fill_open) begin
      int pair;
      pair = int'(band_fill_frame) * 512 + int'(band_fill_pair);
      if (pair >= 512 * frames) begin
        fail($sformatf("fill opened for frame %0d pair %0d at cycle %0d", band_fill_frame, band_fill_pair, cycle));
      end
      if (pair > fill_pair) begin
        fail($sformatf("fill of pair %0d opened before pair %0d was filled", pair, fill_pair));
      end
      if (band_fill_credit > 9'd256
          || (pair >= 4 && int'(band_fill_credit) > drained[(pair - 4) % MAX_PAIRS] + DRAIN_LEAD)) begin
        fail($sformatf("fill credit %0d for pair %0d with %0d words of pair %0d drained at cycle %0d",
                       band_fill_credit, pair, drained[(pair + 4) % MAX_PAIRS], pair - 4, cycle));
      end
    end
    drain_ready_before <= drain_ready;
    drain_ready <= layer_running && !stall();
    if (layer_running && evt_footprint) begin
      footprint_errors++;
    end
  end

  // WRITE LIMIT AGAINST THE RULE
  // Build row 2 HELD_PAIR cannot start before its pair is filled, and the gather takes at most one
  // pixel a cycle. The furthest pixel that it can have passed therefore bounds lb_limit from above,
  // for the two rows of that pair. GATHER_LEAD covers the lane's own pipeline.
  localparam int GATHER_LEAD = 8;

  function automatic int pixel_column(input int row, input int pixel);
    int j;
    longint fine;
    j = 16 * lane_number + pixel / 16;
    fine = (longint'(anchor_u[row][j]) <<< 4)
           + longint'(pixel % 16) * longint'(anchor_u[row][j + 1] - anchor_u[row][j]);
    return int'(fine >>> (SUBPIXEL_BITS + 4));
  endfunction

  function automatic int lowest_row(input int row);
    return row < anchor_rows ? footprint_lo[row] : identity_row(row, 0);
  endfunction

  function automatic longint limit_bound(input int furthest);
    int row;
    int pixel;
    int column;
    int beats;
    row = 2 * HELD_PAIR + furthest / 256;
    pixel = furthest % 256;
    if (pixel == 255) begin
      return longint'(lowest_row(row + 1) + 8) * 256;
    end

    // Beats below the next pixel's column, and every beat outside the window, are passed
    column = pixel_column(row, pixel + 1);
    beats = column < 0 ? 0 : column > 1023 ? 256 : column / 4;
    if (beats < first_beat) begin
      beats = first_beat;
    end
    if (beats >= first_beat + 128) begin
      return longint'(lowest_row(row + 1) + 8) * 256;
    end
    return longint'(lowest_row(row) + 8) * 256 + beats;
  endfunction

  always @(posedge clk) begin
    if (layer_running && held_filled >= 0 && 2 * HELD_PAIR + 2 < anchor_rows) begin
      longint furthest;
      furthest = longint'(cycle) - held_filled + GATHER_LEAD;
      if (furthest < 512 && longint'(lb_limit) > limit_bound(int'(furthest))) begin
        fail($sformatf("lb_limit %0d (row %0d beat %0d) at cycle %0d, %0d cycles after pair %0d was filled, above %0d",
                       lb_limit, lb_limit >> 8, lb_limit[7:0], cycle, longint'(cycle) - held_filled, HELD_PAIR,
                       limit_bound(int'(furthest))));
      end
    end
  end

  // PORT ASSERTIONS
  // Drain words and their tags hold until taken, as in "SystemVerilog Assertion (SVA) 全面详解", section 7.2.
  a_drain_stable: assert property (@(posedge clk) disable iff (!rst_n)
    drain_valid && !drain_ready_before |=> drain_valid && $stable({drain_data, band_drain_frame, band_drain_pair}))
    else $error("BENCH FAIL drain word changed before drain_ready");

  a_fill_stable: assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid && !fill_ready |=> fill_valid && $stable(fill_data))
    else $error("BENCH FAIL fill word changed before fill_ready");

  // The write limit never falls during a layer, using $past from "SVA(system verilog assertions)基础", section 6.
  a_limit_rises: assert property (@(posedge clk) disable iff (!layer_running)
    lb_limit >= $past(lb_limit))
    else $error("BENCH FAIL lb_limit fell from %0d to %0d", $past(lb_limit), lb_limit);

  a_anchor_ready: assert property (@(posedge clk) disable iff (!layer_running)
    $past(anc_valid && anc_index == 7'd0, 2) |-> !lb_anc_ready)
    else $error("BENCH FAIL lb_anc_ready still high two cycles after anchor 0");

  // No fill is expected before a layer starts or after its last pair
  a_no_fill_between_layers: assert property (@(posedge clk) disable iff (!rst_n)
    between_layers |-> !band_fill_open)
    else $error("BENCH FAIL band_fill_open for frame %0d pair %0d outside a layer", band_fill_frame, band_fill_pair);

  a_no_drain_between_layers: assert property (@(posedge clk) disable iff (!rst_n)
    between_layers |-> !drain_valid && !evt_footprint)
    else $error("BENCH FAIL drain_valid or evt_footprint outside a layer");

  a_outputs_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({drain_valid, fill_ready, lb_anc_ready, band_fill_open, band_done, evt_footprint}))
    else $error("BENCH FAIL unknown lane control output");

  // LAYER RUN
  function automatic int random_below(input int limit);
    return int'(xorshift(random_state) % limit);
  endfunction

  task automatic run_layer(input bit whole, input int layer_frames, input int reset_after, input bit from_reset);
    layer_running = 1'b0;
    whole_run = whole;
    frames = layer_frames;
    anchor_row = 0;
    anchor_next = 0;
    anchor_wait = 0;
    fill_pair = 0;
    fill_word = 0;
    blocked_cycles = 0;
    held_filled = -1;
    pair_one_seen = 1'b0;
    drain_pair = 0;
    drain_word = 0;
    footprint_errors = 0;
    for (int p = 0; p < MAX_PAIRS; p++) begin
      drained[p] = 0;
    end
    total_pairs = whole ? 512 * frames : pairs;
    anchor_total = whole ? 1024 * frames : anchor_rows;
    watchdog = longint'(cycle) + (whole ? 300_000 * frames : 512 * source_rows + 40_000);
    configure(from_reset);
    if (band_done !== 1'b0) begin
      fail("band_done still set after cfg_start");
    end
    started = longint'(cycle);

    while (drain_pair < total_pairs && longint'(cycle) < watchdog) begin
      if (reset_after >= 0 && longint'(cycle) >= started + reset_after) begin
        $display("%s: reset at cycle %0d while pair %0d drains", case_name, cycle, drain_pair);
        rst_n <= 1'b0;
        layer_running = 1'b0;
        repeat (reset_cycles()) @(negedge clk);
        rst_n <= 1'b1;
        between_layers = 1'b1;
        return;
      end
      @(negedge clk);
    end
    if (drain_pair < total_pairs) begin
      fail($sformatf("watchdog: %0d of %0d pairs drained (pair %0d word %0d) by cycle %0d, limit %0d, pixel row %0d",
                     drain_pair, total_pairs, drain_pair, drain_word, cycle, lb_limit, pixel_row));
    end

    // Nothing more may leave, because no later pair was filled
    repeat (600) @(negedge clk);
    if (band_done !== whole) begin
      fail($sformatf("band_done is %0d after the last drained pair", band_done));
    end
    if (whole && lb_limit !== '1) begin
      fail($sformatf("lb_limit is %0d (row %0d beat %0d) after the layer's last gather", lb_limit, lb_limit >> 8,
                     lb_limit[7:0]));
    end
    between_layers = whole;
    if (footprint_errors != (whole || whole_layer == 0 ? expected_errors : 0)) begin
      fail($sformatf("%0d footprint errors, expected %0d", footprint_errors, expected_errors));
    end
    $display("%s: %0d pairs drained, %0d footprint errors, last drain at cycle %0d", case_name, total_pairs,
             footprint_errors, last_drain);
  endtask

  // RUN
  string case_name = "lane_basic";
  int seed = 1;
  longint watchdog = 60_000;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("stall")) begin
      stall_percent = 25;
    end
    random_state = seed_state(seed, 11);
    load(case_name);
    lane_id = 2'(lane_number);

    // The lane registers its reset once more, so its own assertions are held off until the reset
    // has reached every flop: a random start state means nothing before that.
    $assertoff;
    repeat (4) @(negedge clk);
    $asserton;
    repeat (reset_cycles() - 4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Settings written before a reset must not outlive it
    repeat (2) @(negedge clk);
    for (int address = 6'h04; address <= 6'h18; address++) begin
      logic [31:0] noise;
      if (address == 6'h07 || (address >= 6'h0C && address < 6'h10)) begin
        continue;
      end
      noise = xorshift(random_state);
      @(negedge clk);
      cfg_valid <= 1'b1;
      cfg_addr <= 6'(address);
      cfg_data <= reset_value(6'(address)) ^ {noise[31:12], 12'h5A8};
    end
    @(negedge clk);
    cfg_valid <= 1'b0;
    rst_n <= 1'b0;
    repeat (reset_cycles()) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    run_layer(whole_layer != 0, frames, -1, 1'b1);

    // A second layer, with another frame count, must start from pair 0 of frame 0 again, and so
    // must a layer after a reset in mid-traffic.
    if (whole_layer != 0) begin
      // The second layer starts while beats still come after the first one's DONE, with the beat
      // of the start cycle inside this lane's window. Its own rows come later than its anchors and
      // fills, so a write front left by the old beats would let it gather from the old rows.
      tail_running = 1'b1;
      while (pixel_row * 256 + pixel_beat < (source_rows + 1) * 256 + first_beat) begin
        @(negedge clk);
      end
      pixel_delay = 1024;
      run_layer(1'b0, 1, -1, 1'b0);
      pixel_delay = 0;
      run_layer(1'b0, 1, 1500 + random_below(1000), 1'b0);
      run_layer(1'b0, 1, -1, 1'b1);

      // The layers after a reset repeat cycle for cycle, so a reset can be placed on each of the
      // cycles in which the last pixels of pair 1 are still in the pipeline.
      for (int lead = 1; lead <= RESET_SWEEP; lead++) begin
        run_layer(1'b0, 1, int'(pair_one_drain) - lead, 1'b1);
      end
      run_layer(1'b0, 1, -1, 1'b1);
    end

    $display("FIGURE cycles %0d", cycle);
    pass();
  end

endmodule
