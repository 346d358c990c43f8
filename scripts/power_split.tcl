# Power at the workload by kind of cell, from a sign-off run's instance table
# POWER_LEVELS holds pairs of a final database and the instance table that
# sign-off's power check wrote for it (power/instances.tsv: instance, cell,
# internal, switching, leakage and total power in W). Each instance is put in
# one kind: the clock tree (the tree's buffers and the clock gates),
# registers, hold buffers on scan inputs alone (a chain of hold buffers that
# ends only on SI pins, as in cell_growth.tcl), other hold buffers, macros
# (the tiles and SRAMs at the top), cells without power (taps, fill, decaps)
# and the remaining logic. Leakage is summed apart as well. It judges
# nothing, and stops with an error on a missing file, a line that it cannot
# parse or an instance of the table that the database does not hold.

if {![info exists ::env(POWER_LEVELS)] || [llength $::env(POWER_LEVELS)] % 2 || ![llength $::env(POWER_LEVELS)]} {
  error "power_split: POWER_LEVELS must hold pairs of database and instance table"
}

proc hold_chain_end {inst} {
  while 1 {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "power_split: hold buffer [$inst getName] drives no net"
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] == 1 && [string match hold* [[[lindex $sinks 0] getInst] getName]]} {
      set inst [[lindex $sinks 0] getInst]
      continue
    }
    return [lmap iterm $sinks {[$iterm getMTerm] getName}]
  }
}

foreach {path table} $::env(POWER_LEVELS) {
  foreach file [list $path $table] {
    if {![file isfile $file]} {
      error "power_split: missing file $file"
    }
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  # Kind of every instance
  set kind [dict create]
  set hold_heads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      set k macros
    } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type] \
        || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      set k physical
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock)} $name] || [string match ICG* $master_name]} {
      set k clock_tree
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
      set k registers
    } elseif {[string match hold* $name]} {
      set k hold_other
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        lappend hold_heads $inst
      }
    } else {
      set k logic
    }
    dict set kind [string map {\\ {}} $name] $k
  }
  # Whole chains of hold buffers that end on scan inputs alone
  foreach head $hold_heads {
    set pins [hold_chain_end $head]
    if {![llength $pins] || [llength [lsearch -all -not -exact $pins SI]]} {
      continue
    }
    set inst $head
    while 1 {
      dict set kind [string map {\\ {}} [$inst getName]] hold_scan
      set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set next [[lindex $sinks 0] getInst]
      if {[llength $sinks] != 1 || ![string match hold* [$next getName]]} {
        break
      }
      set inst $next
    }
  }

  # Sum the table by kind
  set kinds {clock_tree registers logic hold_scan hold_other macros physical}
  foreach k $kinds {
    dict set power $k 0.0
    dict set cells $k 0
  }
  set leakage 0.0
  set total 0.0
  set channel [open $table]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power_split: unexpected header in $table: $header"
  }
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "power_split: cannot parse line of $table: $line"
    }
    lassign $fields name cell internal switching leak sum
    foreach value [list $internal $switching $leak $sum] {
      if {![string is double -strict $value]} {
        error "power_split: cannot parse line of $table: $line"
      }
    }
    if {![dict exists $kind $name]} {
      error "power_split: $name of $table is not in $path"
    }
    set k [dict get $kind $name]
    dict set power $k [expr {[dict get $power $k] + $sum}]
    dict incr cells $k
    set leakage [expr {$leakage + $leak}]
    set total [expr {$total + $sum}]
    incr rows
  }
  close $channel
  if {$rows != [dict size $kind]} {
    error "power_split: $table has $rows instances, $path has [dict size $kind]"
  }
  puts [format "power_split: %s (%s), %.3f mW over %d instances" [$block getName] $path [expr {$total * 1e3}] $rows]
  foreach k $kinds {
    puts [format "  %-12s %8.3f mW %7d cells" $k [expr {[dict get $power $k] * 1e3}] [dict get $cells $k]]
  }
  puts [format "  %-12s %8.3f mW (in the kinds above)" leakage [expr {$leakage * 1e3}]]
  odb::dbDatabase_destroy $db
}
