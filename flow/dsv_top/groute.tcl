# dsv_top global routing

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/dsv_top/setup.tcl
set_thread_count $threads

# Repair margins
# The first routed top lost up to 45 ps of setup, 9 ps of hold at FF and
# 230 ps of slew on some nets between these estimates and the extracted
# wires (runs top-groute-2 and top-route-1), so the repair here aims about
# that far beyond the limits. Each hold buffer here updates the global
# routes, and a hold margin of 20 ps put 4,599 endpoints under repair, which
# had not ended after 18 minutes.
set setup_margin_ps 40
set hold_margin_ps 12
set slew_margin_pct 30
set cap_margin_pct 20

# Format the counts of pins over the slew and capacitance limits
proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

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
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
puts "groute: after repair, before routing again\n[format_slack {ss} {ss ff}]"
global_route {*}$route_options -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
set after [format_slack {ss} {ss ff}]
set after_drv [format_drv]
puts "groute: after repair\n$after\n$after_drv"

# Repair again on the new routes
# Routing every net again moves some nets onto other layers. In the first
# routed top (top-route-1), nets of 170 um between placement buffers came
# back on M2 and M3 with 8 kOhm and 540 ps of slew, which no repair saw,
# so a second round repairs on the new routes and routes once more.
set second_round [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 \
  || [sta::worst_slack -max -corner ss] < 0 || [sta::worst_slack -min -corner ss] < 0 || [sta::worst_slack -min -corner ff] < 0}]
if {$second_round} {
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin_ps
  detailed_placement
  global_route {*}$route_options -congestion_report_file $build_dir/congestion_repair2.rpt
  estimate_parasitics -global_routing
  set after [format_slack {ss} {ss ff}]
  set after_drv [format_drv]
  puts "groute: after the second repair\n$after\n$after_drv"
}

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
  "after repair, margins $setup_margin_ps ps setup, $hold_margin_ps ps hold, $slew_margin_pct% slew, $cap_margin_pct% capacitance" \
  "repair rounds [expr {1 + $second_round}]" \
  $after \
  $after_drv \
  [format_clock clk] \
  [format_setup 10] \
  "antenna nets  $antenna_nets" \
  [format "global route  %.0f s" $global_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/groute_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/groute_paths.rpt
flow_write groute
