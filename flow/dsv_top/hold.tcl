# dsv_top hold margin on the input ports' paths
# LVT and SLVT to RVT on the paths from input ports whose hold slack with the
# tile views is under the margin that flat timing needs; wires unchanged.
# LVT to SLVT on the paths into the tiles whose setup slack is under the
# margin that flat timing needs.
#
# An input port's budget counts from the mean clock arrival of the registers
# (at_mean_arrival in the SDC). With the tiles as views the mean holds only
# the top's registers and SRAMs; timed flat, the tiles' registers join it and
# the reference moves earlier, by 6.2 ps at FF and 14.3 ps at SS on the top of
# run top-closure-4, which takes that much from every input port's hold slack.
# The margins below are that shift and 6 ps more.

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/common/kit_rvt.tcl
source flow/dsv_top/setup.tcl
set_thread_count 8

# Hold slack that each input port's paths keep with the views, by corner
set hold_margin_ps [dict create ff 13.0 ss 21.0]
# A cell is swapped only if its slowest path at SS has this much setup slack
set setup_floor_ps 60.0
set max_rounds 12

proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Open the fixed top with the RVT cells beside its own
kit_add_rvt
set ::clock_tree_built 1
flow_read_liberty {SS FF}
read_db $build_dir/fix.odb
read_lef -library $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_dont_use $::kit_dont_use
read_sdc $::sdc_file
flow_set_rc
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/fix.spef
}
set before [format_slack {ss} {ss ff}]
set before_drv [format_drv]
set before_setup [sta::worst_slack -max -corner ss]
set before_hold [dict create ss [sta::worst_slack -min -corner ss] ff [sta::worst_slack -min -corner ff]]
set before_slew [sta::max_slew_violation_count]
set before_cap [sta::max_capacitance_violation_count]
puts "hold: before\n$before\n$before_drv"

# Hold paths from input ports under the margin, one per endpoint, as lists of
# their cells' output pins from the port on
proc short_port_paths {corner} {
  global hold_margin_ps
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -from [all_inputs] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max [dict get $hold_margin_ps $corner]] {
    set pins {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend paths [list [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $pins]
  }
  return $paths
}

# Return the RVT twin of an LVT or SLVT combinational cell, or nothing
proc rvt_twin {inst} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $cell -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|DLH|ICG|ASYNC|TIE)} $base]} {
    return ""
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
  if {$twin eq ""} {
    return ""
  }
  return [get_name $twin]
}

# Worst setup slack at SS of the paths through a pin
proc setup_through {pin} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay max -corner ss -through $pin -group_path_count 1] {
    set slack [get_property $path_end slack]
  }
  return $slack
}

# Each round swaps, on every short path, the first cell from the port that
# can still be swapped
set swapped {}
set short_before [dict create]
foreach corner {ff ss} {
  dict set short_before $corner [llength [short_port_paths $corner]]
}
set rounds 0
while {$rounds < $max_rounds} {
  incr rounds
  set changed 0
  foreach corner {ff ss} {
    foreach path [short_port_paths $corner] {
      foreach pin_name [lindex $path 3] {
        set pin [get_pins $pin_name]
        set inst [lindex [get_cells -of_objects $pin] 0]
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
          continue
        }
        set twin [rvt_twin $inst]
        if {$twin eq ""} {
          continue
        }
        set setup [setup_through $pin]
        if {$setup < $setup_floor_ps} {
          continue
        }
        set from [get_property $inst ref_name]
        replace_cell $inst $twin
        dict set swapped $name [format "%s -> %s, setup through it %.1f ps" $from $twin $setup]
        incr changed
        break
      }
    }
  }
  puts "hold: round $rounds, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}

