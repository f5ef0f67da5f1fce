// Sizes shared by every unit of csi_engine.
package csi_pkg;

  localparam int LANES = 3;
  localparam int ISSUE_CYCLES = (32 + LANES - 1) / LANES;
  localparam int USERS = 64;
  localparam int SUBBANDS = 13;
  localparam int RESULT_DEPTH = 512;
  localparam logic [7:0] VERSION = 8'd1;

endpackage
