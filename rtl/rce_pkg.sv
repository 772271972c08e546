// Shared sizes, tap table and register map of the resolution creation engine
package rce_pkg;

  // filter size, set from trial synthesis within 9 to 17
  parameter int TAPS = 17;

  // pixel format
  parameter int COMP_W = 10;
  parameter int PIX_W = 3 * COMP_W;
  parameter int PAIR_W = 2 * PIX_W;

  // frame geometry
  parameter int MAX_WIDTH = 960;
  parameter int MAX_HEIGHT = 540;
  parameter int MIN_WIDTH = 16;
  parameter int MIN_HEIGHT = 4;
  parameter int GEOM_W = 10;

  // line stores and window
  parameter int STORES = 6;
  parameter int ROWS = 5;
  parameter int COLS = 5;
  parameter int STORE_SEL_W = 3;
  parameter int MEM_ADDR_W = 9;
  parameter int MEM_DATA_W = 64;

  // coefficients
  parameter int COEF_W = 11;
  parameter int COEF_FRAC = 9;
  parameter int TAP_FIELDS = 17;
  parameter int COEF_BITS = 2 * TAP_FIELDS * COEF_W;
  parameter int COEF_WORD_W = 6 * MEM_DATA_W;
  parameter int CLASS_W = 8;
  parameter int SUM_W = 2 * COMP_W + 1 + $clog2(TAPS);

  // tap list, nearest first; TAPS keeps the first entries
  localparam int TAP_DY [TAP_FIELDS] = '{0, -1, 0, 0, 1, -1, -1, 1, 1, 0, 0, -2, 2, -2, -2, 2, 2};
  localparam int TAP_DX [TAP_FIELDS] = '{0, 0, -1, 1, 0, -1, 1, -1, 1, -2, 2, 0, 0, -1, 1, -1, 1};

  // register offsets in the 4 KB window
  parameter logic [11:0] REG_CTRL = 12'h000;
  parameter logic [11:0] REG_WIDTH = 12'h004;
  parameter logic [11:0] REG_HEIGHT = 12'h008;
  parameter logic [11:0] REG_STATUS = 12'h00C;
  parameter logic [11:0] REG_IRQ_EN = 12'h010;
  parameter logic [11:0] REG_COEF_ADDR = 12'h014;
  parameter logic [11:0] REG_COEF_CMD = 12'h018;
  parameter logic [11:0] REG_ID = 12'h01C;
  parameter logic [11:0] REG_COEF_WDATA = 12'h040;
  parameter logic [11:0] REG_COEF_RDATA = 12'h080;
  parameter logic [31:0] ID_VALUE = 32'h5243_0100;

  // command codes on the coefficient port and across the handshake
  parameter logic [1:0] CMD_WRITE = 2'd1;
  parameter logic [1:0] CMD_READ = 2'd2;
  parameter logic [1:0] CMD_CONFIG = 2'd3;

  // sticky status flags
  parameter int FLAGS = 4;
  parameter int FLAG_EOL = 0;
  parameter int FLAG_EOF = 1;
  parameter int FLAG_SOF = 2;
  parameter int FLAG_DROP = 3;

endpackage
