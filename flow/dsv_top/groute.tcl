# dsv_top global routing

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/dsv_top/setup.tcl
set_thread_count $threads

# Repair margins, as after the tree
set setup_margin_ps 10
set hold_margin_ps 10

# Open the top with its tree at SS and FF
set ::clock_tree_built 1
flow_open clock {SS FF}

# Route globally on M2 to M7
# The tiles' abstracts block M1 to M5 over each tile, so only M6 and M7 cross them.
set route_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access

# Route the critical nets first and on the layers of least resistance
# The read-modify-write of the SRAM halo and stripe buffers crosses the band
# twice in a cycle, and without these options its nets went to the lower,
# more resistive layers and detoured around the crowded rows (-158 ps).
set route_options [list -critical_nets_percentage 30 -resistance_aware]
global_route {*}$route_options -congestion_report_file $build_dir/congestion.rpt -verbose
set global_time [flow_elapsed]

# Judge timing on the global routes
estimate_parasitics -global_routing
set before [format_slack {ss} {ss ff}]
puts "groute: after global route\n$before"

# Repair on the global routes, then route every net again
# With an incremental route of the repaired nets instead, which takes neither
# option, setup fell from -37 to -234 ps.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
puts "groute: after repair, before routing again\n[format_slack {ss} {ss ff}]"
global_route {*}$route_options -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
set after [format_slack {ss} {ss ff}]
puts "groute: after repair\n$after"

# Repair antennas
# The kit's technology LEF has no antenna rules, so this finds nothing unless the rules change.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  repair_antennas
  check_placement
}

# Report the globally routed top
set counts [count_cells]
write_report $build_dir/groute.rpt [join [list \
  "design        $design" \
  "stage         global route" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), wire parasitics estimated from the routes" \
  [format_cells $counts] \
  "after global route" \
  $before \
  "after repair, margins $setup_margin_ps ps setup and $hold_margin_ps ps hold" \
  $after \
  [format_clock clk] \
  [format_setup 10] \
  "antenna nets  $antenna_nets" \
  [format "global route  %.0f s" $global_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/groute_paths.rpt
flow_write groute
