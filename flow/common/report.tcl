# Stage reports

# Count cells and area by kind
proc count_cells {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 slvt 0 macros 0 \
    cell_area 0.0 tap_area 0.0 macro_area 0.0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
      continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    switch -glob $name {
      DFF* { dict incr counts flops }
      SDF* { dict incr counts flops; dict incr counts scan_flops }
      ICG* { dict incr counts clock_gates }
      BUF* { dict incr counts buffers }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set counts core_area $core_area
  dict set counts utilization [expr {([dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]) / $core_area}]
  dict set counts slvt_share [expr {[dict get $counts cells] ? double([dict get $counts slvt]) / [dict get $counts cells] : 0.0}]
  return $counts
}

# Format the cell counts as report lines
proc format_cells {counts} {
  set lines {}
  lappend lines [format "cells         %d (flops %d, scan flops %d, clock gates %d, buffers %d)" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] \
    [dict get $counts clock_gates] [dict get $counts buffers]]
  lappend lines [format "taps          %d" [dict get $counts taps]]
  if {[dict get $counts macros]} {
    lappend lines [format "macros        %d, %.1f um2" [dict get $counts macros] [dict get $counts macro_area]]
  }
  lappend lines [format "cell area     %.1f um2" [dict get $counts cell_area]]
  lappend lines [format "tap area      %.1f um2" [dict get $counts tap_area]]
  lappend lines [format "core area     %.1f um2" [dict get $counts core_area]]
  lappend lines [format "utilization   %.1f%%" [expr {100.0 * [dict get $counts utilization]}]]
  lappend lines [format "SLVT cells    %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt_share]}]]
  return [join $lines \n]
}

# Format setup slack and the worst endpoints as report lines
proc format_setup {count} {
  set lines {}
  lappend lines [format "setup WNS     %.1f ps" [sta::worst_slack -max]]
  lappend lines [format "setup TNS     %.1f ps" [sta::total_negative_slack -max]]
  lappend lines "worst endpoints"
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "  %8.1f  %s -> %s" [get_property $path slack] $start $end]
  }
  return [join $lines \n]
}

# Write a report file and print it
proc write_report {file text} {
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}
