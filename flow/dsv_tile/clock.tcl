# dsv_tile clock tree

source flow/dsv_tile/setup.tcl
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl

# Open the placed tile at SS and FF
flow_open place {SS FF}

# Build the tree through the four clock gates
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set tree_time [flow_elapsed]

# Legalize the tree buffers
detailed_placement

# Reorder the scan chains along the tree
set block [ord::get_db_block]
set scan_order [scan_restitch_by_tree [[$block findBTerm clk] getNet] \
  [scan_port_chains $scan_inputs $scan_outputs] "" $build_dir/scan_chains_tree.txt]

# Keep the tree before repair for the scan hold report
flow_write cts

# Read the SDC again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set before [format_slack {ss} {ss ff}]
puts "clock: before repair\n$before"

# Repair setup at SS and hold at SS and FF
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
set repair_time [flow_elapsed]

# Legalize the repair buffers
detailed_placement
# No optimize_mirroring: in the installed OpenROAD its choice between two
# equal flips falls differently from run to run (release build record)
check_placement

# Report timing and the tree at both corners
estimate_parasitics -placement
set counts [count_cells]
write_report $build_dir/clock.rpt [join [list \
  "design        $design" \
  "stage         clock" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), wire parasitics estimated from placement" \
  [format_cells $counts] \
  "scan order    $scan_order" \
  "before repair" \
  $before \
  "after repair, margins $setup_margin_ps ps setup and $hold_margin_ps ps hold" \
  [format_slack {ss} {ss ff}] \
  [format_clock clk] \
  [format_setup 10] \
  [format "clock tree    %.0f s" $tree_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_clock_skew -setup -digits 1 > $build_dir/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/clock_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/clock_paths.rpt
flow_write clock
