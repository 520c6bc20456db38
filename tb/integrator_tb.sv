`timescale 1ns/1ps

module integrator_tb;

  import bench_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ROWS = 12'h010;
  localparam logic [11:0] MASK_ROWS = 12'h014;
  localparam logic [11:0] FRAMES = 12'h018;
  localparam logic [11:0] ACC_BASE = 12'h01C;
  localparam logic [11:0] LANE_BASE0 = 12'h020;
  localparam logic [11:0] H00 = 12'h040;
  localparam logic [11:0] OFFSET_INDEX = 12'h080;
  localparam logic [11:0] OFFSET_LO = 12'h084;
  localparam logic [11:0] OFFSET_HI = 12'h088;

  localparam logic [31:0] ID_VALUE = 32'h4F54_4931;
  localparam logic [31:0] DONE = 32'h01;
  localparam logic [31:0] BUSY = 32'h02;
  localparam logic [31:0] FRAMING_ERR = 32'h04;
  localparam logic [31:0] AXI_ERR = 32'h08;
  localparam logic [31:0] STICKY = 32'h1D;

  // TIMING
  localparam real RESET_NS = 100.0;         // the specification's minimum reset length
  localparam real EDGE_CLEAR_NS = 0.1;      // from a waking edge to a reset edge
  localparam int CORE_RESET_SETTLE = 4;     // clk edges from rst_n low to quiet ports
  localparam int APB_RESET_SETTLE = 3;      // apb_clk edges from apb_rst_n low to apb_pready low
  // STATUS and IRQ_ENABLE reads may wait after apb_rst_n while the core's values are brought across
  localparam int APB_SETTLE = 12;           // apb_clk edges after apb_rst_n before zero-wait accesses
  localparam longint FRAME_CYCLES = 262144;
  localparam longint FRAME_CYCLES_MOST = 264765;   // 1% over FRAME_CYCLES

  // CLOCKS
  real period_ns = 0.943;
  real apb_phase_ns = 3.1;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(apb_phase_ns);
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  logic [63:0] cycle = 64'd0;
  always @(posedge clk) begin
    cycle <= cycle + 64'd1;
  end

  // DUT SIGNALS
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         ing_valid;
  logic [63:0]  ing_data;
  logic         ing_sof;
  logic         ing_eol;
  logic         ing_ready;

  logic [1:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         irq;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 12'd0;
  logic [11:0]  scan_out;

  // DESIGN
  integrator dut (
    .clk          (clk),
    .apb_clk      (apb_clk),
    .rst_n        (rst_n),
    .apb_rst_n    (apb_rst_n),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_sof      (ing_sof),
    .ing_eol      (ing_eol),
    .ing_ready    (ing_ready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH COMPONENTS
  axi_memory memory (
    .clk      (clk),
    .rst_n    (rst_n),
    .cycle    (cycle),
    .awid     (axi_awid),
    .awaddr   (axi_awaddr),
    .awlen    (axi_awlen),
    .awsize   (axi_awsize),
    .awburst  (axi_awburst),
    .awlock   (axi_awlock),
    .awcache  (axi_awcache),
    .awprot   (axi_awprot),
    .awqos    (axi_awqos),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wlast    (axi_wlast),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .bid      (axi_bid),
    .bresp    (axi_bresp),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .arid     (axi_arid),
    .araddr   (axi_araddr),
    .arlen    (axi_arlen),
    .arsize   (axi_arsize),
    .arburst  (axi_arburst),
    .arlock   (axi_arlock),
    .arcache  (axi_arcache),
    .arprot   (axi_arprot),
    .arqos    (axi_arqos),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .rid      (axi_rid),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rlast    (axi_rlast),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready)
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

  apb_master apb (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .pstrb      (apb_pstrb),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr)
  );

  scoreboard board ();

  // RESET MONITORS
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int apb_awake_edges = 0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge apb_clk) begin
    apb_reset_edges <= apb_rst_n ? 0 : apb_reset_edges + 1;
    apb_awake_edges <= apb_rst_n ? apb_awake_edges + 1 : 0;
  end

  // No port takes a transfer while the logic behind it is in reset, checked with |-> as in
  // "SVA(system verilog assertions)基础", section 6.
  a_core_reset_quiet: assert property (@(posedge clk)
    core_reset_edges >= CORE_RESET_SETTLE |->
      !ing_ready && !axi_awvalid && !axi_wvalid && !axi_arvalid && !axi_bready && !axi_rready && !irq)
    else $error("BENCH FAIL ingress, AXI or irq active during core reset at cycle %0d", cycle);

  a_apb_reset_quiet: assert property (@(posedge apb_clk)
    apb_reset_edges >= APB_RESET_SETTLE |-> !apb_pready)
    else $error("BENCH FAIL apb_pready high during APB reset");

  a_irq_known: assert property (@(posedge clk) disable iff (!rst_n) !$isunknown(irq))
    else $error("BENCH FAIL irq unknown");

  // WATCHDOG
  longint watchdog_cycles = 500_000;
  always @(posedge clk) begin
    if (longint'(cycle) > watchdog_cycles) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
    end
  end

  // APB SEQUENCER
  // Tests post one request at a time and this loop performs it. Keeping the access and its checks
  // in one place keeps the compiled bench small, because Verilator inlines every task call.
  typedef enum int {
    APB_WRITE,
    APB_READ,
    APB_WRITE_OK,
    APB_WRITE_REFUSED,
    APB_READ_OK,
    APB_EXPECT
  } apb_operation_t;

  bit apb_pending = 1'b0;
  apb_operation_t apb_operation = APB_READ;
  logic [11:0] apb_address = 12'd0;
  logic [31:0] apb_data = 32'd0;
  logic [3:0] apb_strobe = 4'd0;
  string apb_note = "";
  logic [31:0] apb_result = 32'd0;
  bit apb_error = 1'b0;
  bit apb_aborted = 1'b0;

  function automatic bit needs_core(input bit write, input logic [11:0] address);
    return write && (address == CTRL || address == STATUS || address == IRQ_ENABLE || address == OFFSET_HI);
  endfunction

  initial begin
    forever begin
      bit write;
      bit settled;
      int waits;
      wait (apb_pending);
      write = apb_operation inside {APB_WRITE, APB_WRITE_OK, APB_WRITE_REFUSED};
      settled = apb_awake_edges >= APB_SETTLE;
      apb.access(write, apb_address, apb_data, apb_strobe, apb_result, apb_error, apb_aborted, waits);
      if (!apb_aborted && settled && !needs_core(write, apb_address) && waits != 0) begin
        fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read", apb_address, waits));
      end
      if (apb_aborted && !(apb_operation inside {APB_WRITE, APB_READ})) begin
        fail($sformatf("APB access to 0x%03h aborted by a reset", apb_address));
      end
      case (apb_operation)
        APB_WRITE_OK: begin
          if (apb_error) begin
            fail($sformatf("APB write of 0x%08h to 0x%03h answered with pslverr", apb_data, apb_address));
          end
        end
        APB_WRITE_REFUSED: begin
          if (!apb_error) begin
            fail($sformatf("APB write of 0x%08h to 0x%03h (%s) completed without pslverr",
                           apb_data, apb_address, apb_note));
          end
        end
        APB_READ_OK: begin
          if (apb_error) begin
            fail($sformatf("APB read of 0x%03h answered with pslverr", apb_address));
          end
        end
        APB_EXPECT: begin
          if (apb_error || apb_result !== apb_data) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h with pslverr %0d, expected 0x%08h",
                           apb_note, apb_address, apb_result, apb_error, apb_data));
          end
        end
        default: ;
      endcase
      apb_pending = 1'b0;
    end
  end

  task automatic apb_request(input apb_operation_t operation, input logic [11:0] address,
                             input logic [31:0] data, input logic [3:0] strobe, input string note);
    wait (!apb_pending);
    apb_operation = operation;
    apb_address = address;
    apb_data = data;
    apb_strobe = strobe;
    apb_note = note;
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    apb_request(APB_WRITE_OK, address, data, 4'hF, "");
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    apb_request(APB_WRITE_REFUSED, address, data, 4'hF, why);
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_request(APB_WRITE, address, data, strobe, "");
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    apb_request(APB_READ_OK, address, 32'd0, 4'd0, "");
    data = apb_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_request(APB_EXPECT, address, expected, 4'd0, what);
  endtask

  // Tests resume at falling edges, so that whatever they drive or read next is clear of the
  // rising edge that the design's flops take.
  task automatic wait_apb(input int count);
    repeat (count) @(negedge apb_clk);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic expect_irq(input logic expected, input string what);
    wait_core(4);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %0d at cycle %0d, expected %0d", what, irq, cycle, expected));
    end
  endtask

  // TEST CASES
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
  } setting_t;

  setting_t case_settings [$];
  string case_name = "";
  int case_seed = 0;
  int case_frames = 1;
  int case_rows = 1024;
  int case_mask_rows = 1;
  logic [31:0] case_acc_base = 32'd0;
  int layers_started = 0;
  longint layer_start_cycle = 0;
  longint layer_done_cycle = 0;

  task automatic load_case_now(input string name);
    int file;
    int line_number;
    string line;
    logic [31:0] address;
    logic [31:0] data;
    int seed;
    int frames;

    file = $fopen({"tests/cases/", name, ".cfg"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.cfg", name));
    end
    case_name = name;
    case_settings.delete();
    case_seed = -1;
    case_frames = 1;
    case_rows = 1024;
    case_mask_rows = 1;
    case_acc_base = 32'd0;
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line == "\n") begin
        continue;
      end
      if (line.substr(0, 0) == "#") begin
        if ($sscanf(line, "# seed %d frames %d", seed, frames) == 2) begin
          case_seed = seed;
          case_frames = frames;
        end
        continue;
      end
      if ($sscanf(line, "%h %h", address, data) != 2) begin
        fail($sformatf("%s.cfg line %0d is not an APB write: %s", name, line_number, line));
      end
      case_settings.push_back({address[11:0], data});
      case (address[11:0])
        ROWS: case_rows = int'(data[10:0]);
        MASK_ROWS: case_mask_rows = int'(data[3:0]);
        ACC_BASE: case_acc_base = {data[31:6], 6'd0};
        FRAMES: begin
          if (int'(data[9:0]) != case_frames) begin
            fail($sformatf("%s.cfg writes FRAMES %0d but its header gives %0d", name, data[9:0], case_frames));
          end
        end
        default: ;
      endcase
    end
    $fclose(file);
    if (case_seed < 0) begin
      fail($sformatf("%s.cfg has no seed line", name));
    end
    board.load(name);
  endtask

  task automatic program_case();
    foreach (case_settings[i]) begin
      write_ok(case_settings[i].address, case_settings[i].data);
    end
  endtask

  // LAYER
  task automatic start_layer_now(input logic [31:0] irq_mask, input int extra_frames);
    logic [31:0] status;
    longint latency;
    int percent;

    // Memory settings from the command line, for exploring a run's sensitivity
    if ($value$plusargs("latency=%d", latency)) begin
      memory.read_latency = latency;
      memory.write_latency = latency;
    end
    if ($value$plusargs("ready=%d", percent)) begin
      memory.aw_ready_percent = percent;
      memory.w_ready_percent = percent;
      memory.ar_ready_percent = percent;
      memory.r_valid_percent = percent;
      memory.b_valid_percent = percent;
    end
    if ($value$plusargs("jitter=%d", latency)) begin
      memory.latency_jitter = latency;
    end
    if ($test$plusargs("interleave")) begin
      memory.interleave_ids = 1'b1;
    end
    memory.base = case_acc_base;
    memory.fill_garbage(case_seed + 101 * layers_started);
    memory.clear_tallies();
    program_case();
    write_ok(STATUS, STICKY);
    write_ok(IRQ_ENABLE, irq_mask);
    expect_register(STATUS, 32'd0, "STATUS before START");
    expect_irq(1'b0, "before START");

    // STATUS reaches the APB domain through a synchronizer, up to three apb_clk periods late
    write_ok(CTRL, 32'd1);
    wait_apb(3);
    read_ok(STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("%s: STATUS 0x%08h after START, BUSY expected", case_name, status));
    end
    layers_started++;
    layer_start_cycle = longint'(cycle);
    if (watchdog_cycles < layer_start_cycle + case_frames * 350_000 + 100_000) begin
      watchdog_cycles = layer_start_cycle + case_frames * 350_000 + 100_000;
    end

    // The stream begins at a frame boundary after the core has taken the configuration.
    wait_core(256);
    ingress.start(case_seed, case_frames + extra_frames, case_rows, case_mask_rows);
    $display("%s: layer started at cycle %0d, %0d frames of %0d rows", case_name, cycle, case_frames, case_rows);
  endtask

  task automatic wait_done(output logic [31:0] status);
    longint limit;
    limit = longint'(cycle) + case_frames * (FRAME_CYCLES * 3 / 2) + 200_000;
    status = 32'd0;
    while (status[0] !== 1'b1) begin
      if (longint'(cycle) > limit) begin
        fail($sformatf("%s: DONE not set by cycle %0d (ingress took %0d beats, %0d W beats seen)",
                       case_name, cycle, ingress.accepted, memory.w_total));
      end
      wait_apb(200);
      read_ok(STATUS, status);
    end
    layer_done_cycle = longint'(cycle);
  endtask

  task automatic finish_layer_now(input logic [31:0] irq_mask, input logic [31:0] extra_status,
                                  input bit check_data, input bit clear_status);
    logic [31:0] status;
    logic [31:0] expected;

    wait_done(status);
    layer_status = status;
    ingress.stop(4096);
    expected = DONE | {27'd0, board.expected_status} | extra_status;
    if (status !== expected) begin
      fail($sformatf("%s: STATUS 0x%08h after the layer, expected 0x%08h", case_name, status, expected));
    end
    expect_irq((status & irq_mask) != 0, "after DONE");
    $display("%s: DONE at cycle %0d, %0d cycles after START", case_name, layer_done_cycle,
             layer_done_cycle - layer_start_cycle);

    memory.check_layer(case_frames);
    $display("%s: AXI reads in flight at most %0d on ID 0 and %0d %0d %0d %0d by lane, RREADY low on %0d R beats",
             case_name, memory.most_reads_on_id[0], memory.most_reads_in_flight[0], memory.most_reads_in_flight[1],
             memory.most_reads_in_flight[2], memory.most_reads_in_flight[3], memory.r_stalls);
    $display("%s: writes without B at most %0d %0d %0d %0d by lane, %0d B ahead of older writes, BREADY low on %0d",
             case_name, memory.most_writes_open[0], memory.most_writes_open[1], memory.most_writes_open[2],
             memory.most_writes_open[3], memory.b_overtakes, memory.b_stalls);
    if (check_data) begin
      for (int y = 0; y < 1024; y++) begin
        board.check_row(y, memory.row_checksum(y));
      end
      board.finish_rows();
    end

    if (clear_status) begin
      write_ok(STATUS, STICKY);
      expect_register(STATUS, 32'd0, "STATUS after clearing");
      expect_irq(1'b0, "after clearing STATUS");
    end
  endtask

  // LAYER SEQUENCER
  // Layer steps run in this one loop for the same reason as the APB requests.
  typedef enum int {
    LAYER_LOAD,
    LAYER_START,
    LAYER_FINISH
  } layer_operation_t;

  bit layer_pending = 1'b0;
  layer_operation_t layer_operation = LAYER_LOAD;
  string layer_case = "";
  logic [31:0] layer_irq_mask = 32'd0;
  int layer_extra_frames = 0;
  logic [31:0] layer_extra_status = 32'd0;
  bit layer_check_data = 1'b1;
  bit layer_clear_status = 1'b1;
  logic [31:0] layer_status = 32'd0;

  initial begin
    forever begin
      wait (layer_pending);
      case (layer_operation)
        LAYER_LOAD: load_case_now(layer_case);
        LAYER_START: start_layer_now(layer_irq_mask, layer_extra_frames);
        default: finish_layer_now(layer_irq_mask, layer_extra_status, layer_check_data, layer_clear_status);
      endcase
      layer_pending = 1'b0;
    end
  end

  task automatic layer_request(input layer_operation_t operation);
    layer_operation = operation;
    layer_pending = 1'b1;
    wait (!layer_pending);
  endtask

  task automatic load_case(input string name);
    layer_case = name;
    layer_request(LAYER_LOAD);
  endtask

  task automatic start_layer(input logic [31:0] irq_mask, input int extra_frames);
    layer_irq_mask = irq_mask;
    layer_extra_frames = extra_frames;
    layer_request(LAYER_START);
  endtask

  task automatic finish_layer(input logic [31:0] irq_mask, input logic [31:0] extra_status, input bit check_data);
    layer_irq_mask = irq_mask;
    layer_extra_status = extra_status;
    layer_check_data = check_data;
    layer_clear_status = 1'b1;
    layer_request(LAYER_FINISH);
  endtask

  task automatic finish_layer_keep(output logic [31:0] status);
    layer_irq_mask = 32'd0;
    layer_extra_status = 32'd0;
    layer_check_data = 1'b1;
    layer_clear_status = 1'b0;
    layer_request(LAYER_FINISH);
    status = layer_status;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_layer(DONE, 0);
    finish_layer(DONE, 32'd0, 1'b1);
  endtask

  // A most of zero leaves the figure unchecked
  task automatic print_span(input string figure, input int frame, input longint most);
    longint span;
    span = memory.frame_span(frame);
    if (span < 0) begin
      fail($sformatf("no accumulator writes seen for frame %0d", frame));
    end
    $display("FIGURE %s %0d", figure, span);
    if (most > 0 && span > most) begin
      fail($sformatf("%s %0d is above the specification's %0d", figure, span, most));
    end
  endtask

  // MEMORY SETTINGS
  task automatic memory_plain(input longint latency);
    memory.read_latency = latency;
    memory.write_latency = latency;
    memory.latency_jitter = 0;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent = 100;
    memory.ar_ready_percent = 100;
    memory.r_valid_percent = 100;
    memory.b_valid_percent = 100;
    memory.interleave_ids = 1'b0;
    memory.read_error_burst = -1;
    memory.write_error_burst = -1;
  endtask

  task automatic memory_busy(input longint latency, input int ready_percent);
    memory.read_latency = latency;
    memory.write_latency = latency;
    memory.latency_jitter = latency / 8 + 1;
    memory.aw_ready_percent = ready_percent;
    memory.w_ready_percent = ready_percent;
    memory.ar_ready_percent = ready_percent;
    memory.r_valid_percent = ready_percent;
    memory.b_valid_percent = ready_percent;
    memory.interleave_ids = 1'b1;
  endtask

  // RESET CONTROL
  // Both clocks sample both resets, so every reset edge comes after a delay of its own. A falling
  // edge of one clock can fall in the time step of a rising edge of the other, and a reset driven
  // by a process woken there would race that clock's flops.
  task automatic pulse_resets(input bit core, input bit apb_domain, input real length_ns);
    #(EDGE_CLEAR_NS);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb_domain) begin
      apb_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb_domain) begin
      apb_rst_n = 1'b1;
    end
  endtask

  task automatic settle_after_reset();
    wait_apb(APB_SETTLE + 4);
    wait_core(16);
  endtask

  // IRQ MONITOR
  logic irq_last = 1'b0;
  longint irq_rise_cycle = -1;
  always @(posedge clk) begin
    if (irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rise_cycle <= longint'(cycle);
    end
    irq_last <= irq;
  end

  task automatic expect_irq_during_layer(input string what);
    if (irq_rise_cycle <= layer_start_cycle || irq_rise_cycle >= layer_done_cycle) begin
      fail($sformatf("%s: irq did not rise while the layer ran (last rise at cycle %0d)", what, irq_rise_cycle));
    end
  endtask

  function automatic int random_below(input int limit);
    return int'(xorshift(random_state) % limit);
  endfunction

  // LAYER TESTS
  task automatic test_workload();
    memory_plain(100);
    load_case("workload");
    start_layer(DONE, 0);
    finish_layer(DONE, 32'd0, 1'b1);
    print_span("frame_cycles", 1, FRAME_CYCLES_MOST);
  endtask

  // The workload with the response order of +order. Reads share ID 0 and so return in order, which
  // leaves the order to the write responses of the four lanes. The figure is printed and not held
  // to the limit.
  task automatic test_reorder();
    longint span;
    if (!memory.random_order) begin
      fail("the reorder run needs +order=random or +order=ready");
    end
    memory_plain(100);
    load_case("workload");
    start_layer(DONE, 0);
    finish_layer(DONE, 32'd0, 1'b1);
    print_span("reorder_frame_cycles", 1, 0);
    span = memory.frame_span(1);
    if (span > FRAME_CYCLES_MOST) begin
      $display("reorder_frame_cycles is %0d cycles over the specification's %0d", span - FRAME_CYCLES_MOST,
               FRAME_CYCLES_MOST);
    end
  endtask

  task automatic test_single(input string name);
    memory_busy(100, 90);
    run_case(name);
  endtask

  task automatic test_dvdy();
    memory_busy(120, 85);
    run_case("dvdy_slow");
    run_case("half_step");
  endtask

  task automatic test_gaps();
    string name;
    name = "half_step";
    void'($value$plusargs("case=%s", name));
    memory_busy(80, 90);
    // Gaps of up to 16 cycles also split the two beats of one line-buffer word pair.
    ingress.gap_percent = 4;
    ingress.gap_longest = 16;
    run_case(name);
    ingress.gap_percent = 0;
  endtask

  task automatic test_short();
    memory_busy(150, 80);
    run_case("short");
    run_case("rows512");
  endtask

  task automatic test_axi();
    string name;
    name = "workload";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    if (case_frames < 2) begin
      fail($sformatf("case %s has one frame, so no fill is read", name));
    end
    memory_busy(400, 50);
    memory.read_error_burst = 37;
    memory.write_error_burst = 501;
    start_layer(DONE | AXI_ERR, 0);
    finish_layer(DONE | AXI_ERR, AXI_ERR, 1'b1);
    expect_irq_during_layer("AXI error response");
    if (memory.r_errors != 1 || memory.b_errors != 1) begin
      fail($sformatf("%0d read and %0d write error responses sent, one each intended", memory.r_errors,
                     memory.b_errors));
    end
    print_span("axi_frame_cycles", case_frames - 1 < 3 ? case_frames - 1 : 3, 0);
  endtask

  task automatic test_framing();
    string name;
    name = "workload";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    if (case_frames < 2) begin
      fail($sformatf("case %s has one frame, two are needed", name));
    end
    memory_busy(100, 90);

    // One extra beat in frame 0 and one missing beat in frame 1. The stream runs one frame
    // longer, because the short frame is completed when the next ing_sof arrives early.
    ingress.extra_frame = 0;
    ingress.extra_row = case_mask_rows + 2;
    ingress.extra_beat = 100;
    ingress.missing_frame = 1;
    ingress.missing_row = case_mask_rows + 3;
    ingress.missing_beat = 50;
    start_layer(FRAMING_ERR, 1);
    finish_layer(FRAMING_ERR, FRAMING_ERR, 1'b0);
    expect_irq_during_layer("framing error");
    ingress.extra_frame = -1;
    ingress.missing_frame = -1;
  endtask

  // Every sample of the steep case lies in its first nine build rows. Those rows are compared once
  // they are in memory, and the rest of the layer is abandoned with a core reset to keep the run short.
  task automatic check_leading_rows(input string name, input int rows);
    logic [31:0] status;
    longint limit;
    load_case(name);
    if (board.expected_status != 5'd0) begin
      fail($sformatf("%s raises status bits, which a part of its layer cannot be checked against", name));
    end
    start_layer(32'd0, 0);
    limit = longint'(cycle) + 100_000;
    while (!memory.rows_committed(rows) && longint'(cycle) < limit) begin
      wait_core(64);
    end
    if (!memory.rows_committed(rows)) begin
      fail($sformatf("%s: build rows 0 to %0d not written by cycle %0d", name, rows - 1, cycle));
    end
    read_ok(STATUS, status);
    if (status !== BUSY) begin
      fail($sformatf("%s: STATUS 0x%08h after %0d build rows, BUSY alone expected", name, status, rows));
    end
    for (int y = 0; y < rows; y++) begin
      board.check_row(y, memory.row_checksum(y));
    end
    board.finish_rows(rows);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    settle_after_reset();
    ingress.stop(4096);
  endtask

  task automatic test_tilt();
    memory_plain(100);
    load_case("tilt");
    start_layer(DONE, 0);
    finish_layer(DONE, 32'd0, 1'b1);
    print_span("tilt_frame_cycles", case_frames - 1 < 3 ? case_frames - 1 : 3, 0);
    check_leading_rows("steep", 12);
  endtask

  // REGISTER TESTS
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] ones_value;
    logic        writable;
    logic        core_held;                // STATUS and IRQ_ENABLE live in the core
  } register_t;

  register_t registers [$];

  task automatic list_registers();
    registers.delete();
    registers.push_back({ID, ID_VALUE, ID_VALUE, 1'b0, 1'b0});
    registers.push_back({CTRL, 32'd0, 32'd0, 1'b0, 1'b0});
    registers.push_back({STATUS, 32'd0, 32'd0, 1'b0, 1'b1});
    registers.push_back({IRQ_ENABLE, 32'd0, STICKY, 1'b1, 1'b1});
    registers.push_back({ROWS, 32'd1024, 32'h0000_07FF, 1'b1, 1'b0});
    registers.push_back({MASK_ROWS, 32'd1, 32'h0000_000F, 1'b1, 1'b0});
    registers.push_back({FRAMES, 32'd1, 32'h0000_03FF, 1'b1, 1'b0});
    registers.push_back({ACC_BASE, 32'd0, 32'hFFFF_FFC0, 1'b1, 1'b0});
    registers.push_back({LANE_BASE0, 32'd0, 32'h0000_01F8, 1'b1, 1'b0});
    registers.push_back({LANE_BASE0 + 12'h4, 32'd128, 32'h0000_01F8, 1'b1, 1'b0});
    registers.push_back({LANE_BASE0 + 12'h8, 32'd384, 32'h0000_01F8, 1'b1, 1'b0});
    registers.push_back({LANE_BASE0 + 12'hC, 32'd512, 32'h0000_01F8, 1'b1, 1'b0});
    for (int i = 0; i < 9; i++) begin
      logic [31:0] value;
      value = (i == 0 || i == 4) ? 32'h1000_0000 : (i == 8) ? 32'h4000_0000 : 32'd0;
      registers.push_back({H00 + 12'(4 * i), value, 32'hFFFF_FFFF, 1'b1, 1'b0});
    end
    registers.push_back({OFFSET_INDEX, 32'd0, 32'h0000_00FF, 1'b1, 1'b0});
    registers.push_back({OFFSET_LO, 32'd0, 32'hFFFF_FFFF, 1'b1, 1'b0});
    registers.push_back({OFFSET_HI, 32'd0, 32'd0, 1'b0, 1'b0});
  endtask

  // An APB reset alone keeps the registers that the core holds
  task automatic check_reset_values(input string what, input bit core_too);
    foreach (registers[i]) begin
      if (core_too || !registers[i].core_held) begin
        expect_register(registers[i].address, registers[i].reset_value, what);
      end
    end
  endtask

  task automatic check_field_widths();
    foreach (registers[i]) begin
      if (registers[i].writable) begin
        // LANE_BASE is written with 0x1FF, because values above 512 are outside its range.
        write_ok(registers[i].address, registers[i].ones_value == 32'h1F8 ? 32'h0000_01FF : 32'hFFFF_FFFF);
        expect_register(registers[i].address, registers[i].ones_value, "field width");
        write_ok(registers[i].address, registers[i].reset_value);
        expect_register(registers[i].address, registers[i].reset_value, "restored");
      end
    end
    write_ok(ID, 32'h0);
    expect_register(ID, ID_VALUE, "ID after a write");
  endtask

  task automatic check_strobes();
    write_ok(H00 + 12'h4, 32'h1122_3344);
    write_strobed(H00 + 12'h4, 32'hAABB_CCDD, 4'b0101);
    expect_register(H00 + 12'h4, 32'h11BB_33DD, "strobes 0101");
    write_strobed(H00 + 12'h4, 32'h5566_7788, 4'b1000);
    expect_register(H00 + 12'h4, 32'h55BB_33DD, "strobes 1000");
    write_strobed(H00 + 12'h4, 32'hFFFF_FFFF, 4'b0000);
    expect_register(H00 + 12'h4, 32'h55BB_33DD, "strobes 0000");
    write_ok(H00 + 12'h4, 32'd0);

    // A START with its strobe clear counts as zero data
    write_strobed(CTRL, 32'h0000_0001, 4'b1110);
    wait_apb(20);
    expect_register(STATUS, 32'd0, "START with a clear strobe");
  endtask

  task automatic check_unmapped();
    logic [11:0] holes [$] = '{12'h030, 12'h03C, 12'h064, 12'h07C, 12'h08C, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (holes[i]) begin
      apb_request(APB_READ, holes[i], 32'd0, 4'd0, "");
      if (apb_aborted || !apb_error || apb_result !== 32'd0) begin
        fail($sformatf("read of unmapped 0x%03h gave 0x%08h, pslverr %0d", holes[i], apb_result, apb_error));
      end
      write_refused(holes[i], 32'hFFFF_FFFF, "unmapped");
    end
    check_reset_values("after unmapped writes", 1'b1);
  endtask

  task automatic test_apb();
    string name;
    logic [31:0] next_base;
    logic [31:0] status;
    longint limit;
    name = "edges";
    void'($value$plusargs("case=%s", name));
    memory_busy(100, 90);

    list_registers();
    check_reset_values("reset value", 1'b1);
    check_field_widths();
    check_strobes();
    check_unmapped();

    // Refused and deferred accesses during a layer, whose third active row carries an extra beat.
    // The fourth row lacks one, so the rows realign and FRAMING_ERR is raised once. Left misaligned,
    // every row end raises it again and the checks after clearing it race the row ends.
    load_case(name);
    ingress.extra_frame = 0;
    ingress.extra_row = case_mask_rows + 2;
    ingress.extra_beat = 100;
    ingress.missing_frame = 0;
    ingress.missing_row = case_mask_rows + 3;
    ingress.missing_beat = 50;
    start_layer(32'd0, 0);
    expect_register(STATUS, BUSY, "STATUS while busy");
    write_refused(CTRL, 32'd1, "START while busy");
    write_ok(OFFSET_INDEX, 32'd5);
    write_ok(OFFSET_LO, 32'h7FF0_7FF0);
    write_refused(OFFSET_HI, 32'h7FF0_7FF0, "OFFSET_HI while busy");
    expect_register(OFFSET_INDEX, 32'd5, "OFFSET_INDEX after a refused OFFSET_HI");

    next_base = case_acc_base + 32'h0040_0000;
    write_ok(ROWS, 32'd512);
    write_ok(MASK_ROWS, 32'd2);
    write_ok(FRAMES, 32'd3);
    write_ok(ACC_BASE, next_base);
    write_ok(LANE_BASE0, 32'd0);
    write_ok(LANE_BASE0 + 12'h4, 32'd256);
    write_ok(LANE_BASE0 + 12'h8, 32'd512);
    write_ok(LANE_BASE0 + 12'hC, 32'd512);
    for (int i = 0; i < 9; i++) begin
      write_ok(H00 + 12'(4 * i), (i == 0 || i == 4) ? 32'h1000_0000 : (i == 8) ? 32'h4000_0000 : 32'd0);
    end
    expect_register(ROWS, 32'd512, "next ROWS");
    expect_register(ACC_BASE, next_base, "next ACC_BASE");
    expect_register(LANE_BASE0 + 12'h4, 32'd256, "next LANE_BASE1");
    expect_irq(1'b0, "interrupts disabled");

    // Write-one-to-clear and interrupt enable, on the framing error of the running layer
    limit = longint'(cycle) + 40_000;
    status = 32'd0;
    while (status[2] !== 1'b1 && longint'(cycle) < limit) begin
      wait_apb(20);
      read_ok(STATUS, status);
    end
    if (status !== (BUSY | FRAMING_ERR)) begin
      fail($sformatf("STATUS 0x%08h after an extra beat, BUSY and FRAMING_ERR expected", status));
    end
    expect_irq(1'b0, "FRAMING_ERR with interrupts disabled");
    write_ok(STATUS, 32'd0);
    expect_register(STATUS, status, "STATUS after writing zero");
    write_ok(STATUS, BUSY);
    expect_register(STATUS, status, "STATUS after writing BUSY");
    write_ok(IRQ_ENABLE, FRAMING_ERR);
    expect_irq(1'b1, "FRAMING_ERR enabled");
    write_ok(IRQ_ENABLE, DONE | AXI_ERR);
    expect_irq(1'b0, "FRAMING_ERR disabled again");
    write_ok(IRQ_ENABLE, FRAMING_ERR);
    expect_irq(1'b1, "FRAMING_ERR enabled again");
    write_strobed(STATUS, FRAMING_ERR, 4'b0000);
    expect_register(STATUS, status, "STATUS after a write with clear strobes");
    write_ok(STATUS, FRAMING_ERR);
    expect_register(STATUS, BUSY, "STATUS after clearing FRAMING_ERR");
    expect_irq(1'b0, "FRAMING_ERR cleared");
    write_ok(IRQ_ENABLE, 32'd0);
    ingress.extra_frame = -1;
    ingress.missing_frame = -1;

    // A core reset abandons the layer and keeps the next layer's configuration
    pulse_resets(1'b1, 1'b0, RESET_NS);
    settle_after_reset();
    expect_register(STATUS, 32'd0, "STATUS after the core reset");
    expect_register(ROWS, 32'd512, "next ROWS after the core reset");
    expect_register(ACC_BASE, next_base, "next ACC_BASE after the core reset");
    ingress.stop(4096);

    // The next START takes the new configuration
    memory.base = next_base;
    memory.fill_garbage(seed + 77);
    memory.clear_tallies();
    write_ok(CTRL, 32'd1);
    wait_apb(3);
    expect_register(STATUS, BUSY, "STATUS after the second START");
    wait_core(256);
    ingress.start(case_seed, 3, 512, 2);
    limit = longint'(cycle) + 40_000;
    while (memory.w_total < 64 && longint'(cycle) < limit) begin
      wait_core(64);
    end
    if (memory.w_total < 64) begin
      fail("no accumulator writes after the second START");
    end
    $display("second layer writes at ACC_BASE 0x%08h", next_base);
    ingress.stop(200_000);
  endtask

  // RESET TESTS
  task automatic check_core_access(input logic [31:0] value, input string what);
    write_ok(IRQ_ENABLE, value);
    expect_register(IRQ_ENABLE, value, what);
  endtask

  task automatic reset_during(input bit core, input bit apb_domain, input int delay_cycles);
    wait_core(delay_cycles);
    pulse_resets(core, apb_domain, RESET_NS);
  endtask

  task automatic sweep_offset(input bit core, input bit apb_domain, input int span);
    int outcomes [3];
    outcomes = '{0, 0, 0};
    for (int delay = 0; delay <= span; delay++) begin
      logic [31:0] previous;
      logic [31:0] after;
      bit error;
      bit aborted;
      read_ok(OFFSET_INDEX, previous);
      write_ok(OFFSET_LO, 32'h0010_0020 + delay);
      @(negedge apb_clk);
      fork
        apb_request(APB_WRITE, OFFSET_HI, 32'h0030_0040 + delay, 4'hF, "");
        reset_during(core, apb_domain, delay);
      join
      error = apb_error;
      aborted = apb_aborted;
      outcomes[aborted ? 2 : int'(error)]++;
      settle_after_reset();
      read_ok(OFFSET_INDEX, after);
      if (apb_domain) begin
        if (after !== 32'd0) begin
          fail($sformatf("OFFSET_INDEX %0d after an APB reset at cycle %0d of OFFSET_HI", after, delay));
        end
      end else if (aborted || after !== previous + (error ? 0 : 1)) begin
        fail($sformatf("OFFSET_INDEX %0d -> %0d with pslverr %0d after a core reset at cycle %0d of OFFSET_HI",
                       previous, after, error, delay));
      end

      // The crossing works again and counts exactly one commit
      write_ok(OFFSET_HI, 32'h0050_0060);
      expect_register(OFFSET_INDEX, after + 1, "OFFSET_HI after the reset");
    end
    $display("reset (core %0d, APB %0d) over %0d cycles of OFFSET_HI: %0d performed, %0d refused, %0d abandoned",
             core, apb_domain, span + 1, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  task automatic sweep_start(input int span);
    int outcomes [3];
    outcomes = '{0, 0, 0};
    for (int delay = 0; delay <= span; delay++) begin
      logic [31:0] status;
      bit error;
      longint reset_cycle;
      longint release_cycle;
      longint done_cycle;
      @(negedge apb_clk);
      fork
        begin
          apb_request(APB_WRITE, CTRL, 32'd1, 4'hF, "");
          error = apb_error;
          done_cycle = longint'(cycle);
        end
        begin
          wait_core(delay);
          #(EDGE_CLEAR_NS);
          reset_cycle = longint'(cycle);
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
          release_cycle = longint'(cycle);
        end
      join
      settle_after_reset();
      read_ok(STATUS, status);
      outcomes[error ? 1 : (status[1] ? 2 : 0)]++;
      if (error && status[1]) begin
        fail($sformatf("START refused at cycle %0d of the access, but BUSY is set", delay));
      end
      if (!error && done_cycle < reset_cycle && status[1]) begin
        fail($sformatf("START before a core reset at cycle %0d survived the reset", delay));
      end
      if (!error && done_cycle > release_cycle && !status[1]) begin
        fail($sformatf("START completed after the core reset at cycle %0d, but BUSY is clear", delay));
      end
      if (status[1]) begin
        pulse_resets(1'b1, 1'b0, RESET_NS);
        settle_after_reset();
        expect_register(STATUS, 32'd0, "STATUS after clearing the layer with a core reset");
      end
    end
    $display("core reset over %0d cycles of START: %0d performed and reset, %0d refused, %0d left running",
             span + 1, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  function automatic int access_cycles(input longint started);
    return int'(longint'(cycle) - started);
  endfunction

  task automatic test_resets();
    string name;
    logic [31:0] data;
    bit error;
    longint previous;
    longint started;
    int offset_span;
    int start_span;
    name = "edges";
    void'($value$plusargs("case=%s", name));
    memory_busy(100, 80);
    list_registers();

    // Power-up: both resets released together, an access in the first cycle
    expect_register(ID, ID_VALUE, "first access after power-up");
    previous = ingress.accepted;
    wait_core(64);
    if (ingress.accepted == previous) begin
      fail("ingress beats not taken after the power-up reset");
    end
    check_reset_values("after power-up", 1'b1);

    // Core reset alone while idle
    write_ok(ROWS, 32'd8);
    check_core_access(32'h1D, "core access before the core reset");
    #(EDGE_CLEAR_NS + 0.1 * random_below(200));
    rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join_none
    wait_apb(4);
    write_refused(IRQ_ENABLE, 32'h0, "core in reset");
    if (rst_n) begin
      fail("an access needing the core waited for the end of the core reset");
    end
    expect_register(ID, ID_VALUE, "APB access during the core reset");
    wait (rst_n);
    apb_request(APB_WRITE, IRQ_ENABLE, 32'h05, 4'hF, "");
    settle_after_reset();
    check_core_access(32'h05, "core access after the core reset");
    expect_register(ROWS, 32'd8, "ROWS kept through a core reset");
    previous = ingress.accepted;
    wait_core(64);
    if (ingress.accepted == previous) begin
      fail("ingress beats not taken after the core reset");
    end

    // APB reset alone while idle
    fork
      apb_request(APB_WRITE, IRQ_ENABLE, 32'h1D, 4'hF, "");
      begin
        // From the setup edge of the write to just past its access edge
        @(posedge apb_clk);
        #(0.1 * random_below(100));
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    expect_register(ID, ID_VALUE, "first access after the APB reset");
    check_reset_values("after the APB reset", 1'b0);
    read_ok(IRQ_ENABLE, data);
    if (data !== 32'h05 && data !== 32'h1D) begin
      fail($sformatf("IRQ_ENABLE 0x%08h after an APB reset during its write of 0x1D over 0x05", data));
    end
    settle_after_reset();
    check_core_access(32'h04, "core access after the APB reset");

    // Both resets, overlapping in either order
    #(EDGE_CLEAR_NS);
    rst_n = 1'b0;
    #30.0 apb_rst_n = 1'b0;
    #70.0 rst_n = 1'b1;
    #30.0 apb_rst_n = 1'b1;
    expect_register(ID, ID_VALUE, "first access after both resets");
    settle_after_reset();
    check_core_access(32'h10, "core access after both resets");
    #(EDGE_CLEAR_NS);
    apb_rst_n = 1'b0;
    #45.0 rst_n = 1'b0;
    #55.0 apb_rst_n = 1'b1;
    #45.0 rst_n = 1'b1;
    apb_request(APB_WRITE, IRQ_ENABLE, 32'h08, 4'hF, "");
    settle_after_reset();
    check_core_access(32'h0C, "core access after both resets");

    // Both resets together at the minimum length
    pulse_resets(1'b1, 1'b1, RESET_NS);
    expect_register(ID, ID_VALUE, "first access after both resets together");
    settle_after_reset();
    check_core_access(32'h01, "core access after both resets together");

    // Length of an undisturbed OFFSET_HI and START
    @(negedge apb_clk);
    started = longint'(cycle);
    write_ok(OFFSET_HI, 32'h0);
    offset_span = access_cycles(started) + 2;
    $display("OFFSET_HI takes %0d cycles", offset_span - 2);

    // Resets swept over every cycle of an APB-to-core transfer
    for (int variant = 1; variant <= 3; variant++) begin
      sweep_offset(variant[0], variant[1], offset_span);
    end
    @(negedge apb_clk);
    started = longint'(cycle);
    write_ok(CTRL, 32'd1);
    start_span = access_cycles(started) + 2;
    pulse_resets(1'b1, 1'b0, RESET_NS);
    settle_after_reset();
    sweep_start(start_span);
    $display("reset sweeps done at cycle %0d", cycle);

    // Core reset in mid-traffic
    ingress.stop(4096);
    load_case(name);
    start_layer(DONE, 0);
    while (memory.w_total < 4000 + random_below(2000)) begin
      wait_core(16);
    end
    $display("core reset at cycle %0d after %0d W beats", cycle, memory.w_total);
    #(EDGE_CLEAR_NS);
    rst_n = 1'b0;
    fork
      begin
        #(RESET_NS + 0.1 * random_below(400));
        rst_n = 1'b1;
      end
    join_none
    wait_apb(4);
    write_refused(IRQ_ENABLE, DONE, "core in reset");
    expect_register(STATUS, 32'd0, "STATUS during the core reset");
    if (rst_n) begin
      fail("an access needing the core waited for the end of the core reset");
    end
    wait (rst_n);
    settle_after_reset();
    read_ok(STATUS, data);
    if ((data & (DONE | BUSY)) != 0) begin
      fail($sformatf("STATUS 0x%08h after a core reset in mid-layer", data));
    end
    ingress.stop(4096);

    // Both resets together at the minimum length in mid-traffic
    start_layer(DONE, 0);
    while (memory.w_total < 2000 + random_below(2000)) begin
      wait_core(16);
    end
    $display("both resets at cycle %0d after %0d W beats", cycle, memory.w_total);
    pulse_resets(1'b1, 1'b1, RESET_NS);
    expect_register(ID, ID_VALUE, "first access after both resets in mid-layer");
    check_reset_values("after both resets in mid-layer", 1'b1);
    ingress.stop(4096);

    // APB reset in mid-traffic, after which the layer completes
    start_layer(DONE, 0);
    while (memory.w_total < 6000 + random_below(2000)) begin
      wait_core(16);
    end
    $display("APB reset at cycle %0d after %0d W beats", cycle, memory.w_total);
    fork
      apb_request(APB_WRITE, IRQ_ENABLE, DONE, 4'hF, "");
      begin
        #(0.1 * random_below(300));
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    expect_register(ID, ID_VALUE, "first access after the APB reset in mid-layer");
    expect_register(ROWS, 32'd1024, "ROWS after the APB reset in mid-layer");
    settle_after_reset();
    write_ok(IRQ_ENABLE, DONE);
    finish_layer(DONE, 32'd0, 1'b1);
  endtask

  // STATUS AND IRQ_ENABLE THROUGH AN APB RESET
  // A layer that waits for ing_sof holds BUSY. Reads start in the first cycle after each release
  // and follow back to back, with the release at four points of the apb_clk period.
  task automatic test_status_kept();
    ingress.stop(4096);
    write_ok(STATUS, STICKY);
    write_ok(IRQ_ENABLE, STICKY);
    write_ok(CTRL, 32'd1);
    wait_apb(3);
    expect_register(STATUS, BUSY, "STATUS of a layer waiting for ing_sof");
    expect_register(IRQ_ENABLE, STICKY, "IRQ_ENABLE before the APB reset");
    for (int pulse = 0; pulse < 4; pulse++) begin
      @(negedge apb_clk);
      #(2.3 * pulse);
      pulse_resets(1'b0, 1'b1, RESET_NS);
      for (int i = 0; i < 6; i++) begin
        if ((i + pulse) % 2 == 0) begin
          expect_register(IRQ_ENABLE, STICKY, $sformatf("read %0d after APB reset %0d", i, pulse));
        end else begin
          expect_register(STATUS, BUSY, $sformatf("read %0d after APB reset %0d", i, pulse));
        end
      end
    end
    pulse_resets(1'b1, 1'b0, RESET_NS);
    settle_after_reset();
    expect_register(STATUS, 32'd0, "STATUS after the core reset");
  endtask

  // CORE ACCESSES RACING A CORE RESET
  // rst_n falls a set time after the edge that samples the setup phase of an OFFSET_HI or START,
  // and is held for the minimum length. The reply must tell what the core did.
  localparam real RACE_FIRST = 0.05;        // apb_clk periods from the setup edge to rst_n falling
  localparam real RACE_STEP = 0.17;
  localparam real RACE_FIRST_SHORT = 0.01;  // for IRQ_ENABLE
  localparam real RACE_STEP_SHORT = 0.004;
  localparam int RACE_POINTS = 24;
  localparam int RACE_WORD = 71;
  localparam int RACE_ROWS = 4;             // build rows compared after a race on RACE_WORD

  // IRQ_ENABLE and STATUS are read back to back from the completion of the access.
  task automatic race_core_reset(input logic [11:0] address, input logic [31:0] data, input real delay,
                                 output bit error, output logic [31:0] enable, output logic [31:0] status);
    fork
      begin
        apb_request(APB_WRITE, address, data, 4'hF, "");
        error = apb_error;
        apb_request(APB_READ_OK, IRQ_ENABLE, 32'd0, 4'd0, "");
        enable = apb_result;
        apb_request(APB_READ_OK, STATUS, 32'd0, 4'd0, "");
        status = apb_result;
      end
      begin
        do begin
          @(posedge apb_clk);
        end while (!(apb_psel && !apb_penable));
        #(delay * 10.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    settle_after_reset();
  endtask

  // Word RACE_WORD of the table is loaded from the case, and the race writes another value.
  // Columns 284 to 287 of an identity layer then show which word the table holds.
  task automatic check_race_word(input real delay);
    logic [31:0] low;
    logic [31:0] kept_low;
    logic [31:0] kept_high;
    int word;
    logic [31:0] enable;
    logic [31:0] status;
    int differing;
    bit error;
    longint limit;

    word = 0;
    foreach (case_settings[i]) begin
      if (case_settings[i].address == OFFSET_LO) begin
        low = case_settings[i].data;
      end else if (case_settings[i].address == OFFSET_HI) begin
        if (word == RACE_WORD) begin
          kept_low = low;
          kept_high = case_settings[i].data;
        end
        word++;
      end
    end
    if (word != 256) begin
      fail($sformatf("%s writes %0d offset words, 256 expected", case_name, word));
    end

    write_ok(OFFSET_INDEX, RACE_WORD);
    write_ok(OFFSET_LO, 32'h7FF0_7FF0);
    race_core_reset(OFFSET_HI, 32'h7FF0_7FF0, delay, error, enable, status);
    expect_register(OFFSET_INDEX, RACE_WORD + (error ? 0 : 1),
                    $sformatf("OFFSET_INDEX after OFFSET_HI with pslverr %0d", error));

    memory.clear_tallies();
    write_ok(STATUS, STICKY);
    write_ok(CTRL, 32'd1);
    wait_core(256);
    ingress.start(case_seed, 1, case_rows, case_mask_rows);
    limit = longint'(cycle) + 40_000;
    while (!memory.rows_committed(RACE_ROWS) && longint'(cycle) < limit) begin
      wait_core(64);
    end
    if (!memory.rows_committed(RACE_ROWS)) begin
      fail($sformatf("%s: build rows 0 to %0d not written by cycle %0d", case_name, RACE_ROWS - 1, cycle));
    end
    differing = 0;
    for (int y = 0; y < RACE_ROWS; y++) begin
      differing += int'(memory.row_checksum(y) !== board.expected_rows[y]);
    end
    $display("OFFSET_HI with rst_n falling %.2f periods after setup: pslverr %0d, %0d of %0d build rows differ",
             delay, error, differing, RACE_ROWS);
    if (error && differing != 0) begin
      fail($sformatf("OFFSET_HI to word %0d with rst_n falling %.2f periods after setup ended with pslverr, %s",
                     RACE_WORD, delay, "yet the word was written"));
    end
    if (!error && differing == 0) begin
      fail($sformatf("OFFSET_HI to word %0d with rst_n falling %.2f periods after setup ended without pslverr, %s",
                     RACE_WORD, delay, "yet the word was not written"));
    end
    pulse_resets(1'b1, 1'b0, RESET_NS);
    settle_after_reset();
    ingress.stop(4096);

    write_ok(OFFSET_INDEX, RACE_WORD);
    write_ok(OFFSET_LO, kept_low);
    write_ok(OFFSET_HI, kept_high);
  endtask

  // IRQ_ENABLE holds STICKY before each race. An access that the core can't refuse and that ends
  // with pslverr was cut off by the reset, so the reads after it return the reset values. Any other
  // read may return the status after the access, or the reset value once the reset has cleared it.
  // The core answers a write to IRQ_ENABLE in the cycle after it takes it, so the reset cuts one off
  // only when rst_n falls within about a clk period of the setup edge. Those races are spread over
  // that period.
  localparam int RACE_KINDS = 5;
  localparam logic [31:0] RACE_ENABLE = 32'h05;   // IRQ_ENABLE written by a race

  task automatic sweep_core_access(input int kind);
    string what;
    logic [11:0] address;
    bit waiting;
    bit refusable;
    logic [31:0] after_enable;
    logic [31:0] after_status;
    int outcomes [2];
    case (kind)
      0: begin
        what = "OFFSET_HI while idle";
        address = OFFSET_HI;
        waiting = 1'b0;
      end
      1: begin
        what = "OFFSET_HI while BUSY";
        address = OFFSET_HI;
        waiting = 1'b1;
      end
      2: begin
        what = "START while BUSY";
        address = CTRL;
        waiting = 1'b1;
      end
      3: begin
        what = "START while idle";
        address = CTRL;
        waiting = 1'b0;
      end
      default: begin
        what = "IRQ_ENABLE while BUSY";
        address = IRQ_ENABLE;
        waiting = 1'b1;
      end
    endcase
    refusable = waiting && address != IRQ_ENABLE;
    after_enable = address == IRQ_ENABLE ? RACE_ENABLE : STICKY;
    after_status = (waiting || address == CTRL) ? BUSY : 32'd0;
    outcomes = '{0, 0};
    for (int point = 0; point < RACE_POINTS; point++) begin
      real delay;
      logic [31:0] word;
      logic [31:0] data;
      logic [31:0] index;
      logic [31:0] enable;
      logic [31:0] status;
      bit error;
      delay = address == IRQ_ENABLE ? RACE_FIRST_SHORT + RACE_STEP_SHORT * point : RACE_FIRST + RACE_STEP * point;
      word = 32'((29 * point + 3) % 256);
      data = address == OFFSET_HI ? 32'h0030_0040 + point : address == CTRL ? 32'd1 : RACE_ENABLE;
      if (waiting) begin
        write_ok(CTRL, 32'd1);
      end
      write_ok(IRQ_ENABLE, STICKY);
      write_ok(OFFSET_INDEX, word);
      write_ok(OFFSET_LO, 32'h0010_0020 + point);
      race_core_reset(address, data, delay, error, enable, status);
      outcomes[error]++;
      if (refusable && !error) begin
        fail($sformatf("%s with rst_n falling %.3f periods after setup ended without pslverr", what, delay));
      end
      if (error && !refusable && (enable !== 32'd0 || status !== 32'd0)) begin
        fail($sformatf("%s with rst_n falling %.3f periods after setup ended with pslverr, %s 0x%02h and 0x%02h",
                       what, delay, "yet IRQ_ENABLE and STATUS read right after it return", enable, status));
      end
      if ((enable !== 32'd0 && enable !== after_enable) || (status !== 32'd0 && status !== after_status)) begin
        fail($sformatf("%s with rst_n falling %.3f periods after setup, pslverr %0d: %s 0x%02h and 0x%02h",
                       what, delay, error, "IRQ_ENABLE and STATUS read right after it return", enable, status));
      end
      read_ok(OFFSET_INDEX, index);
      if (index !== 32'((word + ((address == OFFSET_HI && !waiting && !error) ? 1 : 0)) % 256)) begin
        fail($sformatf("%s with rst_n falling %.3f periods after setup, pslverr %0d: OFFSET_INDEX %0d -> %0d",
                       what, delay, error, word, index));
      end
      read_ok(STATUS, status);
      if (status[1] !== 1'b0) begin
        fail($sformatf("%s with rst_n falling %.3f periods after setup: BUSY after the core reset", what, delay));
      end
    end
    $display("%s over %0d core reset races: %0d performed, %0d ended with pslverr", what, RACE_POINTS,
             outcomes[0], outcomes[1]);
  endtask

  task automatic test_access_race();
    ingress.stop(4096);
    memory_plain(40);
    load_case("restart");
    memory.base = case_acc_base;
    program_case();
    write_ok(IRQ_ENABLE, 32'd0);
    check_race_word(0.52);
    check_race_word(0.87);
    for (int kind = 0; kind < RACE_KINDS; kind++) begin
      sweep_core_access(kind);
    end
  endtask

  // RESTART AFTER AN EARLY DONE
  // Layer A (case shifted, v = y - 32) reads no source row beyond 992, so DONE sets while the last
  // rows of its frame still arrive. Layer B (case restart, the identity) is started at once and
  // must take none of them, which its first build rows show. The rest of layer B is abandoned with
  // a core reset.
  localparam int RESTART_ROWS = 8;

  task automatic test_restart();
    setting_t first_settings [$];
    logic [31:0] status;
    longint limit;

    memory_plain(40);
    load_case("shifted");
    memory.base = case_acc_base;
    memory.fill_garbage(case_seed);
    memory.clear_tallies();
    program_case();
    write_ok(STATUS, STICKY);
    write_ok(IRQ_ENABLE, 32'd0);
    write_ok(CTRL, 32'd1);
    limit = longint'(cycle) + FRAME_CYCLES * 3 / 2;
    if (watchdog_cycles < limit + 100_000) begin
      watchdog_cycles = limit + 100_000;
    end
    wait_core(256);
    ingress.start(case_seed, 1, case_rows, case_mask_rows);

    // Layer B must start within a few rows of DONE, so STATUS is read back to back
    status = 32'd0;
    while (status[0] !== 1'b1) begin
      if (longint'(cycle) > limit) begin
        fail($sformatf("%s: DONE not set by cycle %0d", case_name, cycle));
      end
      read_ok(STATUS, status);
    end
    if (status !== DONE) begin
      fail($sformatf("%s: STATUS 0x%08h after the layer, expected 0x%08h", case_name, status, DONE));
    end
    if (ingress.frame != 0) begin
      fail($sformatf("%s: DONE at cycle %0d after the end of the frame, so no START can meet it", case_name, cycle));
    end
    $display("%s: DONE at cycle %0d, with source row %0d of the frame arriving", case_name, cycle,
             ingress.row - case_mask_rows);
    memory.check_layer(1);
    for (int y = 0; y < 1024; y++) begin
      board.check_row(y, memory.row_checksum(y));
    end
    board.finish_rows();

    // Layer B: only the registers that differ from layer A's are written
    first_settings = case_settings;
    load_case("restart");
    if (case_settings.size() != first_settings.size()) begin
      fail("cases shifted and restart differ in their register writes");
    end
    memory.clear_tallies();
    write_ok(STATUS, STICKY);
    foreach (case_settings[i]) begin
      if (case_settings[i].address != first_settings[i].address) begin
        fail("cases shifted and restart differ in their register writes");
      end
      if (case_settings[i].data != first_settings[i].data) begin
        write_ok(case_settings[i].address, case_settings[i].data);
      end
    end
    write_ok(CTRL, 32'd1);
    if (ingress.frame != 0) begin
      fail($sformatf("%s: START at cycle %0d after the end of the abandoned frame", case_name, cycle));
    end
    $display("%s: START at cycle %0d, with source row %0d of the abandoned frame arriving", case_name, cycle,
             ingress.row - case_mask_rows);

    // The frame of layer B follows the abandoned one
    while (ingress.frame == 0) begin
      wait_core(64);
    end
    ingress.stop(4096);
    ingress.start(case_seed, 1, case_rows, case_mask_rows);
    limit = longint'(cycle) + 40_000;
    while (!memory.rows_committed(RESTART_ROWS) && longint'(cycle) < limit) begin
      wait_core(64);
    end
    if (!memory.rows_committed(RESTART_ROWS)) begin
      fail($sformatf("%s: build rows 0 to %0d not written by cycle %0d", case_name, RESTART_ROWS - 1, cycle));
    end
    read_ok(STATUS, status);
    if (status !== BUSY) begin
      fail($sformatf("%s: STATUS 0x%08h after %0d build rows, BUSY alone expected", case_name, status, RESTART_ROWS));
    end
    for (int y = 0; y < RESTART_ROWS; y++) begin
      board.check_row(y, memory.row_checksum(y));
    end
    board.finish_rows(RESTART_ROWS);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    settle_after_reset();
    ingress.stop(4096);
  endtask

  // STATUS COHERENCE
  // This test needs a synchronizer model that delays each bit by a random extra cycle, and so runs
  // outside the sign-off bench. STATUS is read back to back over each layer, and no read may
  // return a value that the register never held.
  task automatic test_status_coherence();
    int layers;
    layers = 20;
    void'($value$plusargs("layers=%d", layers));
    // Short frames, so that each layer begins soon after its START
    memory_plain(40);
    write_ok(ROWS, 32'd8);
    write_ok(IRQ_ENABLE, 32'd0);
    ingress.start(seed, -1, 8, 1);
    for (int layer = 0; layer < layers; layer++) begin
      logic [31:0] status;
      bit busy_seen;
      int reads_after_done;
      longint limit;
      memory.clear_tallies();
      write_ok(STATUS, STICKY);
      write_ok(CTRL, 32'd1);
      limit = longint'(cycle) + FRAME_CYCLES * 3 / 2;
      watchdog_cycles = limit + 100_000;
      busy_seen = 1'b0;
      reads_after_done = 0;
      while (reads_after_done < 8) begin
        if (longint'(cycle) > limit) begin
          fail($sformatf("layer %0d: DONE not set by cycle %0d", layer, cycle));
        end
        read_ok(STATUS, status);
        if (status[1:0] == 2'b11) begin
          fail($sformatf("layer %0d: STATUS 0x%08h, a value never held: BUSY and DONE set, DONE cleared before START",
                         layer, status));
        end
        if (busy_seen && status[1:0] == 2'b00) begin
          fail($sformatf("layer %0d: STATUS 0x%08h, a value never held: BUSY and DONE clear after BUSY was read set",
                         layer, status));
        end
        busy_seen |= status[1];
        reads_after_done += int'(status[0]);
      end
      $display("layer %0d: DONE read at cycle %0d", layer, cycle);
    end
    ingress.stop(4096);
  endtask


  // RUN SELECTION
  string test_name = "workload";
  int seed = 1;
  logic [31:0] random_state;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 1);
    memory.random_state = seed_state(seed, 2);
    ingress.random_state = seed_state(seed, 3);
    memory_plain(100);
    memory.fill_garbage(seed);
    memory.clear_tallies();
    if (test_name == "resets") begin
      ingress.start(0, -1, 1024, 1);
    end

    // Power-up with both resets held together for the minimum length. Assertions, the design's own
    // included, are held off until the reset has reached every flop, because a random start state
    // means nothing before that.
    $assertoff;
    repeat (16) @(negedge clk);
    $asserton;
    #(RESET_NS - $realtime);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "reorder": test_reorder();
      "edges": test_single("edges");
      "dvdy": test_dvdy();
      "mask1": test_single("mask1");
      "gaps": test_gaps();
      "short": test_short();
      "axi": test_axi();
      "resets": begin
        test_resets();
        test_status_kept();
        test_access_race();
      end
      "apb": test_apb();
      "framing": begin
        test_framing();
        test_restart();
      end
      "status_kept": test_status_kept();
      "access_race": test_access_race();
      "restart": test_restart();
      "status_coherence": test_status_coherence();
      "tilt": test_tilt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    pass();
  end

endmodule
