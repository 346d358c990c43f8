// Asity-DSV shared sizes
package dsv_pkg;

  // sizing parameter: output rows per tile
  localparam int LANES = 2;

  // stripe and window geometry
  localparam int TILES = 8;
  localparam int STRIPE_ROWS = TILES * LANES;
  localparam int HALO_ROWS = 4;
  localparam int WINDOW_ROWS = STRIPE_ROWS + 2 * HALO_ROWS;
  localparam int TILE_ROWS = LANES + 2 * HALO_ROWS;
  localparam int COLUMNS = 256;
  localparam int COLUMN_BITS = 8;

  // pixel, code and kernel widths
  localparam int PIXEL_BITS = 16;
  localparam int CODE_BITS = 4;
  localparam int CODES = 16;
  localparam int TAPS = 5;
  localparam int COEF_BITS = 8;
  localparam int KERNEL_BITS = TAPS * COEF_BITS;
  localparam int WINDOW_BITS = 2 * PIXEL_BITS;
  localparam int CFG_ADDR_BITS = 5;
  localparam int CFG_KERNEL_ADDR = 16;
  localparam int CFG_DATA_BITS = KERNEL_BITS;

  // buffer widths
  localparam int STRIPE_WORD_BITS = STRIPE_ROWS * PIXEL_BITS;
  localparam int HALO_WORD_BITS = 2 * HALO_ROWS * PIXEL_BITS;
  localparam int CODE_WORD_BITS = STRIPE_ROWS * CODE_BITS;

  // tile column interface
  localparam int TILE_PIXEL_BITS = TILE_ROWS * PIXEL_BITS;
  localparam int TILE_CODE_BITS = LANES * CODE_BITS;

  // shot stream opcodes
  localparam logic [3:0] OP_SHOT = 4'h1;
  localparam logic [3:0] OP_SEGMENT_END = 4'h2;
  localparam logic [3:0] OP_STRIPE_END = 4'h3;
  localparam logic [3:0] OP_KERNEL = 4'h4;
  localparam logic [3:0] OP_WINDOW = 4'h5;

  // shot geometry in quarter pixels
  localparam int X_LIMIT = 4 * COLUMNS;
  localparam int Y_LIMIT = 4 * WINDOW_ROWS;

  // report records
  localparam logic [1:0] RECORD_COLUMN = 2'b01;
  localparam logic [1:0] RECORD_SEGMENT = 2'b10;
  localparam int REPORT_DEPTH = 32;
  localparam int DROP_LIMIT = 511;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = TILES * TILE_CHAINS;

endpackage
