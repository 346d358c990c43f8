# dsv_top repair on the routed top
# Slew, setup and hold repair on the extracted wires, then a detailed route of the changed nets.

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/common/eco_route.tcl
source flow/dsv_top/setup.tcl
set_thread_count 8

# Repair margins
set setup_margin_ps 5
set hold_margin_ps 5
set slew_margin_pct 10

# Count the pins over the slew and capacitance limits
proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Open the routed top before fill at SS and FF, on the route stage's extraction
set ::clock_tree_built 1
flow_open droute {SS FF}
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/routed.spef
}
set before [format_slack {ss} {ss ff}]
set before_drv [format_drv]
puts "eco: before repair\n$before\n$before_drv"
set clean [expr {[limit_misses] == 0 && [sta::worst_slack -max -corner ss] >= 0 \
  && [sta::worst_slack -min -corner ss] >= 0 && [sta::worst_slack -min -corner ff] >= 0}]

if {$clean} {
  # Take the routed top on unchanged
  file copy -force $build_dir/routed.odb $build_dir/final.odb
  file copy -force $build_dir/routed.def $build_dir/final.def
  file copy -force $build_dir/routed.spef $build_dir/final.spef
  # Date the copies now, since file copy keeps the source's time and make
  # would find them older than this stage's input hash
  foreach name {final.odb final.def final.spef} {
    file mtime $build_dir/$name [clock seconds]
  }
  puts "eco: the routed top meets every limit, taken on unchanged"
  write_report $build_dir/eco.rpt [join [list \
    "design        $design" \
    "stage         eco" \
    "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
    "routed top" \
    $before \
    $before_drv \
    "repair        none needed, routed database taken on as final" \
    [format "wall time     %.0f s" [flow_elapsed]]] \n]
  exit
}

# Note every instance's master and place
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, setup and hold, with global routes for the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement

# Note the nets of every new, resized or moved instance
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
puts "eco: [dict size $touched] nets touched by the repair"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

# Take the wires off the touched nets and the nets cut on their own pins
set split [split_pin_nets $block]
set unwired 0
foreach name [lsort -unique [concat [dict keys $touched] [dict keys $split]]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: wires taken off $unwired nets, [dict size $split] of them cut on their own pins"

# Route the unwired nets in detail, every other wire kept
# Should the route stop or leave a violation, every signal net is routed
# again along its global route, and the report says so.
set route_note "unwired nets routed in detail, every other wire kept"
set violations -1
if {![catch {detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1} message]} {
  set violations [router_violations $build_dir/eco_drc.rpt]
} elseif {![string match *DRT-1231* $message]} {
  error "eco: detailed route stopped: $message"
}
if {$violations != 0} {
  set reason [expr {$violations < 0 ? "stopped with DRT-1231" : "left $violations violations"}]
  puts "eco: the route of the unwired nets $reason; every net is routed again"
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  file delete -force $build_dir/eco_drc.rpt
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  set violations [router_violations $build_dir/eco_drc.rpt]
  set route_note "route of the unwired nets $reason, so wires taken off $rewired nets and every net routed again"
}
set route_time [flow_elapsed]
flow_write eco_route

# Count the cells before fill
set counts [count_cells]

# Fill every row, keeping the taps
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

# Write the final database and DEF before extraction
flow_write final
write_def $build_dir/final.def

# Time the repaired top on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
write_report $build_dir/eco.rpt [join [list \
  "design        $design" \
  "stage         eco" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
  [format_cells $counts] \
  "routed top" \
  $before \
  $before_drv \
  "after repair, margins $setup_margin_ps ps setup, $hold_margin_ps ps hold, $slew_margin_pct% slew" \
  [format_slack {ss} {ss ff}] \
  [format_drv] \
  [format_clock clk] \
  [format_setup 10] \
  "nets touched [dict size $touched], cut on their own pins [dict size $split], wires taken off $unwired" \
  "detail route  $route_note" \
  "router violations $violations" \
  [format "detail route  %.0f s" $route_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/eco_paths.rpt
