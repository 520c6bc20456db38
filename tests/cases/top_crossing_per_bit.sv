// Crossing with one synchronizer for each status bit, the bad input of the status coherence test.
module top_crossing (
  // APB HALF
  input  logic       apb_clk,
  input  logic       apb_crossing_rst_n,
  input  logic       request,              // one apb_clk cycle per core access
  output logic       waiting,
  output logic [8:0] apb_status,           // {enables 4, 3, 2, 0, STATUS[4:0]}
  output logic       status_valid,         // tied high

  // CORE HALF
  input  logic       clk,
  input  logic       core_crossing_rst_n,
  input  logic       core_rst_n,           // not used
  output logic       command_valid,        // one clk cycle per core access
  input  logic       reply_valid,
  input  logic       reply_error,
  output logic       acknowledge_error,    // held from the reply until the next one
  input  logic [8:0] core_status
);

  logic request_toggle;
  logic request_seen;
  logic request_taken;
  logic acknowledge_toggle;
  logic acknowledge_seen;

  // REQUEST
  always_ff @(posedge apb_clk) begin
    if (!apb_crossing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= !request_toggle;
    end
  end

  oti_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_seen;
    end
  end

  assign command_valid = request_seen != request_taken;

  // ACKNOWLEDGE
  // The error bit is written with the toggle and is stable for two apb_clk edges before the
  // APB half samples it.
  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      acknowledge_toggle <= 1'b0;
      acknowledge_error <= 1'b0;
    end else if (reply_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
      acknowledge_error <= reply_error;
    end
  end

  oti_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  assign waiting = request_toggle != acknowledge_seen;

  // STATUS
  assign status_valid = 1'b1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_status
    oti_sync u_sync (
      .clk   (apb_clk),
      .rst_n (apb_crossing_rst_n),
      .d     (core_status[bit_index]),
      .q     (apb_status[bit_index])
    );
  end

endmodule
