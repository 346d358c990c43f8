# dsv_top trim on the routed top

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/dsv_top/setup.tcl
set_thread_count 8

# Margins
# A full detailed route moved the worst setup slack by 0.4 ps and the slew
# of eight loads of one net from under 304 ps to 326 ps, so the stage works
# to margins wider than that.
set setup_margin_ps 10.0
set hold_margin_ps 15.0
set slew_margin 0.90
set max_rounds 1
set max_skew_buffers 3

# Delay of one skew buffer before the first is measured
set skew_step_ps 20.0
set max_hold_buffers 3

# Cells
set skew_buffer BUFx2_ASAP7_75t_L
set fix_buffer BUFx4f_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Instance in the database by its flat name
proc db_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a flat name escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "trim: no instance $name"
  }
  return $inst
}

# Place of an instance pin in database units, by its full name
proc pin_location {block name} {
  set slash [string last / $name]
  set inst [db_inst $block [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "trim: no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "trim: pin $name has no shape"
  }
  return [list $x $y]
}

# Pins over a share of the slew limit at SS, read from the limit report
# A design-wide limit below the library's lists the pins near it; a limit
# far above every library limit then leaves the library's in force again.
# The tile's timing view gives its pins no limit, so the design-wide one
# would list every tile pin with a slow input: those are counted in
# ::trim_tile_pins and left out, as the library's limits leave them out.
proc slew_violators {report share} {
  set_max_transition [expr {320.0 * $share}] [current_design]
  report_check_types -max_slew -violators > $report
  set count [sta::max_slew_violation_count]
  set_max_transition 1000000 [current_design]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set listed 0
  set ::trim_tile_pins 0
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "trim: no pin [lindex $line 0] from the slew report"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "dsv_tile"} {
      incr ::trim_tile_pins
      continue
    }
    lappend pins $pin
  }
  if {$listed != $count} {
    error "trim: $listed pins read from the slew report, $count counted"
  }
  return $pins
}

# Worst slack of the paths that a query finds, or a large figure if none
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Register endpoints under the setup margin at SS, grouped by leaf clock net
# Returns a dict: leaf net -> list of register instance names. Endpoints that
# are not register data pins are listed in ::trim_left.
proc setup_groups {margin} {
  set groups {}
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [get_cells -quiet -of_objects $pin]
    set clock_pin [expr {$inst eq "" ? "" : [get_pins -quiet [get_full_name $inst]/CLK]}]
    if {$clock_pin eq "" || [get_property $pin direction] ne "input" || ![string match */D $name]} {
      lappend ::trim_left [format "  %-44s %.1f ps, not a register's data pin, left" $name [get_property $path slack]]
      continue
    }
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $leaf [get_full_name $inst]
  }
  return $groups
}

# Setup slack of a group's data pins, their hold slack at SS and FF, and
# the setup slack of the paths that the group launches
proc group_slacks {registers} {
  set data [lmap register $registers {get_pins $register/D}]
  set clocks [lmap register $registers {get_pins $register/CLK}]
  return [list \
    [path_slack -path_delay max -corner ss -to $data] \
    [pin_hold $data] \
    [path_slack -path_delay max -corner ss -from $clocks]]
}

# Worst hold slack into pins at SS and FF
proc pin_hold {pins} {
  return [expr {min([path_slack -path_delay min -corner ss -to $pins], [path_slack -path_delay min -corner ff -to $pins])}]
}

