package cde_pkg;

  // data path word
  localparam int WIDTH = 18;
  localparam int WORD = 2 * WIDTH;
  localparam int INPUT_SHIFT = 7;
  localparam int FRAME = 4096;

  // register defaults, from the model's error analysis
  localparam logic [31:0] ID_VALUE = 32'h0CDE_0100;
  localparam logic [11:0] OVERLAP_DEFAULT = 12'd1024;
  localparam logic [23:0] SCALE_DEFAULT = 24'h0C0_FFF;
  localparam logic [4:0] SHIFT_DEFAULT = 5'd15;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_OVERLAP = 16'h000C;
  localparam logic [15:0] ADDR_SCALE = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT = 16'h0014;
  localparam logic [15:0] ADDR_ACCEPTED = 16'h0018;
  localparam logic [15:0] ADDR_REFUSED = 16'h001C;

endpackage
