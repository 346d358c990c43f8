# dsv_tile routing

source flow/dsv_tile/setup.tcl
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl

# Open the tile with its tree at SS and FF
set ::clock_tree_built 1
flow_open clock {SS FF}

# Route globally on M2 to M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
set global_time [flow_elapsed]

# Judge timing on the global routes
estimate_parasitics -global_routing
set before [format_slack {ss} {ss ff}]
puts "route: after global route\n$before"

# Repair what the routes changed, then route the changed nets again
repair_design
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
set global_slack [format_slack {ss} {ss ff}]
puts "route: after repair at global route\n$global_slack"

# Repair antennas
# The kit's technology LEF has no antenna rules, so this finds nothing unless the rules change.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  repair_antennas
  check_placement
}
flow_write grt

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set detail_time [flow_elapsed]
flow_write droute

# Count the cells before fill
set counts [count_cells]

# Fill every row, keeping the taps
filler_placement $filler_cells
global_connect
check_placement

# Write the final database and DEF before extraction
flow_write final
write_def $build_dir/final.def

# Count the router's remaining violations
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set channel [open $build_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Extract the routed wires and time both corners on them
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}

# Report the routed tile
write_report $build_dir/route.rpt [join [list \
  "design        $design" \
  "stage         route" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold)" \
  [format_cells $counts] \
  "global route, wire parasitics estimated from the routes" \
  $before \
  "after repair at global route" \
  $global_slack \
  "detailed route, extracted parasitics" \
  [format_slack {ss} {ss ff}] \
  [format_clock clk] \
  "antenna nets  $antenna_nets" \
  "router violations $violations" \
  [format "global route  %.0f s" $global_time] \
  [format "detail route  %.0f s" [expr {$detail_time - $global_time}]] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/route_paths.rpt
