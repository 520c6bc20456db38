// Reset synchronizers of both clock domains and the registered reset of each partition.
module top_reset (
  input  logic       clk,
  input  logic       apb_clk,
  input  logic       rst_n,
  input  logic       apb_rst_n,

  output logic       core_rst_n,
  output logic       core_crossing_rst_n,
  output logic       apb_local_rst_n,
  output logic       apb_crossing_rst_n,
  output logic       core_running_apb,     // core out of reset, seen in apb_clk
  output logic [4:0] partition_rst_n       // front end, then lanes 0 to 3
);

  logic apb_running_core;

  // OWN DOMAINS
  oti_reset_sync u_core_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  oti_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .raw_rst_n (apb_rst_n),
    .rst_n     (apb_local_rst_n)
  );

  // OTHER DOMAINS
  oti_reset_sync u_core_to_apb_sync (
    .clk       (apb_clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_running_apb)
  );

  oti_reset_sync u_apb_to_core_sync (
    .clk       (clk),
    .raw_rst_n (apb_rst_n),
    .rst_n     (apb_running_core)
  );

  // Only apb_rst_n clears the crossings, both halves. A core reset leaves the handshakes to run
  // on, so that a reply sent before it acts is not lost and the status goes on being sampled.
  assign core_crossing_rst_n = apb_running_core;
  assign apb_crossing_rst_n = apb_local_rst_n;

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
  end

endmodule
