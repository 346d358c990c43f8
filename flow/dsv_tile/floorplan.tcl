# dsv_tile floorplan

source flow/dsv_tile/setup.tcl
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/common/report.tcl

# Read the netlist
flow_read_lefs
flow_read_liberty SS
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $kit_dont_use
read_sdc $sdc_file
flow_set_rc

# Measure the synthesized area and what the scan swap adds to it
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
set scan_added 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set scan_added [expr {$scan_added + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# Size a near-square core for the target utilization after growth
set scan_area [expr {$synth_area + $scan_added}]
set final_area [expr {$scan_area * $expected_growth}]
set core_target [expr {$final_area / $target_utilization}]
set rows [expr {int(ceil(sqrt($core_target) / $kit_row_height))}]
set core_height [expr {$rows * $kit_row_height}]
set sites [expr {int(ceil($core_target / $core_height / $kit_site_width))}]
set core_width [expr {$sites * $kit_site_width}]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
set sizing [join [list \
  [format "synthesis area      %.1f um2" $synth_area] \
  [format "scan swap adds      %.1f um2" $scan_added] \
  [format "scan netlist area   %.1f um2" $scan_area] \
  [format "expected growth     %.2f" $expected_growth] \
  [format "final cell area     %.1f um2" $final_area] \
  [format "target utilization  %.0f%%" [expr {100 * $target_utilization}]] \
  [format "core area needed    %.1f um2" $core_target] \
  [format "core                %.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites] \
  [format "die                 %.3f x %.3f um" $die_width $die_height]] \n]
puts $sizing

# Make the rows and tracks
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M5
# M1 carries the cell pins and rails, and M6 and above belong to the top.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap the flops for scan flops
scan_swap_flops $scan_enable

# Insert taps
tapcell -distance $tap_distance_um -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Build the supply grid
source flow/dsv_tile/pdn.tcl

# Place the pins
pins_place_north $pin_groups $pin_layers 2.0

# Report and write the floorplan
set counts [count_cells]
set projected [expr {([dict get $counts cell_area] * $expected_growth + [dict get $counts tap_area]) / [dict get $counts core_area]}]
write_report $build_dir/floorplan.rpt [join [list \
  "design        $design" \
  "stage         floorplan" \
  $sizing \
  [format_cells $counts] \
  [format "projected utilization after growth %.1f%%" [expr {100 * $projected}]] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
flow_write floorplan
