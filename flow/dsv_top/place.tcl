# dsv_top placement

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/dsv_top/setup.tcl
set_thread_count $threads
flow_open pdn SS

# Buffer the ports
# Buffers go in ahead of global placement, since many pins stand over tiles
# far from the nearest free row.
buffer_ports

# Place globally, driven by timing
global_placement -timing_driven -density $place_density
set global_time [flow_elapsed]

# Split a list into equal parts
proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $groups
}

# Find the tiles by index
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsv_tile" && [regexp {(\d+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}

# Share the top's flops among the chains
# The flops are split west to east into the four tile columns, each column
# north and south for its two tiles, and each share in two for the tile's
# two chains, so that a chain stays near the tile it enters.
set shares {}
set flops [lmap inst [scan_flops] {list $inst {*}[$inst getLocation]}]
set column 0
foreach column_flops [split_even [lsort -integer -index 1 $flops] 4] {
  set row 0
  foreach row_flops [split_even [lsort -integer -decreasing -index 2 $column_flops] 2] {
    set tile [expr {2 * $column + $row}]
    set chain 0
    foreach chain_flops [split_even [lsort -integer -index 1 $row_flops] 2] {
      dict set shares [expr {2 * $tile + $chain}] [lmap entry $chain_flops {lindex $entry 0}]
      incr chain
    }
    incr row
  }
  incr column
}

# Stitch the chains
# Chain 2t+j runs from its scan_in port through its share of the top's flops
# and a lockup latch into chain j of tile t, whose output leaves at scan_out.
# The latch holds the last top bit for the tile, whose flops are clocked later.
set db [ord::get_db]
set channel [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
  set tile [dict get $tiles [expr {$chain / 2}]]
  set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set tile_output [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set order [scan_order [dict get $shares $chain] 2]

  # Keep a synchronizer's first stage off the end of a share
  if {[string match *reset_sync*stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Run the port's net through the flops
  set net [$tile_input getNet]
  $tile_input disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # End the share in a lockup latch at the tile's pin
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$tile findITerm clk] getNet]
  # Give the latch's output net a name of its own, since a SPEF node of a net
  # named as an instance reads as that instance's pin.
  set net [odb::dbNet_create $block scan_lockup_${chain}_out]
  [$latch findITerm Q] connect $net
  $tile_input connect $net
  lassign [$tile_input getAvgXY] found x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # Take the tile's chain out at the port, off its tie
  set unused [$tile_output getNet]
  set net [odb::dbNet_create $block tile_scan_out_$chain]
  $tile_output connect $net
  if {$unused ne "NULL" && ![llength [$unused getITerms]] && ![llength [$unused getBTerms]]} {
    odb::dbNet_destroy $unused
  }
  set port [$block findBTerm [lindex $scan_outputs $chain]]
  set sink $port
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  scan_remove_unloaded $old

  puts $channel "chain $chain [lindex $scan_inputs $chain] [llength $order] flops, [$tile getName] chain [expr {$chain % 2}], [lindex $scan_outputs $chain]"
  foreach inst $order {
    puts $channel "  [$inst getName]"
  }
}
close $channel
connect_supplies

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
# The read-modify-write of the halo and stripe buffers runs from one set's
# read data through the adders to the other set's write data in one cycle.
repair_timing -setup -setup_margin 20 -repair_tns 100
set repair_time [flow_elapsed]

# Release the stage regions
# The detailed placer keeps every cell outside a group out of its region, and
# the port buffers and inverters of the stages belong there too. The stages
# leave global placement inside their regions and legalisation moves them
# little, so the regions are recorded, removed, and checked again below.
set stages {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  dict set stages [$group getName] [list [$box xMin] [$box xMax] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Legalize
connect_supplies
detailed_placement
# No optimize_mirroring: in the installed OpenROAD its choice between two
# equal flips falls differently from run to run (release build record)
check_placement

# Check the stages against their quarters
dict for {name stage} $stages {
  lassign $stage low high flops
  set west [microns $high]
  set east [microns $low]
  foreach flop $flops {
    set box [$flop getBBox]
    set west [expr {min($west, [microns [$box xMin]])}]
    set east [expr {max($east, [microns [$box xMax]])}]
  }
  puts [format "place: %s spans x %.3f to %.3f um, region %.3f to %.3f um" \
    $name $west $east [microns $low] [microns $high]]
  if {$west < [microns $low] - 2.0 || $east > [microns $high] + 2.0} {
    error "place: $name left its region"
  }
}

# Report setup at SS after placement
estimate_parasitics -placement
set counts [count_cells]
set report [list \
  "design        $design" \
  "stage         place" \
  "corner        SS [dict get $kit_corners SS], wire parasitics estimated from placement"]
lappend report [format_cells $counts] [format_setup 10]

# Report the critical structures
# The distribution ends at the tile input pins, whose Liberty carries the
# tile's own share of the period. Synthesis names the second bus stage after
# defl_out.
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == dsv_tile" *] -filter "direction == input"]
lappend report "distribution  [worst_slack -to $tile_inputs]"
lappend report "first stage   [worst_slack -from [get_ports {defl_in[*]}]]"
lappend report "between       [worst_slack -from [get_cells u_defl_pipe.west_stage*] -to [get_cells defl_out*]]"
lappend report "second stage  [worst_slack -to [get_ports {defl_out[*]}]]"

# Estimate the static drop from the bumps
# The kit gives M8 and M9 no resistance, which stops the analysis, so they
# take the extraction rules' figures here. The analysis feeds each macro's
# current into a single node, so the worst drop is taken at the standard
# cells, and the macro nodes are reported apart.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power_mw $master] * 1e-3}]
    lappend macros [$inst getName]
  } elseif {$master eq "dsv_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}]
    lappend macros [$inst getName]
  }
}
set supply [lindex [dict get $kit_corners SS] 0]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.csv -voltage_file $build_dir/voltage_$net.csv
  set worst 0.0
  set worst_macro 0.0
  set channel [open $build_dir/voltage_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {[lindex $fields 0] in $macros} {
      set worst_macro [expr {max($worst_macro, $drop)}]
    } else {
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $channel
  lappend report [format "%-13s static drop %.2f mV (%.2f%%) at cells, %.2f mV (%.2f%%) at a macro node, estimates" \
    $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] \
    [expr {1e3 * $worst_macro}] [expr {100.0 * $worst_macro / $supply}]]
}

lappend report [format "global place  %.0f s" $global_time]
lappend report [format "repair        %.0f s" [expr {$repair_time - $global_time}]]
lappend report [format "wall time     %.0f s" [flow_elapsed]]
write_report $build_dir/place.rpt [join $report \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay max -to $tile_inputs -fields {slew cap fanout} -digits 1 >> $build_dir/place_paths.rpt
flow_write place

# Draw the placed top
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $build_dir/place.png
