// One accumulator tile SRAM with its read register.
module lane_tile (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_word
);

  logic [63:0] ram_data;

  oti_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  // The register loads every cycle and is read only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_word <= ram_data;
  end

endmodule
