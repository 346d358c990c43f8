# Floorplan and scan check

set level $::env(LEVEL)
set database $::env(CHECK_DATABASE)
source flow/$level/setup.tcl
source flow/common/kit.tcl

# Utilization must stay within 5 points of the 58% target at any stage from placement on.
set utilization_band [list [expr {$target_utilization - 0.05}] [expr {$target_utilization + 0.05}]]
set aspect_band {0.95 1.05}
set top_layer M5

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

puts "check_floorplan: $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Check utilization of cells and taps over the core, fill left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set taps 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_band low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of %.1f um2, band %.0f%% to %.0f%%, %d fill cells left out" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}] $fill]

# Check the core is near square
set aspect [expr {double([$core dy]) / [$core dx]}]
lassign $aspect_band low high
result [expr {$aspect >= $low && $aspect <= $high}] aspect \
  [format "core %.2f x %.2f um, height over width %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect]

# Check every signal pin is on the north edge on a vertical layer up to M5
set die [$block getDieArea]
set wrong {}
set count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set ok 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMax] == [$die yMax] && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= $top_level} {
        set ok 1
      }
    }
  }
  if {!$ok} {
    lappend wrong [$port getName]
  }
}
result [expr {$count > 0 && ![llength $wrong]}] pins \
  "[expr {$count - [llength $wrong]}] of $count on the north edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"

# Check the routing layers
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {[$block getMaxRoutingLayer] == $top_level && "$low-$high" eq $signal_layers}] routing_layers \
  "signals on $low to $high, flow settings $signal_layers"

# Check no supply wire or pin lies above M5
set above {}
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$layer getName]
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {![llength $above] && $supply_pins eq $top_layer}] supply_layers \
  "supply pins on [join $supply_pins ,], [llength $above] supply shapes above $top_layer"

# Check taps are present in every row
set rows_without {}
set row_count 0
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict set tapped [lindex [$inst getLocation] 1] 1
  }
}
foreach row [$block getRows] {
  incr row_count
  if {![dict exists $tapped [lindex [$row getOrigin] 1]]} {
    lappend rows_without [$row getName]
  }
}
result [expr {$taps > 0 && ![llength $rows_without]}] taps \
  "$taps taps, [expr {$row_count - [llength $rows_without]}] of $row_count rows have them"

# Follow a net through buffers and inverters to the scan inputs it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Follow a net through buffers and inverters to the ports it reaches
proc port_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      lappend found [$port getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Check the chains: each runs from its input to its output, and every flop is on one
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
set lengths {}
set broken {}
foreach input $scan_inputs output $scan_outputs {
  set net [[$block findBTerm $input] getNet]
  set length 0
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      if {$output ni [port_loads $net]} {
        lappend broken "$input ends after $length flops"
      }
      break
    }
    set name [[lindex $next 0] getName]
    if {[dict get $flops $name]} {
      lappend broken "$input meets $name twice"
      break
    }
    dict set flops $name 1
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [llength [lmap {name seen} $flops {if {$seen} continue; set name}]]
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result [expr {[llength $lengths] == [llength $scan_inputs] && ![llength $broken] && $unchained == 0 && ![llength $plain] && $balanced}] scan_chains \
  "lengths [join $lengths {, }], [dict size $flops] scan flops, $unchained off the chains, [llength $plain] without scan[expr {[llength $broken] ? ", [join $broken {; }]" : ""}]"

# Check every supply pin of every instance reaches its grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid_faults {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend grid_faults "$net_name: $message"
  }
}
result [expr {![llength $unconnected] && ![llength $grid_faults]}] supply \
  "[llength $unconnected] supply pins off VDD and VSS[expr {[llength $unconnected] ? " ([join [lrange $unconnected 0 4] {, }])" : ""}][expr {[llength $grid_faults] ? ", [join $grid_faults {; }]" : ""}]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
