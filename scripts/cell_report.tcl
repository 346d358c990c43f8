# Cell report

set slvt_limit 0.32
set thresholds {L SL R}

# Take estimates as met within 15% either way
set estimate_band 0.15
set estimates {dsv_tile 27000 dsv_top 42000}
set whole_estimate 234000
set planned_tiles 8

# Name the counts after the databases' stage
set stage ""
if {[info exists ::env(CELL_STAGE)]} {
  set stage $::env(CELL_STAGE)
}
if {$stage ni {placed final}} {
  puts "FAIL cell_report: CELL_STAGE must be placed or final, not \"$stage\""
  exit 1
}

set failed 0
set misses 0
proc result {verdict name detail} {
  global failed misses
  if {$verdict eq "FAIL"} {
    incr failed
  } elseif {$verdict eq "MISS"} {
    incr misses
  }
  puts "$verdict $name: $detail"
}

proc percent {part whole} {
  if {$whole == 0} {
    return "n/a"
  }
  return [format "%.1f%%" [expr {100.0 * $part / $whole}]]
}

# Compare a count with its estimate
proc compare_estimate {name count estimate} {
  global estimate_band stage
  set low [expr {round($estimate * (1 - $estimate_band))}]
  set high [expr {round($estimate * (1 + $estimate_band))}]
  set detail [format "%d %s cells, plan about %d (%d to %d), %+.1f%%" \
    $count $stage $estimate $low $high [expr {100.0 * ($count - $estimate) / $estimate}]]
  result [expr {$count >= $low && $count <= $high ? "PASS" : "MISS"}] $name $detail
}

# Read the list of databases
set paths {}
if {[info exists ::env(CELL_DATABASES)]} {
  set paths $::env(CELL_DATABASES)
}
if {![llength $paths]} {
  result FAIL inputs "no database given in CELL_DATABASES"
}

# Count placed cells by threshold voltage in each database
# Taps, fill and decaps are left out, and so are macros, which are counted at their own level.
set levels {}
foreach path $paths {
  puts "cell_report: reading $path"
  if {![file isfile $path]} {
    result FAIL inputs "missing database $path"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    result FAIL inputs "cannot read $path: $message"
    continue
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result FAIL inputs "$path holds no design"
    continue
  }
  set block [$chip getBlock]
  set level [$block getName]
  if {[dict exists $levels $level]} {
    result FAIL inputs "two databases of $level"
    continue
  }
  set counts [dict create L 0 SL 0 R 0 other 0 unplaced 0 tiles 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      if {$name eq "dsv_tile"} {
        dict incr counts tiles
      }
      continue
    }
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![$inst isPlaced]} {
      dict incr counts unplaced
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> threshold]} {
      dict incr counts $threshold
    } else {
      dict incr counts other
    }
  }
  dict set counts total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R] + [dict get $counts other]}]
  dict set levels $level $counts
  odb::dbDatabase_destroy $db
}

# Print the counts
puts [format "%-10s %8s %8s %8s %8s %8s %8s" level L SL R other total SLVT]
dict for {level counts} $levels {
  puts [format "%-10s %8d %8d %8d %8d %8d %8s" $level [dict get $counts L] [dict get $counts SL] \
    [dict get $counts R] [dict get $counts other] [dict get $counts total] \
    [percent [dict get $counts SL] [dict get $counts total]]]
  if {[dict get $counts unplaced]} {
    puts "cell_report: $level has [dict get $counts unplaced] unplaced cells, not counted"
  }
}

# Check the SLVT share at each level
dict for {level counts} $levels {
  set total [dict get $counts total]
  set slvt [dict get $counts SL]
  set detail "[percent $slvt $total] of $total cells, limit [percent $slvt_limit 1]"
  result [expr {$total > 0 && $slvt <= $slvt_limit * $total ? "PASS" : "FAIL"}] "slvt $level" $detail
}

# Compare each level with the plan's estimate
dict for {level counts} $levels {
  if {[dict exists $estimates $level]} {
    compare_estimate "cells $level" [dict get $counts total] [dict get $estimates $level]
  }
}

# Add up the whole design as the top's own cells and its tile copies
if {[dict exists $levels dsv_tile] && [dict exists $levels dsv_top]} {
  set tile [dict get $levels dsv_tile]
  set top [dict get $levels dsv_top]
  set copies [dict get $top tiles]
  if {$copies != $planned_tiles} {
    result FAIL tiles "the top holds $copies tiles, the plan $planned_tiles"
  }
  set whole [expr {[dict get $top total] + $copies * [dict get $tile total]}]
  set whole_slvt [expr {[dict get $top SL] + $copies * [dict get $tile SL]}]
  puts "cell_report: whole design [dict get $top total] + $copies x [dict get $tile total] = $whole $stage cells, SLVT [percent $whole_slvt $whole]"
  compare_estimate "cells whole design" $whole $whole_estimate
} else {
  result MISS "cells whole design" "not measured, it needs the dsv_tile and dsv_top databases"
}

# Give the verdict
if {$failed} {
  puts "FAIL cell_report: $failed failed, $misses missed"
  exit 1
}
puts "PASS cell_report: SLVT within [percent $slvt_limit 1] at every level, $misses missed"
