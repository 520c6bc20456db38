// Two-entry skid slice for one AXI channel, with every output driven from a flop.
module top_axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire = in_valid && in_ready;
  assign main_free = out_ready || !out_valid;
  assign main_load = main_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !main_free;

  // VALID AND READY
  // in_ready is its own flop so that it is low during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || in_fire;
      end
      if (skid_valid) begin
        skid_valid <= !main_free;
        in_ready <= main_free;
      end else begin
        skid_valid <= skid_load;
        in_ready <= !skid_load;
      end
    end
  end

  // PAYLOAD
  // The output register also loads in reset, so that no AXI output is unknown afterwards.
  oti_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  oti_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= !rst_n ? '0 : skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
