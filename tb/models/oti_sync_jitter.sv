// Two-stage synchronizer model whose output takes each change zero or one clock edge late, at random.
module oti_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;
  logic held;

  // The draw stands for a first stage that resolves late. Its sequence follows +verilator+seed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      held <= 1'b0;
    end else begin
      first_stage <= d;
      if (first_stage != second_stage && !held && $urandom_range(1) == 1) begin
        held <= 1'b1;
      end else begin
        second_stage <= first_stage;
        held <= 1'b0;
      end
    end
  end

  assign q = second_stage;

endmodule
