`timescale 1ns/1ps

module apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import bench_pkg::*;

  localparam int TIMEOUT_CYCLES = 4000;

  bit busy = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    pstrb = 4'd0;
  end

  // ACCESS
  // An APB reset abandons the access, because the master shares the reset of its domain. The master
  // drives in the low phase of apb_clk, at once if the clock is low and else at its falling edge,
  // because Verilator runs these non-blocking assignments as blocking ones, which at the rising edge
  // race the slave's flops.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                        output bit aborted, output int waits);
    wait (!busy);
    busy = 1'b1;
    read_data = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;

    // Setup phase
    if (apb_clk) begin
      @(negedge apb_clk);
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'd0;
    pstrb <= write ? strobe : 4'd0;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      aborted = 1'b1;
    end

    // Access phase
    if (!aborted) begin
      @(negedge apb_clk);
      penable <= 1'b1;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          break;
        end
        waits++;
        if (waits > TIMEOUT_CYCLES) begin
          fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        end
      end
    end
    if (!aborted) begin
      read_data = prdata;
      error = pslverr;
    end

    @(negedge apb_clk);
    psel <= 1'b0;
    penable <= 1'b0;
    busy = 1'b0;
  endtask

  // PROTOCOL ASSERTIONS
  // A selected transfer keeps its address and data until PREADY, written with $stable from
  // "SVA(system verilog assertions)基础", section 6.
  a_transfer_stable: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    psel && !(penable && pready) |=> psel && $stable({pwrite, paddr, pwdata, pstrb}))
    else $error("BENCH FAIL APB transfer changed before PREADY");

  a_setup_phase: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    psel && !penable |=> psel && penable)
    else $error("BENCH FAIL APB setup phase not followed by the access phase");

  // Completion signals and read data are known whenever they are sampled, using $isunknown from
  // "SystemVerilog Assertion (SVA) 全面详解", section 6.
  a_pready_known: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    psel && penable |-> !$isunknown(pready))
    else $error("BENCH FAIL apb_pready unknown in the access phase");

  a_response_known: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
    psel && penable && pready |-> !$isunknown(pslverr) && (pwrite || !$isunknown(prdata)))
    else $error("BENCH FAIL apb_prdata or apb_pslverr unknown at completion");

endmodule
