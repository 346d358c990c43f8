# dsv_tile placement

source flow/dsv_tile/setup.tcl
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

# Open the floorplan at SS
flow_open floorplan SS

# Place globally, driven by timing
global_placement -timing_driven -density $place_density
set global_time [flow_elapsed]

# Stitch the scan chains by location
set chains [scan_stitch $scan_inputs $scan_outputs $scan_strips $build_dir/scan_chains.txt]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
# No optimize_mirroring: in the installed OpenROAD its choice between two
# equal flips falls differently from run to run (release build record)
check_placement

# Connect the supply pins of the new buffers
global_connect

# Report setup at SS after placement
estimate_parasitics -placement
set counts [count_cells]
write_report $build_dir/place.rpt [join [list \
  "design        $design" \
  "stage         place" \
  "corner        SS [dict get $kit_corners SS], wire parasitics estimated from placement" \
  [format_cells $counts] \
  "scan chains   [join $chains "\n              "]" \
  [format_setup 10] \
  [format "global place  %.0f s" $global_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/place_paths.rpt
flow_write place
