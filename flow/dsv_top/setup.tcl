# dsv_top flow settings

set design dsv_top
set build_dir build/dsv_top
set sdc_file constraints/dsv_top.sdc
set threads 4

# Synthesis
# The tile is hardened at its own level, so the top keeps it as a black box.
set synth_flat 1
set synth_blackboxes {dsv_tile}
# Register arrays keep their rows' names (see flow/common/synth.tcl).
set synth_word_registers 1
set clock_period_ps 941

# SRAM macros of the kit
set sram_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set sram_lefs {}
set sram_liberty {}
foreach master $sram_masters {
  lappend sram_lefs $::env(FLOW_HOME)/platforms/asap7/lef/$master.lef
  lappend sram_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
}

# Tile views
set tile_views build/dsv_tile/views
set tile_lef $tile_views/dsv_tile.lef
set tile_liberty [dict create SS $tile_views/dsv_tile_ss.lib FF $tile_views/dsv_tile_ff.lib TT $tile_views/dsv_tile_tt.lib]

# Macro LEFs and Liberty by corner
# The SRAMs have one typical view, which serves every corner.
set macro_lefs [concat $sram_lefs [list $tile_lef]]
# Synthesis takes the tile from its RTL as a black box, so only OpenROAD reads
# the tile's Liberty.
set macro_liberty [dict create SS $sram_liberty FF $sram_liberty TT $sram_liberty]
if {[info commands yosys] eq ""} {
  dict for {corner library} $tile_liberty {
    if {[file exists $library]} {
      dict lappend macro_liberty $corner $library
    }
  }
}

# Floorplan
# Channels stay within 12 um, and the band is set by the 84 um SRAMs.
set channel_max_um 12.0
set band_height_um 96.0
set strip_width_um 60.0
set pin_channel_um 6.0
set sram_halo_um 1.0

# Supply estimates for the flow's own drop analysis
# The SRAM figures are the specification's, read from its limits. A tile draws
# about 19 mW at SS with default activity on its placed database.
set sram_power_mw {}
set channel [open signoff/dsv_top.limits.toml]
foreach line [split [read $channel] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master power]} {
    dict set sram_power_mw $master $power
  }
}
close $channel
set tile_power_mw 20.0

# Routing and supply layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M7 M8 M9}

# Pins by edge
set pin_layer_north_south M7
set pin_layer_east_west M4

# Taps
set tap_distance_um 25

# Scan
set scan_enable scan_en
set scan_inputs [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat scan_in\[$bit\]}]
set scan_outputs [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat scan_out\[$bit\]}]

# Placement
set place_density 0.60

# Buffer set of an SRAM instance, from its name
proc sram_set {name} {
  if {[regexp {g_set\\?\[(\d)} $name -> index]} {
    return [expr {$index == 0 ? "A" : "B"}]
  }
  error "sram_set: no buffer set in $name"
}

# Convert database units to microns
proc microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Connect every supply pin to VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}
