// Toggle handshake from the APB domain into the core, and a sampled copy of the status back.
module top_crossing (
  // APB HALF
  input  logic       apb_clk,
  input  logic       apb_crossing_rst_n,
  input  logic       request,              // one apb_clk cycle per core access
  output logic       waiting,
  output logic [8:0] apb_status,           // {enables 4, 3, 2, 0, STATUS[4:0]}
  output logic       status_valid,         // apb_status sampled since the APB reset

  // CORE HALF
  input  logic       clk,
  input  logic       core_crossing_rst_n,
  input  logic       core_rst_n,
  output logic       command_valid,        // one clk cycle per core access
  input  logic       reply_valid,
  input  logic       reply_error,
  output logic       acknowledge_error,    // held from the reply until the next one
  input  logic [8:0] core_status
);

  logic       request_toggle;
  logic       request_seen;
  logic       request_taken;
  logic       command_pending;
  logic       core_held;
  logic       refuse;
  logic       acknowledge_toggle;
  logic       acknowledge_seen;
  logic       acknowledge_taken;
  logic       acknowledge_arrived;
  logic [8:0] reply_status;
  logic       sample_toggle;
  logic       sample_sent;
  logic       sample_arrived;
  logic       sample_stale;
  logic       sample_seen;
  logic       sample_taken;
  logic       sampled_seen;
  logic [8:0] status_held;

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
  // The core's reset leaves this half alone, so that a reply sent before the reset acts still
  // reaches the APB half. A command that meets the core in reset, or that the reset cuts off
  // before its reply, is answered here with an error, since the reset then undoes it.
  // The error reply waits until the core has been held for one edge, so that the status sent with
  // it is the core's reset value. A new command in the edge after the release is the core's.
  assign refuse = core_held && (command_pending || (command_valid && !core_rst_n));

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      core_held <= 1'b0;
      command_pending <= 1'b0;
      acknowledge_toggle <= 1'b0;
      acknowledge_error <= 1'b0;
    end else begin
      core_held <= !core_rst_n;
      if (reply_valid) begin
        command_pending <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
        acknowledge_error <= reply_error;
      end else if (refuse) begin
        command_pending <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
        acknowledge_error <= 1'b1;
      end else if (command_valid) begin
        command_pending <= 1'b1;
      end
    end
  end

  // The status after the reply travels with the acknowledge, so that a read after a core write
  // returns its effect.
  always_ff @(posedge clk) begin
    if (reply_valid || refuse) begin
      reply_status <= core_status;
    end
  end

  oti_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  assign waiting = request_toggle != acknowledge_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_crossing_rst_n) begin
      acknowledge_taken <= 1'b0;
    end else begin
      acknowledge_taken <= acknowledge_seen;
    end
  end

  assign acknowledge_arrived = acknowledge_seen != acknowledge_taken;

  // STATUS
  // The APB half asks for a sample with a toggle, and the core copies its status into
  // status_held when the toggle arrives. The copy stays still until the APB half has taken it and
  // asked again, so every bit of a read comes from the same clk cycle. The first toggle after a
  // reset only asks, because nothing was copied for the reset value.
  // A sample asked for before an acknowledge may be older than the status that came with it, so
  // it is dropped.
  assign sample_arrived = sample_toggle == sampled_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_crossing_rst_n) begin
      sample_toggle <= 1'b0;
      sample_sent <= 1'b0;
      sample_stale <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      if (sample_arrived) begin
        sample_toggle <= !sample_toggle;
        sample_sent <= 1'b1;
        status_valid <= status_valid || sample_sent;
      end
      if (acknowledge_arrived) begin
        sample_stale <= !sample_arrived;
      end else if (sample_arrived) begin
        sample_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (acknowledge_arrived) begin
      apb_status <= reply_status;
    end else if (sample_arrived && sample_sent && !sample_stale) begin
      apb_status <= status_held;
    end
  end

  oti_sync u_sample_sync (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (sample_toggle),
    .q     (sample_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_crossing_rst_n) begin
      sample_taken <= 1'b0;
    end else begin
      sample_taken <= sample_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_seen != sample_taken) begin
      status_held <= core_status;
    end
  end

  oti_sync u_sampled_sync (
    .clk   (apb_clk),
    .rst_n (apb_crossing_rst_n),
    .d     (sample_taken),
    .q     (sampled_seen)
  );

endmodule
