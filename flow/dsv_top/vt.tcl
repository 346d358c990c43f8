# dsv_top threshold-voltage swap on the routed top
# LVT to SLVT on paths short of setup and on drivers over the slew limit.

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/dsv_top/setup.tcl
set_thread_count 8

# Stop when setup has this much slack, or after this many rounds
set setup_target_ps 3.0
set max_rounds 30

proc format_drv {} {
  return [format "limits        %d pins over slew, %d over capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Open the final routed top on its extraction at SS and FF
set ::clock_tree_built 1
flow_open final {SS FF}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
set before [format_slack {ss} {ss ff}]
set before_drv [format_drv]
puts "vt: before\n$before\n$before_drv"

# Return the SLVT twin of an LVT combinational cell, or nothing
proc slvt_twin {inst} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq "" || [regexp {^(DFF|SDF|DLL|DHL|DLH|ICG|ASYNC)} $base]} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [regexp {^(clk|clknet|sram_clock)} [get_full_name $net]]} {
      return ""
    }
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  if {$twin eq ""} {
    return ""
  }
  return [get_name $twin]
}

# Swap one instance, once
set swapped {}
proc swap_to_slvt {inst} {
  global swapped
  set name [get_full_name $inst]
  if {[dict exists $swapped $name]} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set from [get_property $inst ref_name]
  replace_cell $inst $twin
  dict set swapped $name "$from -> $twin"
  return 1
}

# Worst setup slack at SS of the paths that an SRAM launches and captures
proc sram_slacks {sram} {
  set launch 1e30
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1 \
      -from [get_pins $sram/clk]] {
    set launch [get_property $path_end slack]
  }
  set capture 1e30
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1 \
      -to [get_pins -filter "direction==input" $sram/*]] {
    set capture [get_property $path_end slack]
  }
  return [list $launch $capture]
}

# Useful skew: an SRAM whose read paths miss the target while its write paths
# have more slack gets its clock buffer in SLVT, which clocks it earlier. The
# swap stays only if the worse of the two slacks improves and hold at FF does
# not get worse.
set skewed {}
foreach buffer [get_cells -quiet sram_clock_*] {
  set sram [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] \
    -filter "direction==input"]]
  if {[llength $sram] != 1 || ![string match fakeram* [get_property $sram ref_name]]} {
    error "vt: [get_full_name $buffer] does not drive one SRAM clock pin"
  }
  set sram [get_full_name $sram]
  lassign [sram_slacks $sram] launch capture
  if {$launch >= $setup_target_ps || $capture <= $launch} {
    continue
  }
  set cell [get_property $buffer ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
    continue
  }
  set hold_before [sta::worst_slack -min -corner ff]
  replace_cell $buffer ${base}_ASAP7_75t_SL
  lassign [sram_slacks $sram] launch_after capture_after
  set hold_after [sta::worst_slack -min -corner ff]
  set verdict kept
  if {min($launch_after, $capture_after) <= min($launch, $capture) || $hold_after < $hold_before} {
    replace_cell $buffer $cell
    set verdict "taken back"
  } else {
    dict set swapped [get_full_name $buffer] "$cell -> ${base}_ASAP7_75t_SL"
  }
  lappend skewed [format "  %s (%s): read paths %.1f -> %.1f ps, write paths %.1f -> %.1f ps, %s" \
    [get_full_name $buffer] $sram $launch $launch_after $capture $capture_after $verdict]
  puts "vt: [lindex $skewed end]"
}

# Setup: swap the cells of each failing path, worst first
set rounds 0
while {$rounds < $max_rounds && [sta::worst_slack -max -corner ss] < $setup_target_ps} {
  incr rounds
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $setup_target_ps] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [lindex [get_cells -of_objects $pin] 0]
      if {[get_property $pin direction] eq "output" && [swap_to_slvt $inst]} {
        incr changed
        break
      }
    }
  }
  puts "vt: setup round $rounds, $changed cells swapped, WNS [format %.1f [sta::worst_slack -max -corner ss]] ps"
  if {$changed == 0} {
    break
  }
}

# Slew: swap the driver of each pin over the limit, read from the limit report
set slew_swaps 0
set slew_report $build_dir/vt_slew.rpt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report]
set slew_lines [split [read $channel] \n]
close $channel
foreach line $slew_lines {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[swap_to_slvt [get_cells -of_objects $driver]]} {
      incr slew_swaps
    }
  }
}
puts "vt: $slew_swaps drivers swapped for slew"

# Write the swapped top
flow_write vt
write_def $build_dir/vt.def

# Count the cells, fill and taps aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set lines {}
dict for {name change} $swapped {
  lappend lines "  $name $change"
}
write_report $build_dir/vt.rpt [join [list \
  "design        $design" \
  "stage         vt" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), extracted parasitics of the final top" \
  [format "cells         %d, fill and taps aside" $cells] \
  [format "SLVT cells    %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]] \
  "before" \
  $before \
  $before_drv \
  "after [dict size $swapped] swaps from LVT to SLVT" \
  [format_slack {ss} {ss ff}] \
  [format_drv] \
  "SRAM clock buffers tried in SLVT" \
  {*}[expr {[llength $skewed] ? $skewed : [list "  none"]}] \
  "swapped cells" \
  {*}$lines \
  [format_setup 10] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
