# Scan insertion by odb

# Return the port's net, made if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Swap each DFFHQN flop for the SDFH of the same drive and flavor
# swapMaster refuses masters with other pins, so each flop is made again
# under its own name, with D, CLK and QN on their nets and SE on the enable.
proc scan_swap_flops {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFH$drive$suffix]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: swapped $count flops for SDFH"
  return $count
}

# List the scan flops
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Order flops in column strips, down one strip and up the next
# An even number of strips brings the chain back to the edge it started from.
proc scan_order {flops strips} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $placed $first $last]
    if {$strip % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# Stitch the placed scan flops into balanced chains, one for each input and output port
# Flops are split west to east into equal groups, one chain each. SDFH has
# only QN, so every stage inverts what it passes on.
proc scan_stitch {inputs outputs strips report} {
  set block [ord::get_db_block]
  set chains [llength $inputs]
  set flops [lsort -integer -index 1 [lmap inst [scan_flops] {list $inst {*}[$inst getLocation]}]]
  set count [llength $flops]
  set channel [open $report w]
  set summary {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap member [lrange $flops $first $last] {lindex $member 0}]
    set order [scan_order $members $strips]

    # Chain the flops from the input port
    set net [scan_port_net [lindex $inputs $chain]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Move the output port off its tie onto the last flop
    set name [lindex $outputs $chain]
    set port [$block findBTerm $name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
      scan_remove_unloaded $old
    }

    set length [llength $order]
    set parity [expr {$length % 2 ? "inverted" : "not inverted"}]
    puts "scan: chain $chain from [lindex $inputs $chain] to $name, $length flops, $parity"
    puts $channel "chain $chain [lindex $inputs $chain] $name $length $parity"
    lappend summary "[lindex $inputs $chain] to $name, $length flops, $parity"
    foreach inst $order {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
  return $summary
}

# Remove what drove a net that has lost its loads, back through buffers to the tie
# Synthesis drives a tied output through a buffer, so the tie alone is not enough.
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    if {![string match {TIE*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_unloaded $input
  }
}
