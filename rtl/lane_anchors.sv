// Anchor buffers for the next build row and the running one.
module lane_anchors
  import oti_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bus_rst_n,
  input  logic               scan_en,
  input  logic [1:0]         lane_number,
  input  logic               layer_start,
  input  logic               anc_valid,
  input  logic [6:0]         anc_index,
  input  logic [COORD_W-1:0] anc_u,
  input  logic [COORD_W-1:0] anc_v,
  input  logic               anc_end,
  input  logic [ROW_W-1:0]   anc_lo,
  input  logic               row_start,
  input  logic               segment_step,
  output logic               next_full,
  output logic [ROW_W-1:0]   next_lo,
  output logic [COORD_W-1:0] first_u,
  output logic [COORD_W-1:0] first_v,
  output logic [COORD_W-1:0] second_u,
  output logic [COORD_W-1:0] second_v,
  output logic [COORD_W-1:0] segment_u,
  output logic [COORD_W-1:0] segment_v,
  output logic [COORD_W-1:0] segment_end_u,
  output logic [COORD_W-1:0] segment_end_v,
  output logic               lb_anc_ready
);

  localparam int SPAN = 17;   // anchors 16 l to 16 l + 16

  // BUS REGISTERS
  logic               bus_valid;
  logic               bus_end;
  logic [6:0]         bus_index;
  logic [COORD_W-1:0] bus_u;
  logic [COORD_W-1:0] bus_v;
  logic [ROW_W-1:0]   bus_lo;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      bus_valid <= 1'b0;
      bus_end <= 1'b0;
    end else begin
      bus_valid <= anc_valid;
      bus_end <= anc_end;
    end
  end

  always_ff @(posedge clk) begin
    bus_index <= anc_index;
    bus_u <= anc_u;
    bus_v <= anc_v;
    bus_lo <= anc_lo;
  end

  // OWN ANCHORS
  logic [2:0] group;
  logic [2:0] own_group;
  logic       capture;

  assign group = bus_index[6:4];
  assign own_group = {1'b0, lane_number};
  assign capture = bus_valid & ((group == own_group) | ((group == own_group + 3'd1) & (bus_index[3:0] == 4'd0)));

  // NEXT ROW BUFFER
  // Anchors arrive in index order, so they are shifted in at the top end and entry 0 ends up holding anchor 16 l.
  logic               next_clk;
  logic [COORD_W-1:0] next_u [SPAN];
  logic [COORD_W-1:0] next_v [SPAN];

  oti_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int k = 0; k < SPAN - 1; k++) begin
      next_u[k] <= next_u[k + 1];
      next_v[k] <= next_v[k + 1];
    end
    next_u[SPAN - 1] <= bus_u;
    next_v[SPAN - 1] <= bus_v;
  end

  always_ff @(posedge clk) begin
    if (bus_end) begin
      next_lo <= bus_lo;
    end
  end

  // RUNNING ROW LIST
  // Entry k holds anchor k + 1 at the row start and moves down one place at each segment boundary.
  logic               list_clk;
  logic [COORD_W-1:0] list_u [SPAN - 1];
  logic [COORD_W-1:0] list_v [SPAN - 1];

  oti_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (row_start | segment_step),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int k = 0; k < SPAN - 2; k++) begin
      list_u[k] <= row_start ? next_u[k + 1] : list_u[k + 1];
      list_v[k] <= row_start ? next_v[k + 1] : list_v[k + 1];
    end
    list_u[SPAN - 2] <= next_u[SPAN - 1];
    list_v[SPAN - 2] <= next_v[SPAN - 1];
  end

  assign first_u = next_u[0];
  assign first_v = next_v[0];
  assign second_u = next_u[1];
  assign second_v = next_v[1];
  assign segment_u = list_u[0];
  assign segment_v = list_v[0];
  assign segment_end_u = list_u[1];
  assign segment_end_v = list_v[1];

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      lb_anc_ready <= 1'b0;
    end else if (layer_start) begin
      next_full <= 1'b0;
      lb_anc_ready <= 1'b1;
    end else begin
      if (bus_end) begin
        next_full <= 1'b1;
      end else if (row_start) begin
        next_full <= 1'b0;
      end
      if (bus_valid && bus_index == 7'd0) begin
        lb_anc_ready <= 1'b0;
      end else if (row_start) begin
        lb_anc_ready <= 1'b1;
      end
    end
  end

endmodule
