# dsv_tile flow settings

set design dsv_tile
set build_dir build/dsv_tile
set sdc_file constraints/dsv_tile.sdc

# Synthesis
set synth_flat 1
set synth_blackboxes {}
set clock_period_ps 941

# Core size
# Cells and taps must fill 58% of the core on the routed database. The kit's
# blocks grew 8 to 24% from the scan netlist to routing, the more the further
# they missed timing. This tile meets its period at placement with about 1% of
# growth, so the low end is taken until the routed database gives its own.
set target_utilization 0.58
set expected_growth 1.08
set core_margin_um 1.35

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Pins on the north edge in data-flow order
set pin_layers {M3 M5}
set pin_groups {
  {col_valid col_flush col_copy col_codes* col_pixels*}
  {clk rst}
  {cfg_valid cfg_copy cfg_addr* cfg_data*}
  {flag_valid flag_under* flag_over*}
  {scan_en scan_in* scan_out*}
}

# Taps
set tap_distance_um 25

# Scan
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}
set scan_strips 8

# Placement
# The placer's target density lies above the core's utilization, to keep wires short.
set place_density 0.66

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair after the tree
# Hold inside a tile reads 4 to 6 ps worse in flat timing across both levels
# than in the tile alone, and legalizing and routing after each repair took
# another 4 ps at FF. The hold margin covers both.
set setup_margin_ps 10
set hold_margin_ps 15

# Global routing
# The kit's own reduction of every routing layer's capacity, read before any change.
set route_adjustment 0.25

# Filler cells of each flavor, widest first
# Decap cells are left out, since their M1 shapes can break spacing to wires routed before them.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
