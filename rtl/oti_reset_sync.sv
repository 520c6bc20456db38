// Reset synchronizer: the raw active-low reset passes two flops of the receiving clock.
module oti_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // The kit's scan flops have no asynchronous reset, so assertion also waits for two clock edges.
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule
