# dsv_top floorplan

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/dsv_top/setup.tcl
set_thread_count $threads

# Read the libraries and the netlist
flow_read_lefs
flow_read_liberty SS
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $kit_dont_use
read_sdc $sdc_file
set report [list "tile          $tile_lef"]

set db [ord::get_db]

# Snap a length down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Set the grids
# Macro origins sit on the site grid and on the M5 tracks (0.432 um), and in y
# on the rows and the M4 tracks that the SRAM pins use (2.16 um).
set x_grid 0.432
set y_grid 2.16

# Derive the die from the tile
set tile_master [$db findMaster dsv_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [snap_up [microns [$tile_master getHeight]] $kit_row_height]
set column_pitch [snap_down [expr {$tile_width + $channel_max_um}] $x_grid]
set column_channel [expr {$column_pitch - $tile_width}]
set row_channel [snap_down $channel_max_um $kit_row_height]
set band_height [snap_up $band_height_um $kit_row_height]
set die_width [expr {3 * $column_pitch + $tile_width}]
set die_height [expr {2 * $tile_height + 2 * $row_channel + $band_height}]
lappend report [format "tile size     %.3f x %.3f um" $tile_width $tile_height]
lappend report [format "die width     4 x %.3f (tiles) + 3 x %.3f (channels) = %.3f um" \
  $tile_width $column_channel $die_width]
lappend report [format "die height    2 x %.3f (tiles) + 2 x %.3f (channels) + %.3f (band) = %.3f um" \
  $tile_height $row_channel $band_height $die_height]
lappend report [format "die area      %.1f um2" [expr {$die_width * $die_height}]]

# Create the die and the rows
# The tiles reach the die edge, so the core takes the whole die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Keep signals on M2 to M7
# M8 and M9 carry the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap the flops for scan flops
scan_swap_flops $scan_enable

# Remove the rows on the north and south edges
# pdngen drops the vias of a rail that lies on the die edge, which would leave
# the first and last rows of the channels between tiles unconnected.
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# Bound the band
set band_bottom [expr {$tile_height + $row_channel}]
set band_top [expr {$band_bottom + $band_height}]
set die_middle [expr {$die_width / 2.0}]
lappend report [format "band          y %.3f to %.3f um, %.3f um high" $band_bottom $band_top $band_height]

# Place the tiles
# Tile t stands in column t/2, even tiles in the north row mirrored so that
# their pin edge faces the band, odd tiles in the south row.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsv_tile"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "floorplan: no tile index in [$inst getName]"
  }
  lappend tiles [list $index $inst]
}
if {[llength $tiles] != 8} {
  error "floorplan: found [llength $tiles] tiles, not 8"
}
foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry index inst
  set x [expr {($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    set y [expr {$band_top + $row_channel}]
    set orientation MX
  } else {
    set y 0.0
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lappend report [format "tile %d        at %8.3f %8.3f %s" $index $x $y $orientation]
}

# Find the SRAMs of each set
# Set A (g_set[0]) stands west of the strip and set B (g_set[1]) east of it.
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  dict set srams [sram_set [$inst getName]] $master $inst
}
foreach set_name {A B} {
  foreach master $sram_masters {
    if {![dict exists $srams $set_name $master]} {
      error "floorplan: no $master in set $set_name"
    }
  }
}

# Place the SRAMs outwards from the strip
# Set A is mirrored so that its pin edge faces east, set B stands in R0 with
# its pins facing west. A pin-access channel lies along every pin edge.
set strip_west [snap_down [expr {$die_middle - $strip_width_um / 2.0}] $x_grid]
set strip_east [snap_up [expr {$die_middle + $strip_width_um / 2.0}] $x_grid]
set west_edge $strip_west
set east_edge $strip_east
set pin_channels {}
foreach master $sram_masters {
  set width [microns [[$db findMaster $master] getWidth]]
  set height [microns [[$db findMaster $master] getHeight]]
  set y [snap_down [expr {$band_bottom + ($band_height - $height) / 2.0}] $y_grid]

  set west_x [snap_down [expr {$west_edge - $pin_channel_um - $width}] $x_grid]
  set inst [dict get $srams A $master]
  place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  lappend pin_channels [list [expr {$west_x + $width}] $y $west_edge [expr {$y + $height}]]
  lappend report [format "set A         %-18s at %8.3f %8.3f MY, pin channel %.3f um" \
    $master $west_x $y [expr {$west_edge - $west_x - $width}]]
  set west_edge $west_x

  set east_x [snap_up [expr {$east_edge + $pin_channel_um}] $x_grid]
  set inst [dict get $srams B $master]
  place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  lappend pin_channels [list $east_edge $y $east_x [expr {$y + $height}]]
  lappend report [format "set B         %-18s at %8.3f %8.3f R0, pin channel %.3f um" \
    $master $east_x $y [expr {$east_x - $east_edge}]]
  set east_edge [expr {$east_x + $width}]
}
lappend report [format "strip         x %.3f to %.3f um, %.3f um wide" \
  $strip_west $strip_east [expr {$strip_east - $strip_west}]]
lappend report [format "SRAM groups   x %.3f to %.3f um, %.3f um with the strip" \
  $west_edge $east_edge [expr {$east_edge - $west_edge}]]

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep logic out of the pin-access channels
# A soft blockage keeps global placement out, while the SRAM hold buffers that
# repair adds later may still be legalised there.
foreach box $pin_channels {
  create_blockage -region $box -soft
}

# Find the flop behind a port, through buffers and inverters
proc port_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set input [expr {[[[ord::get_db_block] findBTerm $port] getIoType] eq "INPUT"}]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] != $input && [$other getNet] ne "NULL"} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} {
      error "floorplan: no flop behind $port"
    }
    set net $next
  }
}

# Fence flops into a region of the band
proc confine {name flops box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  lappend ::report [format "%-13s %d flops in x %.3f to %.3f um" $name [llength $flops] [lindex $box 0] [lindex $box 2]]
  if {[llength $flops] != 256} {
    error "floorplan: $name has [llength $flops] flops, not 256"
  }
}
# Confine the through-bus stages
# The first stage stays in the west end of the band and the second in the east
# end, each within a quarter of the die width from its edge. The stages are
# found from the ports, since synthesis names the second after defl_out.
set first_stage {}
set second_stage {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend first_stage [port_flop "defl_in\[$bit\]"]
  lappend second_stage [port_flop "defl_out\[$bit\]"]
}
set quarter [expr {$die_width / 4.0}]
set west_end [expr {min($quarter, $west_edge - $sram_halo_um)}]
set east_end [expr {max($die_width - $quarter, $east_edge + $sram_halo_um)}]
confine defl_west $first_stage [list 0.0 $band_bottom $west_end $band_top]
confine defl_east $second_stage [list $east_end $band_bottom $die_width $band_top]

# Place a row of pins along one edge
proc place_edge_pins {names edge layer start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0.0] }
      west { set location [list 0.0 $position] }
      east { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

# List a bus most significant bit first
proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place the north pins
# The clock enters at the middle of the north edge, over the centre channel.
# The shot stream lies west of it and the target stream east, near the decoder
# and the target writer in the north of the strip.
suppress_message PPL 70
set pitch 0.512
place_pin -pin_name clk -layer $pin_layer_north_south -location [list $die_middle $die_height] \
  -force_to_die_boundary -placed_status
set shot_pins [concat shot_ready shot_valid [bus shot_data 64]]
set target_pins [concat target_ready target_valid [bus target_data 64]]
set control_pins [concat rst_n test_mode scan_en [bus scan_in 16]]
set shot_start [expr {$die_middle - 2.048 - $pitch * [llength $shot_pins]}]
place_edge_pins $shot_pins north $pin_layer_north_south $shot_start $pitch
place_edge_pins $target_pins north $pin_layer_north_south [expr {$die_middle + 2.048}] $pitch
place_edge_pins $control_pins north $pin_layer_north_south \
  [expr {$shot_start - 2.048 - $pitch * [llength $control_pins]}] $pitch

# Place the south pins
# The report stream leaves below the flag reduction in the south of the strip.
set report_pins [concat report_valid report_ready [bus report_data 64]]
set report_start [expr {$die_middle - $pitch * [llength $report_pins] / 2.0}]
place_edge_pins $report_pins south $pin_layer_north_south $report_start $pitch
place_edge_pins [bus scan_out 16] south $pin_layer_north_south \
  [expr {$report_start + $pitch * [llength $report_pins] + 2.048}] $pitch

# Place the through bus
# defl_in enters the west end of the band and defl_out leaves the east end.
set bus_pitch 0.288
set bus_start [expr {($band_bottom + $band_top) / 2.0 - 128 * $bus_pitch}]
place_edge_pins [bus defl_in 256] west $pin_layer_east_west $bus_start $bus_pitch
place_edge_pins [bus defl_out 256] east $pin_layer_east_west $bus_start $bus_pitch

# Check that every port is placed
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "floorplan: port [$term getName] is not placed"
  }
}

# Insert the taps
tapcell -distance $tap_distance_um -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um

# Report and write the floorplan
write_report $build_dir/floorplan.rpt [join [list \
  "design        $design" \
  "stage         floorplan" \
  {*}$report \
  [format_cells [count_cells]] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
flow_write floorplan
