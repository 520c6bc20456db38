// Column-offset table in one SRAM, written from the configuration port and read by beat.
module fe_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] offset
);

  // TABLE
  // Writes only come while no layer runs, and a write takes the port if both meet.
  logic [63:0] read_word;
  logic        read_pending;

  oti_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read_enable || write_enable),
    .write      (write_enable),
    .address    (write_enable ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_word)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable && !write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      offset <= read_word;
    end
  end

endmodule