# Setup margin on the paths into the tiles
# The tile's views read setup at SS up to 46.9 ps better than flat timing on
# a tile input, since their checks take no input slew and no derate (run
# view-timing-1, every input of every tile). Every LVT cell on a path into a
# tile input under the margin goes to its SLVT twin, whose outline and pins
# are the same.
set tile_setup_margin_ps 50.0
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == dsv_tile" *] -filter "direction == input"]
set slvt_swapped {}
set slow_tile_paths {}
foreach path_end [find_timing_paths -path_delay max -corner ss -to $tile_inputs \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $tile_setup_margin_ps] {
  lappend slow_tile_paths [format "  %6.1f ps  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [lindex [get_cells -of_objects $pin] 0]
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base] || [regexp {^(DFF|SDF|DLL|DHL|DLH|ICG|ASYNC|TIE)} $base]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$twin eq "" || [dict exists $slvt_swapped [get_full_name $inst]]} {
      continue
    }
    replace_cell $inst [get_name $twin]
    dict set slvt_swapped [get_full_name $inst] "$cell -> [get_name $twin]"
  }
}
set slow_tile_after {}
foreach path_end [find_timing_paths -path_delay max -corner ss -to $tile_inputs \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $tile_setup_margin_ps] {
  lappend slow_tile_after [format "  %6.1f ps  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts "hold: [dict size $slvt_swapped] cells to SLVT on [llength $slow_tile_paths] paths into the tiles"

# Paths still under the margin
set left {}
foreach corner {ff ss} {
  foreach path [short_port_paths $corner] {
    lassign $path from to slack
    lappend left [format "  %s %6.1f ps  %s -> %s" [string toupper $corner] $slack $from $to]
  }
}

# The swaps may cost no setup, hold or limit elsewhere
set after_setup [sta::worst_slack -max -corner ss]
if {$after_setup < $before_setup} {
  error [format "hold: setup WNS at SS went from %.3f to %.3f ps" $before_setup $after_setup]
}
foreach corner {ss ff} {
  set after_hold [sta::worst_slack -min -corner $corner]
  if {$after_hold < [dict get $before_hold $corner]} {
    error [format "hold: hold WNS at %s went from %.3f to %.3f ps" $corner [dict get $before_hold $corner] $after_hold]
  }
}
if {[sta::max_slew_violation_count] > $before_slew || [sta::max_capacitance_violation_count] > $before_cap} {
  error "hold: the swaps put pins over the slew or capacitance limit\n[format_drv]"
}

# Stop on any supply shape outside the die
# The power grid stage lays the grid inside the die and checks it. This check
# covers the stages since then.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc outside_die {box die_box} {
  lassign $die_box x1 y1 x2 y2
  return [expr {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2}]
}
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {[outside_die $box $die_box]} {
        error [format "hold: %s keeps a shape outside the die at (%.3f, %.3f; %.3f, %.3f) um" [$net getName] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_shapes
        if {[outside_die $box $die_box]} {
          error "hold: pin [$bterm getName] keeps a shape outside the die"
        }
      }
    }
  }
}
if {$supply_shapes == 0} {
  error "hold: no supply shapes to check"
}
puts "hold: $supply_shapes supply shapes, none outside the die"

# Write the swapped top
flow_write hold
write_def $build_dir/hold.def

# Count the cells by threshold voltage, fill and taps aside
set cells 0
set slvt 0
set rvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_R [$master getName]]} {
    incr rvt
  }
}
set lines {}
dict for {name change} $swapped {
  lappend lines "  $name $change"
}
write_report $build_dir/hold.rpt [join [list \
  "design        $design" \
  "stage         hold" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics of the fixed top" \
  [format "cells         %d, fill and taps aside" $cells] \
  [format "SLVT cells    %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]] \
  [format "RVT cells     %d (%.1f%%)" $rvt [expr {100.0 * $rvt / $cells}]] \
  [format "margins       %.1f ps at FF, %.1f ps at SS on paths from input ports; setup floor %.1f ps" \
    [dict get $hold_margin_ps ff] [dict get $hold_margin_ps ss] $setup_floor_ps] \
  [format "short paths   %d at FF, %d at SS before" [dict get $short_before ff] [dict get $short_before ss]] \
  "before" \
  $before \
  $before_drv \
  "after [dict size $swapped] swaps to RVT in $rounds rounds" \
  [format_slack {ss} {ss ff}] \
  [format_drv] \
  "paths from input ports still under the margin" \
  {*}[expr {[llength $left] ? $left : [list "  none"]}] \
  "swapped cells" \
  {*}[expr {[llength $lines] ? $lines : [list "  none"]}] \
  [format "tile inputs   setup margin %.1f ps at SS, %d paths under it before, %d cells to SLVT" \
    $tile_setup_margin_ps [llength $slow_tile_paths] [dict size $slvt_swapped]] \
  {*}[expr {[llength $slow_tile_paths] ? $slow_tile_paths : [list "  none"]}] \
  "paths into the tiles still under the margin" \
  {*}[expr {[llength $slow_tile_after] ? $slow_tile_after : [list "  none"]}] \
  "cells to SLVT" \
  {*}[expr {[dict size $slvt_swapped] ? [lmap {name change} $slvt_swapped {format "  %s %s" $name $change}] : [list "  none"]}] \
  "supply mesh   $supply_shapes shapes, none outside the die" \
  [format_setup 10] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_checks -path_delay min -corner ff -from [all_inputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build_dir/hold_paths.rpt
