# Where a level's cells come from, on its final database
# Sorts the placed cells (taps, fill, decaps and macros left out, as in
# cell_report.tcl) by the names that the flow's steps give them, and counts
# the hold buffers whose chain ends only on scan inputs (SI). It judges
# nothing: it stops with an error on a database it cannot read.

set paths {}
if {[info exists ::env(CELL_DATABASES)]} {
  set paths $::env(CELL_DATABASES)
}
if {![llength $paths]} {
  error "cell_growth: no database given in CELL_DATABASES"
}

# Name prefixes by the step that adds them
set kinds {
  hold      {^hold}
  tree      {^(clkbuf|clkload|sram_clock)}
  repair    {^(place|wire|rebuffer|split|load_slew|max_cap|max_length|slew_fix)}
  ports     {^(input|output)}
  lockups   {^scan_lockup}
}

proc kind_of {name} {
  foreach {kind pattern} $::kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return synthesized
}

# Follow a chain of hold buffers from its first one and give its length and
# the pins that it ends on
proc chain_of {inst} {
  set length 1
  while 1 {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "cell_growth: hold buffer [$inst getName] has no driven net"
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 1 && [kind_of [[[lindex $sinks 0] getInst] getName]] eq "hold"} {
      set inst [[lindex $sinks 0] getInst]
      incr length
      continue
    }
    set pins {}
    foreach iterm $sinks {
      lappend pins [[$iterm getMTerm] getName]
    }
    return [list $length $pins]
  }
}

set levels [dict create]
foreach path $paths {
  if {![file isfile $path]} {
    error "cell_growth: missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create synthesized 0 lockups 0 hold 0 tree 0 repair 0 ports 0]
  set heads {}
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set master_name [$master getName]
    if {$type eq "BLOCK"} {
      dict incr blocks $master_name
    }
    if {$type eq "BLOCK" || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type] \
        || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set name [$inst getName]
    set kind [kind_of $name]
    dict incr counts $kind
    if {$kind ne "hold"} {
      continue
    }
    # A chain's first buffer is driven by something other than a hold buffer
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "cell_growth: hold buffer $name has no input net"
    }
    set head 1
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [kind_of [[$iterm getInst] getName]] eq "hold"} {
        set head 0
      }
    }
    if {$head} {
      lappend heads $inst
    }
  }
  set scan_buffers 0
  set scan_chains 0
  set lengths [dict create]
  foreach inst $heads {
    lassign [chain_of $inst] length pins
    dict incr lengths $length
    if {[llength $pins] && [llength [lsearch -all -not -exact $pins SI]] == 0} {
      incr scan_chains
      incr scan_buffers $length
    }
  }
  set total 0
  dict for {kind count} $counts {
    incr total $count
  }
  puts "cell_growth: [$block getName] ($path), $total cells"
  dict for {kind count} $counts {
    puts [format "  %-12s %7d" $kind $count]
  }
  puts [format "  hold buffers on scan inputs alone: %d in %d chains" $scan_buffers $scan_chains]
  set text {}
  foreach length [lsort -integer [dict keys $lengths]] {
    lappend text "$length: [dict get $lengths $length]"
  }
  puts "  hold chains by length: [join $text {, }]"
  dict set levels [$block getName] [list $total $scan_buffers $blocks]
  odb::dbDatabase_destroy $db
}

# Whole design: the top's own cells and those of each hardened block it places
foreach {name figures} $levels {
  lassign $figures total scan_buffers blocks
  set parts {}
  dict for {master count} $blocks {
    if {![dict exists $levels $master]} {
      continue
    }
    lassign [dict get $levels $master] block_total block_scan
    incr total [expr {$count * $block_total}]
    incr scan_buffers [expr {$count * $block_scan}]
    lappend parts "$count x $master"
  }
  if {[llength $parts]} {
    puts "cell_growth: whole design ($name with [join $parts {, }]), $total cells, $scan_buffers hold buffers on scan inputs alone"
  }
}
