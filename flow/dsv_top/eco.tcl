# dsv_top timing and slew repair on the routed top

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/dsv_top/setup.tcl
set_thread_count 8

# Repair margins
set setup_margin_ps 5
set hold_margin_ps 5

# Open the routed top before fill at SS and FF
set ::clock_tree_built 1
flow_open droute {SS FF}
set block [ord::get_db_block]

# Time the routed wires at both corners
# extract_parasitics alone annotates the corners unlike the route stage's
# report, so the SPEF is read back for each corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/droute.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/droute.spef
}
set before [format_slack {ss} {ss ff}]
puts "eco: before repair\n$before"

# Note every instance's master and place
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, setup and hold on the global routes of the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement

# Take the wires off every net of a new, resized or moved instance
# The router keeps a net's old wires, which no longer reach a moved pin.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set route_time [flow_elapsed]
flow_write eco_route

# Count the cells before fill
set counts [count_cells]

# Fill every row, keeping the taps
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

# Write the repaired database and DEF before extraction
flow_write eco
write_def $build_dir/eco.def

# Count the router's remaining violations
set violations 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set channel [open $build_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Time the repaired top on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}
write_report $build_dir/eco.rpt [join [list \
  "design        $design" \
  "stage         eco" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
  [format_cells $counts] \
  "before repair" \
  $before \
  "after repair, margins $setup_margin_ps ps setup and $hold_margin_ps ps hold" \
  [format_slack {ss} {ss ff}] \
  [format_clock clk] \
  [format_setup 10] \
  "nets routed again [dict size $touched]" \
  "router violations $violations" \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/eco_paths.rpt