# The group's other data inputs (scan input, scan enable)
proc side_inputs {registers} {
  set pins {}
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ni {CLK D}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Hold buffers at the side inputs that a later clock leaves inside the hold
# margin. Their paths (the scan chain's) have hundreds of picoseconds of
# setup slack at SS.
proc mend_side_hold {round registers} {
  global block hold_margin_ps setup_margin_ps hold_buffer max_hold_buffers
  set units [$block getDbUnitsPerMicron]
  foreach pin [side_inputs $registers] {
    set name [get_full_name $pin]
    set hold [pin_hold $pin]
    set added 0
    while {$hold < $hold_margin_ps} {
      set setup [path_slack -path_delay max -corner ss -to $pin]
      if {$added >= $max_hold_buffers || $setup < 100.0} {
        error "trim: hold at $name is $hold ps after $added buffers, with setup $setup ps"
      }
      lassign [pin_location $block $name] x y
      set net_name [get_full_name [get_nets -of_objects $pin]]
      set buffer_name "trim${round}_hold_[incr ::hold_index]"
      insert_buffer -buffer_cell $hold_buffer -net $net_name -load_pins [list $name] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_out
      incr added
      set before $hold
      set hold [pin_hold $pin]
      lappend ::trim_done [format "    %-40s hold %.1f ps, %s %s, then %.1f ps" $name $before $buffer_name $hold_buffer $hold]
    }
  }
}

# Edit the open top for one round
# A register under the setup margin gets its clock through buffers of its
# own on its leaf net (useful skew), one at a time while the hold of its
# data input and the setup of the paths that it launches can spare the delay.
# repair_design then holds every pin to the slew margin, the tiles' inputs
# too, since the tile's timing view gives them no limit. A pin still inside
# the margin gets a buffer, as in the fix stage.
proc edit_round {round} {
  global block setup_margin_ps hold_margin_ps slew_margin skew_buffer fix_buffer max_skew_buffers build_dir skew_step_ps
  set units [$block getDbUnitsPerMicron]

  # Useful skew for the registers under the setup margin
  dict for {leaf registers} [setup_groups $setup_margin_ps] {
    lassign [group_slacks $registers] setup hold launch
    set loads [lmap register $registers {string cat $register /CLK}]
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [pin_location $block $load] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    set x [expr {$x / [llength $loads] / $units}]
    set y [expr {$y / [llength $loads] / $units}]
    set line [format "  %-36s %d registers, setup %.1f ps, data hold %.1f ps, launch %.1f ps" \
      $leaf [llength $registers] $setup $hold $launch]
    set added 0
    while {$setup < $setup_margin_ps && $added < $max_skew_buffers} {
      # The last buffer's delay is the most the next one may add
      set step [expr {$added ? $last_step : $skew_step_ps}]
      if {$hold - $step < $hold_margin_ps || $launch - $step < $setup_margin_ps} {
        break
      }
      # The tool appends a number to the names that it is given, so the
      # loads' net is looked up each time.
      set name "trim${round}_skew_[incr ::skew_index]"
      set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
      insert_buffer -buffer_cell $skew_buffer -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_clk
      incr added
      lassign [group_slacks $registers] setup_after hold_after launch_after
      set last_step [expr {$setup_after - $setup}]
      if {$hold_after < $hold_margin_ps || $launch_after < $setup_margin_ps} {
        error "trim: $name on $leaf leaves hold $hold_after ps and launch $launch_after ps, inside the margins"
      }
      mend_side_hold $round $registers
      set setup $setup_after
      set hold $hold_after
      set launch $launch_after
    }
    append line [format ": %d %s, then setup %.1f ps, data hold %.1f ps, launch %.1f ps" \
      $added $skew_buffer $setup $hold $launch]
    lappend ::trim_done $line
    puts "trim: $line"
    foreach register $registers {
      lappend ::trim_done "    $register"
    }
  }

  # Repair the nets with a pin inside the slew margin, the tiles' pins too
  slew_violators $build_dir/trim_slew_tiles_$round.rpt $slew_margin
  set tile_pins_before $::trim_tile_pins
  set_max_transition [expr {320.0 * $slew_margin}] [current_design]
  repair_design
  set_max_transition 1000000 [current_design]
  slew_violators $build_dir/trim_slew_repaired_$round.rpt $slew_margin
  lappend ::trim_done [format "  repair_design, every pin held to %.0f ps: tile pins inside the margin %d, then %d" \
    [expr {320.0 * $slew_margin}] $tile_pins_before $::trim_tile_pins]
  puts "trim: [lindex $::trim_done end]"

  # Repair setup and hold inside the margins
  repair_timing -setup -setup_margin $setup_margin_ps
  repair_timing -hold -hold_margin 5
  lappend ::trim_done [format "  repair_timing, setup margin %.0f ps, hold margin 5 ps: setup WNS %.1f ps, hold WNS %.1f ps at SS, %.1f ps at FF" \
    $setup_margin_ps [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
  puts "trim: [lindex $::trim_done end]"

  # Buffers for the pins still near the slew limit
  set violators [slew_violators $build_dir/trim_slew_$round.rpt $slew_margin]
  set input_nets {}
  foreach pin $violators {
    if {[get_property $pin direction] eq "input"} {
      dict set input_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach pin $violators {
    set name [get_full_name $pin]
    set slew_line [format "  %-36s %.1f ps" $name [get_property $pin slew_max]]
    set direction [get_property $pin direction]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "trim: the net of $name has [llength $drivers] drivers"
    }
    lassign [pin_location $block [get_full_name $drivers]] x0 y0
    if {$direction eq "input"} {
      set loads [list $name]
      lassign [pin_location $block $name] x1 y1
      set how "halfway from [get_full_name $drivers]"
    } elseif {$direction eq "output"} {
      if {[dict exists $input_nets $net_name]} {
        lappend ::trim_done "$slew_line, driver of $net_name, left to the buffer of its input near the limit"
        continue
      }
      set loads {}
      set x1 0.0
      set y1 0.0
      foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"] {
        lappend loads [get_full_name $load]
        lassign [pin_location $block [get_full_name $load]] lx ly
        set x1 [expr {$x1 + $lx}]
        set y1 [expr {$y1 + $ly}]
      }
      if {![llength $loads]} {
        error "trim: $name is near the slew limit and drives no input pin"
      }
      set x1 [expr {$x1 / [llength $loads]}]
      set y1 [expr {$y1 / [llength $loads]}]
      set how "halfway from its driver to its [llength $loads] loads' centre"
    } else {
      error "trim: $name is near the slew limit and is neither an input nor an output pin"
    }
    set x [expr {($x0 + $x1) / 2.0 / $units}]
    set y [expr {($y0 + $y1) / 2.0 / $units}]
    set buffer_name "trim${round}_slew_[incr ::slew_index]"
    insert_buffer -buffer_cell $fix_buffer -net $net_name -load_pins $loads \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_out
    lappend ::trim_done [format "%s, %s %s at (%.1f, %.1f) um, %s" $slew_line $buffer_name $fix_buffer $x $y $how]
    puts "trim: [lindex $::trim_done end]"
  }
}

# Master and place of every instance
proc instance_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Instances that are new or changed since a record of states
proc changed_instances {states} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [dict get $states $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new and resized cells with every other cell locked
proc legalize_changed {states} {
  set movable {}
  foreach inst [changed_instances $states] {
    dict set movable [$inst getName] 1
  }
  set unlocked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
}

# Nets of the new, resized and moved instances
proc changed_nets {states} {
  set nets {}
  set new 0
  set resized 0
  foreach inst [changed_instances $states] {
    if {![dict exists $states [$inst getName]]} {
      incr new
    } elseif {[lindex [dict get $states [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  lappend ::trim_done "  instances new $new, resized $resized"
  return [dict keys $nets]
}

# Route the changed nets again
# The incremental route has stopped with DRT-1231 on a pin that no edit
# touched, so every signal net is then routed again along its global route.
proc route_round {round nets} {
  global block build_dir
  set unwired 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "trim: net $net_name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "trim: round $round, [llength $nets] nets changed, wires taken off $unwired"
  global_route -end_incremental -congestion_report_file $build_dir/congestion_trim_$round.rpt
  set report $build_dir/trim_drc_$round.rpt
  file delete -force $report
  set note "changed nets routed again in detail"
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![string match *DRT-1231* $message] && ![string match "*access point*" $message]} {
      error "trim: detailed route stopped: $message"
    }
    puts "trim: detailed route stopped with DRT-1231 ($message); every net is routed again"
    set rewired 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
    set note "changed nets' route stopped with DRT-1231; wires taken off $rewired nets and every net routed again"
  }
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return [list $unwired $note $violations]
}

# Open the top after the fix stage on its extraction
set ::clock_tree_built 1
flow_open fix {SS FF}
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/fix.spef
}
set lines [list \
  "design        $design" \
  "stage         trim" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics" \
  "margins       setup $setup_margin_ps ps, hold $hold_margin_ps ps, slew [expr {round(100 * $slew_margin)}]% of the limit" \
  "before" \
  [format_slack {ss} {ss ff}] \
  [format_drv]]
puts "trim: before\n[join [lrange $lines 4 end] \n]"

set skew_index 0
set slew_index 0
set hold_index 0
set routed 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set trim_done {}
  set trim_left {}
  set setup_pending [dict size [setup_groups $setup_margin_ps]]
  set trim_left {}
  set slew_pending [expr {[llength [slew_violators $build_dir/trim_slew_check_$round.rpt $slew_margin]] + $::trim_tile_pins}]
  if {!$setup_pending && !$slew_pending} {
    lappend lines "round $round     nothing inside the margins"
    break
  }
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  set states [instance_states]
  edit_round $round
  legalize_changed $states
  set nets [changed_nets $states]
  if {![llength $nets]} {
    # Nothing inside the margins could be mended (as after a round that
    # reached its limits): the routing stands as it is.
    global_route -end_incremental -congestion_report_file $build_dir/congestion_trim_$round.rpt
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    connect_supplies
    check_placement
    lappend lines "round $round" {*}$trim_done {*}$trim_left "  no buffer put in, the last round's routing stands"
    break
  }
  lassign [route_round $round $nets] unwired note violations
  set routed 1
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  connect_supplies
  check_placement
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/trim.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/trim.spef
  }
  lappend lines "round $round" {*}$trim_done {*}$trim_left \
    "  nets routed again $unwired; $note; router violations $violations" \
    "  after, extracted again" \
    [format_slack {ss} {ss ff}] \
    [format_drv] \
    [format "  elapsed       %.0f s" [flow_elapsed]]
  puts "trim: [join [lrange $lines end-6 end] \n]"
}

if {!$routed} {
  file copy -force $build_dir/fix.odb $build_dir/trim.odb
  file copy -force $build_dir/fix.def $build_dir/trim.def
  file copy -force $build_dir/fix.spef $build_dir/trim.spef
  lappend lines "the fix stage's top taken on unchanged"
} else {
  flow_write trim
  write_def $build_dir/trim.def
}

# Figures of the top that goes on
set counts [count_cells]
set after_violators [slew_violators $build_dir/trim_slew_after.rpt 1.0]
lappend lines [format_cells $counts] \
  "after" \
  [format_slack {ss} {ss ff}] \
  [format_drv] \
  "slew pins    [llength $after_violators] over 320 ps outside the tiles; $::trim_tile_pins tile pins over 320 ps, which the tile's timing view gives no limit" \
  [format_clock clk] \
  [format_setup 10] \
  [format "wall time     %.0f s" [flow_elapsed]]
write_report $build_dir/trim.rpt [join $lines \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/trim_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/trim_paths.rpt
