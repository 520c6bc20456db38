// Shared widths, register addresses and configuration defaults of the layer integrator.
package oti_pkg;

  // SIZING
  localparam int SUBPIXEL_BITS = 7;
  localparam int COORD_W = 14 + SUBPIXEL_BITS;   // signed, SUBPIXEL_BITS fraction bits
  localparam int ROW_W = 20;                     // source row, numbered over the layer
  localparam int BEAT_W = 8;
  localparam int POS_W = ROW_W + BEAT_W;         // row * 256 + beat
  localparam int FRAME_W = 10;
  localparam int PAIR_W = 9;
  localparam int LANES = 4;
  localparam int ANCHORS = 65;

  // CONFIGURATION WORD ADDRESSES
  localparam logic [5:0] CFG_ROWS = 6'h04;
  localparam logic [5:0] CFG_MASK_ROWS = 6'h05;
  localparam logic [5:0] CFG_FRAMES = 6'h06;
  localparam logic [5:0] CFG_ACC_BASE = 6'h07;
  localparam logic [5:0] CFG_LANE_BASE0 = 6'h08;
  localparam logic [5:0] CFG_H00 = 6'h10;
  localparam logic [5:0] CFG_H01 = 6'h11;
  localparam logic [5:0] CFG_H02 = 6'h12;
  localparam logic [5:0] CFG_H10 = 6'h13;
  localparam logic [5:0] CFG_H11 = 6'h14;
  localparam logic [5:0] CFG_H12 = 6'h15;
  localparam logic [5:0] CFG_H20 = 6'h16;
  localparam logic [5:0] CFG_H21 = 6'h17;
  localparam logic [5:0] CFG_H22 = 6'h18;
  localparam logic [5:0] CFG_OFFSET_INDEX = 6'h20;
  localparam logic [5:0] CFG_OFFSET_LO = 6'h21;
  localparam logic [5:0] CFG_OFFSET_HI = 6'h22;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h4F54_4931;
  localparam logic [10:0] ROWS_RESET = 11'd1024;
  localparam logic [3:0] MASK_ROWS_RESET = 4'd1;
  localparam logic [9:0] FRAMES_RESET = 10'd1;
  localparam logic [31:0] H_UNIT_XY = 32'h1000_0000;   // 1.0 at LSB 2^-28
  localparam logic [31:0] H_UNIT_W = 32'h4000_0000;    // 1.0 at LSB 2^-30

endpackage
