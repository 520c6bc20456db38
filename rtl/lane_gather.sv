// Line-buffer reads and the 2 x 2 window of each build pixel.
module lane_gather
  import oti_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     layer_start,
  input  logic                     pixel_valid,
  input  logic [3:0]               pixel_need,
  input  logic [31:0]              pixel_addr,
  input  logic [POS_W-1:0]         pixel_front,
  input  logic                     pixel_acc,
  input  logic                     pixel_row_parity,
  input  logic                     pixel_word_parity,
  input  logic [1:0]               pixel_offset,
  input  logic [SUBPIXEL_BITS-1:0] pixel_fu,
  input  logic [SUBPIXEL_BITS-1:0] pixel_fv,
  input  logic [7:0]               pixel_index,
  input  logic [2:0]               pixel_row_bits,
  input  logic                     pixel_first,
  input  logic [POS_W-1:0]         front,
  input  logic                     front_valid,
  input  logic [3:0]               bank_busy,
  input  logic [255:0]             bank_words,
  output logic                     advance,
  output logic                     issue,
  output logic [3:0]               request,
  output logic [3:0]               pop,
  output logic                     window_valid,
  output logic [15:0]              p00,
  output logic [15:0]              p01,
  output logic [15:0]              p10,
  output logic [15:0]              p11,
  output logic [SUBPIXEL_BITS-1:0] window_fu,
  output logic [SUBPIXEL_BITS-1:0] window_fv,
  output logic                     window_acc,
  output logic [7:0]               window_index,
  output logic [2:0]               window_row_bits
);

  localparam int S = SUBPIXEL_BITS;
  localparam int PAYLOAD_W = 1 + 1 + 2 + 2 * S + 1 + 8 + 3;

  // REQUEST STAGE
  // A bank reads a new word only when the pixel needs a word other than the last one asked of it.
  // The first pixel of a row always reads, because a slot may by then hold the source row eight on.
  logic [7:0] last_addr [4];
  logic [3:0] last_valid;
  logic [3:0] hit;
  logic [3:0] fresh;
  logic       data_ready;
  logic       stall;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hit[b] = last_valid[b] & !pixel_first & (last_addr[b] == pixel_addr[8*b +: 8]);
    end
  end

  assign fresh = pixel_need & ~hit;
  assign data_ready = !pixel_acc | (front_valid & (pixel_front <= front));
  assign stall = pixel_valid & (!data_ready | ((fresh & bank_busy) != 4'b0000));
  assign advance = !stall;
  assign issue = pixel_valid & !stall;
  assign request = issue ? fresh : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 4'b0000;
    end else if (layer_start) begin
      last_valid <= 4'b0000;
    end else if (issue) begin
      last_valid <= pixel_first ? pixel_need : (last_valid | fresh);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (request[b]) begin
        last_addr[b] <= pixel_addr[8*b +: 8];
      end
    end
  end

  // WAIT STAGES
  // Fixed distance from the request to the pop, long enough for a read held back one cycle by a write.
  logic          stage_valid [4];
  logic [3:0]    stage_fresh [3];
  logic [PAYLOAD_W-1:0] stage_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      for (int k = 1; k < 4; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_fresh[0] <= fresh;
    stage_fresh[1] <= stage_fresh[0];
    stage_fresh[2] <= stage_fresh[1];
    stage_data[0] <= {pixel_row_parity, pixel_word_parity, pixel_offset, pixel_fu, pixel_fv, pixel_acc, pixel_index, pixel_row_bits};
    for (int k = 1; k < 4; k++) begin
      stage_data[k] <= stage_data[k - 1];
    end
  end

  // POP STAGE
  assign pop = stage_valid[2] ? stage_fresh[2] : 4'b0000;

  // SELECT STAGE
  logic         row_parity;
  logic         word_parity;
  logic [1:0]   offset;
  logic [S-1:0] frac_u;
  logic [S-1:0] frac_v;
  logic         acc;
  logic [7:0]   index;
  logic [2:0]   row_bits;

  assign {row_parity, word_parity, offset, frac_u, frac_v, acc, index, row_bits} = stage_data[3];

  logic [127:0] top_pair;
  logic [127:0] bottom_pair;
  logic [2:0]   offset_next;

  assign top_pair = {bank_words[64 * {row_parity, !word_parity} +: 64], bank_words[64 * {row_parity, word_parity} +: 64]};
  assign bottom_pair = {bank_words[64 * {!row_parity, !word_parity} +: 64], bank_words[64 * {!row_parity, word_parity} +: 64]};
  assign offset_next = {1'b0, offset} + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    p00 <= top_pair[16 * offset +: 16];
    p01 <= top_pair[16 * offset_next +: 16];
    p10 <= bottom_pair[16 * offset +: 16];
    p11 <= bottom_pair[16 * offset_next +: 16];
    window_fu <= frac_u;
    window_fv <= frac_v;
    window_acc <= acc;
    window_index <= index;
    window_row_bits <= row_bits;
  end

endmodule
