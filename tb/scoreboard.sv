`timescale 1ns/1ps

module scoreboard;

  import bench_pkg::*;

  localparam int ROWS = 1024;
  localparam int REPORTED = 8;

  string case_name = "";
  logic [31:0] expected_rows [ROWS];
  logic [4:0] expected_status = 5'd0;   // bits 2 to 4 of STATUS
  int mismatches = 0;
  int rows_checked = 0;

  // EXPECTED RESULTS
  task automatic load(input string name);
    int file;
    int count;
    string line;
    logic [31:0] value;

    case_name = name;
    file = $fopen({"tests/cases/", name, ".rows"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.rows", name));
    end
    count = 0;
    while (!$feof(file) && count <= ROWS) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s.rows line %0d is not a checksum: %s", name, count + 1, line));
      end
      if (count < ROWS) begin
        expected_rows[count] = value;
      end
      count++;
    end
    $fclose(file);
    if (count != ROWS) begin
      fail($sformatf("%s.rows holds %0d checksums, expected %0d", name, count, ROWS));
    end

    file = $fopen({"tests/cases/", name, ".status"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.status", name));
    end
    line = "";
    void'($fgets(line, file));
    $fclose(file);
    if ($sscanf(line, "%h", value) != 1) begin
      fail($sformatf("%s.status does not hold a hex value", name));
    end
    expected_status = 5'(value) & 5'b11100;
    mismatches = 0;
    rows_checked = 0;
  endtask

  // COMPARISON
  task automatic check_row(input int y, input logic [31:0] seen);
    rows_checked++;
    if (seen !== expected_rows[y]) begin
      if (mismatches < REPORTED) begin
        $display("%s: build row %0d checksum 0x%08h, expected 0x%08h", case_name, y, seen, expected_rows[y]);
      end
      mismatches++;
    end
  endtask

  task automatic finish_rows(input int rows = ROWS);
    if (rows_checked != rows) begin
      fail($sformatf("%s: %0d build rows compared, expected %0d", case_name, rows_checked, rows));
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of %0d build rows differ from the model", case_name, mismatches, rows));
    end
    $display("%s: all %0d build row checksums match", case_name, rows);
  endtask

endmodule
