// Integrated clock gate with a test enable; synthesis maps it to the kit's ICG cell.
module oti_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
