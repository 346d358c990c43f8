// Column distribution to the tiles
module dsv_distribution
  import dsv_pkg::*;
(
  input  logic [WINDOW_ROWS*PIXEL_BITS-1:0] col_window,
  input  logic [CODE_WORD_BITS-1:0] col_codes,
  output logic [TILES-1:0][TILE_PIXEL_BITS-1:0] tile_pixels,
  output logic [TILES-1:0][TILE_CODE_BITS-1:0] tile_codes
);

  // Give tile t window rows 2t to 2t+9 and the codes of its stripe rows
  generate
    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign tile_pixels[t] = col_window[t*LANES*PIXEL_BITS +: TILE_PIXEL_BITS];
      assign tile_codes[t] = col_codes[t*TILE_CODE_BITS +: TILE_CODE_BITS];
    end
  endgenerate

endmodule
