# dsv_top detailed routing

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/dsv_top/setup.tcl

# Format the counts of pins over the slew and capacitance limits
proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Route with eight threads
# The router's result depends on its thread count, which is pinned here.
set_thread_count 8

# Open the globally routed top at SS and FF
set ::clock_tree_built 1
flow_open groute {SS FF}

# Route in detail along the global routes stored in the database
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set detail_time [flow_elapsed]
flow_write droute

# Count the cells before fill
set counts [count_cells]

# Fill every row, keeping the taps
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

# Write the routed database and DEF before extraction
# The repair stage (eco.tcl) takes them on to the final database.
flow_write routed
write_def $build_dir/routed.def

# Count the router's remaining violations
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set channel [open $build_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Extract the routed wires and time both corners on them
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/routed.spef
}

# Report the routed top
write_report $build_dir/route.rpt [join [list \
  "design        $design" \
  "stage         route" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
  [format_cells $counts] \
  [format_slack {ss} {ss ff}] \
  [format_drv] \
  [format_clock clk] \
  [format_setup 10] \
  "router violations $violations" \
  [format "detail route  %.0f s" $detail_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/route_paths.rpt
