`timescale 1ns/1ps

// SIGNAL LISTS
`define CHECK(signal) check(`"signal`", $isunknown(signal))

`define CHECK_SRAM(path) \
  `CHECK(path.u_sram.u_macro.ce_in); \
  `CHECK(path.u_sram.u_macro.we_in)

`define CHECK_LANE(n) \
  `CHECK(dut.u_lane_``n``.rst_n); \
  `CHECK(dut.u_lane_``n``.cfg_valid); \
  `CHECK(dut.u_lane_``n``.cfg_start); \
  `CHECK(dut.u_lane_``n``.pix_valid); \
  `CHECK(dut.u_lane_``n``.pix_last); \
  `CHECK(dut.u_lane_``n``.anc_valid); \
  `CHECK(dut.u_lane_``n``.anc_end); \
  `CHECK(dut.u_lane_``n``.lb_limit); \
  `CHECK(dut.u_lane_``n``.lb_anc_ready); \
  `CHECK(dut.u_lane_``n``.drain_valid); \
  `CHECK(dut.u_lane_``n``.drain_ready); \
  `CHECK(dut.u_lane_``n``.fill_valid); \
  `CHECK(dut.u_lane_``n``.fill_ready); \
  `CHECK(dut.u_lane_``n``.band_fill_open); \
  `CHECK(dut.u_lane_``n``.band_fill_credit); \
  `CHECK(dut.u_lane_``n``.band_done); \
  `CHECK(dut.u_lane_``n``.evt_footprint); \
  `CHECK_SRAM(dut.u_lane_``n``.u_line_buffer.u_bank_00); \
  `CHECK_SRAM(dut.u_lane_``n``.u_line_buffer.u_bank_01); \
  `CHECK_SRAM(dut.u_lane_``n``.u_line_buffer.u_bank_10); \
  `CHECK_SRAM(dut.u_lane_``n``.u_line_buffer.u_bank_11); \
  `CHECK_SRAM(dut.u_lane_``n``.u_tiles.u_tile_0); \
  `CHECK_SRAM(dut.u_lane_``n``.u_tiles.u_tile_1); \
  `CHECK_SRAM(dut.u_lane_``n``.u_tiles.u_tile_2); \
  `CHECK_SRAM(dut.u_lane_``n``.u_tiles.u_tile_3)

module fourstate_tb;

  localparam real RESET_NS = 100.0;          // the specification's minimum reset length
  localparam real CHECK_FROM_NS = 40.0;      // one apb_clk period more than assertion takes to act
  localparam int APB_TIMEOUT = 200;          // apb_clk cycles

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         ing_valid = 1'b0;
  logic [63:0]  ing_data = 64'd0;
  logic         ing_sof = 1'b0;
  logic         ing_eol = 1'b0;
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
  logic         axi_awready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bid = 2'd0;
  logic [1:0]   axi_bresp = 2'd0;
  logic         axi_bvalid = 1'b0;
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
  logic         axi_arready = 1'b0;
  logic [1:0]   axi_rid = 2'd0;
  logic [255:0] axi_rdata = 256'd0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  logic [3:0]   apb_pstrb = 4'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         irq;

  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 12'd0;
  logic [11:0]  scan_out;

  integrator dut (.*);

  // CHECKS
  // Every sweep calls check in the same order, so a signal is known by its place in the sweep.
  bit checking = 1'b0;
  bit reported [0:255];
  int place = 0;
  int signals = 0;
  int errors = 0;

  function automatic void check(string name, logic unknown);
    if (unknown && !reported[place]) begin
      reported[place] = 1'b1;
      errors++;
      $display("UNKNOWN  %s  from %0.3f ns", name, $realtime);
    end
    place++;
  endfunction

  function automatic void check_all();
    place = 0;

    // TOP
    `CHECK(ing_ready);
    `CHECK(axi_awvalid);
    `CHECK(axi_wvalid);
    `CHECK(axi_bready);
    `CHECK(axi_arvalid);
    `CHECK(axi_rready);
    `CHECK(apb_pready);
    `CHECK(apb_pslverr);
    `CHECK(irq);

    // FRONT END
    `CHECK(dut.u_frontend.rst_n);
    `CHECK(dut.u_frontend.ing_ready);
    `CHECK(dut.u_frontend.cfg_valid);
    `CHECK(dut.u_frontend.cfg_start);
    `CHECK(dut.u_frontend.pix_valid);
    `CHECK(dut.u_frontend.pix_last);
    `CHECK(dut.u_frontend.anc_valid);
    `CHECK(dut.u_frontend.anc_end);
    `CHECK(dut.u_frontend.lb_limit);
    `CHECK(dut.u_frontend.lb_anc_ready);
    `CHECK(dut.u_frontend.evt_framing);
    `CHECK_SRAM(dut.u_frontend.u_offset);

    // LANES
    `CHECK_LANE(0);
    `CHECK_LANE(1);
    `CHECK_LANE(2);
    `CHECK_LANE(3);
    signals = place;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check_all();
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_all();
    end
  end

  // APB ACCESS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit error_expected);
    int waits = 0;

    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);

    if (apb_pready !== 1'b1) begin
      errors++;
      $display("ERROR  APB access to 0x%03h never completed", address);
    end else if (apb_pslverr !== error_expected) begin
      errors++;
      $display("ERROR  APB access to 0x%03h gave pslverr %b", address, apb_pslverr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // INGRESS BEATS
  // No layer runs, so the front end takes and discards these.
  task automatic ingress_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(posedge clk);
      ing_valid <= 1'b1;
      ing_data <= {4{16'(beat)}};
      ing_sof <= beat == 0;
      ing_eol <= 1'b0;
    end
    @(posedge clk);
    ing_valid <= 1'b0;
    ing_sof <= 1'b0;
  endtask

  // SEQUENCE
  // The flops have no initial values. Some outputs must still be unknown before the reset
  // synchronizers have passed it on, or the checks would prove nothing. They run from late in
  // the first reset, when it has reached every flop, to the end.
  initial begin
    #0.2;
    if (!$isunknown({ing_ready, axi_awvalid, apb_pready, dut.u_lane_0.drain_valid})) begin
      $fatal(1, "FOURSTATE FAIL  the flops do not start unknown");
    end

    // BOTH RESETS
    #(CHECK_FROM_NS - 0.2);
    checking = 1'b1;

    #(RESET_NS - CHECK_FROM_NS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    repeat (8) @(posedge apb_clk);
    apb_access(1'b0, 12'h000, 32'd0, 1'b0);
    apb_access(1'b1, 12'h00C, 32'h0000_001D, 1'b0);
    apb_access(1'b0, 12'h008, 32'd0, 1'b0);
    apb_access(1'b0, 12'hFFC, 32'd0, 1'b1);
    ingress_beats(16);

    // CORE RESET ALONE
    // An access that needs the core ends at once with pslverr while the core is in reset.
    rst_n = 1'b0;
    fork
      #(RESET_NS) rst_n = 1'b1;
      begin
        repeat (4) @(posedge apb_clk);
        apb_access(1'b1, 12'h00C, 32'h0000_001D, 1'b1);
      end
    join
    repeat (8) @(posedge apb_clk);
    apb_access(1'b1, 12'h00C, 32'h0000_001D, 1'b0);

    // APB RESET ALONE
    apb_rst_n = 1'b0;
    fork
      #(RESET_NS) apb_rst_n = 1'b1;
      ingress_beats(16);
    join
    repeat (8) @(posedge apb_clk);
    apb_access(1'b0, 12'h000, 32'd0, 1'b0);
    apb_access(1'b1, 12'h00C, 32'h0000_001D, 1'b0);
    repeat (4) @(posedge apb_clk);

    if (errors == 0) begin
      $display("FOURSTATE PASS  %0d control signals known from %0.1f to %0.1f ns, through each reset alone",
               signals, CHECK_FROM_NS, $realtime);
      $finish;
    end
    $fatal(1, "FOURSTATE FAIL  %0d unknown or wrong of %0d", errors, signals);
  end

endmodule
