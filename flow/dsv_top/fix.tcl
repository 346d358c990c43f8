# dsv_top slew fix on the routed top
# A buffer halfway along each input wire still over the slew limit at SS.

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/common/eco_route.tcl
source flow/dsv_top/setup.tcl
set_thread_count 8

# Buffer put on each net whose load is over the limit
set fix_buffer BUFx4f_ASAP7_75t_L

proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins over the slew limit at SS, read from the limit report
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "fix: no pin [lindex $line 0] from the slew report"
    }
    lappend pins $pin
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "fix: [llength $pins] pins read from the slew report, [sta::max_slew_violation_count] counted"
  }
  return $pins
}

# Place of an instance pin in database units, by its full name
proc pin_location {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a flat name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "fix: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "fix: no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "fix: pin $name has no shape"
  }
  return [list $x $y]
}

# Open the top after the threshold-voltage stage on the final extraction
# The swaps there kept every outline and pin, so the extraction holds.
set ::clock_tree_built 1
flow_open vt {SS FF}
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
set before [format_slack {ss} {ss ff}]
set before_drv [format_drv]
puts "fix: before\n$before\n$before_drv"
set violators [slew_violators $build_dir/fix_slew_before.rpt]

if {![llength $violators]} {
  file copy -force $build_dir/vt.odb $build_dir/fix.odb
  file copy -force $build_dir/vt.def $build_dir/fix.def
  file copy -force $build_dir/final.spef $build_dir/fix.spef
  # Date the copies now, since file copy keeps the source's time and make
  # would find them older than this stage's input hash
  foreach name {fix.odb fix.def fix.spef} {
    file mtime $build_dir/$name [clock seconds]
  }
  puts "fix: no pin over the slew limit, the top is taken on unchanged"
  write_report $build_dir/fix.rpt [join [list \
    "design        $design" \
    "stage         fix" \
    "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
    $before \
    $before_drv \
    "buffers       none needed, the threshold-voltage stage's top taken on" \
    [format "wall time     %.0f s" [flow_elapsed]]] \n]
  exit
}

# Take the fill out and start an incremental global route
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Put a buffer halfway between each violator and its net's driver
# An input pin gets a buffer of its own halfway along its wire. An output
# pin over the limit drives too long a wire: if an input on its net is
# over the limit too, that input's buffer halves the wire and the output
# is left to it; otherwise one buffer halfway between the driver and its
# loads' centre takes all the loads.
set inserted {}
set touched {}
set index 0
set input_nets {}
foreach pin $violators {
  if {[get_property $pin direction] eq "input"} {
    dict set input_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set units [$block getDbUnitsPerMicron]
foreach pin $violators {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "fix: the net of $name has [llength $drivers] drivers"
  }
  lassign [pin_location $block [get_full_name $drivers]] x0 y0
  if {$direction eq "input"} {
    set loads [list $name]
    lassign [pin_location $block $name] x1 y1
    set how "halfway from [get_full_name $drivers]"
  } elseif {$direction eq "output"} {
    if {[dict exists $input_nets $net_name]} {
      lappend inserted [format "  %-36s driver of %s, left to the buffer of its over-limit input" $name $net_name]
      puts "fix: [lindex $inserted end]"
      continue
    }
    set loads {}
    set x1 0.0
    set y1 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend loads [get_full_name $load]
      lassign [pin_location $block [get_full_name $load]] lx ly
      set x1 [expr {$x1 + $lx}]
      set y1 [expr {$y1 + $ly}]
    }
    if {![llength $loads]} {
      error "fix: $name is over the slew limit and drives no input pin"
    }
    set x1 [expr {$x1 / [llength $loads]}]
    set y1 [expr {$y1 / [llength $loads]}]
    set how "halfway from its driver to its [llength $loads] loads' centre"
  } else {
    error "fix: $name is over the slew limit and is neither an input nor an output pin"
  }
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  set buffer_name "slew_fix_$index"
  insert_buffer -buffer_cell $fix_buffer -net $net_name -load_pins $loads \
    -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_out
  incr index
  dict set touched $net_name 1
  lappend inserted [format "  %-36s %s on %s, at (%.1f, %.1f) um, %s" \
    $name $buffer_name $net_name $x $y $how]
  puts "fix: [lindex $inserted end]"
}

# Legalize the new buffers with every other cell locked
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_fix_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match slew_fix_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# Take the wires off the changed nets and the nets cut on their own pins
set split [split_pin_nets $block]
foreach name [dict keys $split] {
  dict set touched $name 1
}
set unwired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fix: net $net_name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "fix: [dict size $touched] nets unwired, [dict size $split] of them cut on their own pins, wires taken off $unwired"
global_route -end_incremental -congestion_report_file $build_dir/congestion_fix.rpt

# Route the unwired nets in detail, every other wire kept
# Should the route stop or leave a violation, every signal net is routed
# again along its global route, and the report says so.
set route_note "unwired nets routed in detail, every other wire kept"
set violations -1
if {![catch {detailed_route -output_drc $build_dir/fix_drc.rpt -verbose 1} message]} {
  set violations [router_violations $build_dir/fix_drc.rpt]
} elseif {![string match *DRT-1231* $message]} {
  error "fix: detailed route stopped: $message"
}
if {$violations != 0} {
  set reason [expr {$violations < 0 ? "stopped with DRT-1231" : "left $violations violations"}]
  puts "fix: the route of the unwired nets $reason; every net is routed again"
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  file delete -force $build_dir/fix_drc.rpt
  detailed_route -output_drc $build_dir/fix_drc.rpt -verbose 1
  set violations [router_violations $build_dir/fix_drc.rpt]
  set route_note "route of the unwired nets $reason, so wires taken off $rewired nets and every net routed again"
}
set route_time [flow_elapsed]

# Count the cells before fill, then fill every row, keeping the taps
set counts [count_cells]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement

# Write the fixed database and DEF before extraction
flow_write fix
write_def $build_dir/fix.def

# Time the fixed top on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/fix.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/fix.spef
}
set after_violators [slew_violators $build_dir/fix_slew_after.rpt]
write_report $build_dir/fix.rpt [join [list \
  "design        $design" \
  "stage         fix" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
  [format_cells $counts] \
  "before" \
  $before \
  $before_drv \
  "buffers put in, $fix_buffer" \
  {*}$inserted \
  "after, extracted again" \
  [format_slack {ss} {ss ff}] \
  [format_drv] \
  [format_setup 10] \
  "nets unwired $unwired, [dict size $split] of them cut on their own pins" \
  "detail route  $route_note" \
  "router violations $violations" \
  [format "detail route  %.0f s" $route_time] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/fix_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/fix_paths.rpt
