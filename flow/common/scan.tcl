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

# Reorder the chains along the clock tree
# Placement order alone puts about two hops in three between flops of
# different clock leaves, where the skew between the leaves, not the flops
# themselves, sets the hold slack of the shift path. After the tree is built,
# each chain keeps its flops, its head and its tail, and takes its flops in
# the order of a walk down the tree: the flops of one leaf net one after
# another, each the nearest to the one before, then the nearest subtree next,
# so that most hops share a leaf and the others mostly a parent.

# Nets that a net reaches through buffers, itself first
# Repair after placement may have put buffers between a flop's QN and the
# next SI.
proc scan_buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" \
          && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# The flop whose SI a net drives, directly or through buffers, or "" at a chain's end
proc scan_next_flop {net} {
  set found {}
  foreach reached [scan_buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" \
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: net [$net getName] drives [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The flops of a chain from the net that drives its first SI
proc scan_chain_flops {head} {
  set flops {}
  set net $head
  set seen [dict create]
  while 1 {
    set flop [scan_next_flop $net]
    if {$flop eq ""} {
      return $flops
    }
    if {[dict exists $seen [$flop getName]]} {
      error "scan: chain from [$head getName] loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: [$flop getName]/QN has no net"
    }
  }
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register sinks and child nets of each clock net below a net
# Children are reached through buffers and inverters (pin A) and clock gates
# (pin CLK). Fills the arrays scan_tree_flops(net) and scan_tree_children(net).
proc scan_tree_build {net} {
  set name [$net getName]
  if {[info exists ::scan_tree_flops($name)]} {
    return
  }
  set ::scan_tree_flops($name) {}
  set ::scan_tree_children($name) {}
  set ::scan_tree_net($name) $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [string match SDFH* $master]} {
      lappend ::scan_tree_flops($name) $inst
    } elseif {($pin eq "A" && [regexp {^(BUF|INV)} $master]) || ($pin eq "CLK" && [string match ICG* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ::scan_tree_children($name) [[$output getNet] getName]
          scan_tree_build [$output getNet]
        }
      }
    }
  }
}

# A chain's flops below a net
proc scan_tree_members {name members} {
  set found {}
  foreach inst $::scan_tree_flops($name) {
    if {[dict exists $members [$inst getName]]} {
      lappend found $inst
    }
  }
  foreach child $::scan_tree_children($name) {
    lappend found {*}[scan_tree_members $child $members]
  }
  return $found
}

# Walk a net's subtree, appending the chain's flops to ::scan_walk_order
proc scan_tree_walk {name members} {
  # The net's own flops, nearest first
  set left {}
  foreach inst $::scan_tree_flops($name) {
    if {[dict exists $members [$inst getName]]} {
      lappend left $inst
    }
  }
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [scan_distance $::scan_walk_at [scan_location [lindex $left $i]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend ::scan_walk_order $inst
    set ::scan_walk_at [scan_location $inst]
    set left [lreplace $left $best $best]
  }
  # Then each child subtree that holds the chain's flops, the nearest first
  set children {}
  foreach child $::scan_tree_children($name) {
    set below [scan_tree_members $child $members]
    if {![llength $below]} {
      continue
    }
    set x 0
    set y 0
    foreach inst $below {
      lassign [scan_location $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    lappend children [list $child [list [expr {$x / [llength $below]}] [expr {$y / [llength $below]}]]]
  }
  while {[llength $children]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $children]} {incr i} {
      set distance [scan_distance $::scan_walk_at [lindex $children $i 1]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set child [lindex $children $best 0]
    set children [lreplace $children $best $best]
    scan_tree_walk $child $members
  }
}

# Figures of a chain order: hops whose flops share a clock net, and the
# Manhattan length from each flop to the next
proc scan_order_figures {order} {
  set shared 0
  set length 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [lindex $order [expr {$i - 1}]]
    set b [lindex $order $i]
    if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
      incr shared
    }
    set length [expr {$length + [scan_distance [scan_location $a] [scan_location $b]]}]
  }
  return [list $shared $length]
}

# Reorder every chain along the tree
# chains: a list of {head_net tail start_location} for each chain, where the
# tail is the ITerm or BTerm that takes the chain's last QN, and keep_last
# a name pattern of flops that must not end a chain.
proc scan_restitch_by_tree {clock_net chains keep_last report} {
  array unset ::scan_tree_flops
  array unset ::scan_tree_children
  array unset ::scan_tree_net
  scan_tree_build $clock_net
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set channel [open $report w]
  set lines {}
  foreach name {flops hops before after length_before length_after removed} {
    set total($name) 0
  }
  set index 0
  foreach chain $chains {
    lassign $chain head tail start
    set flops [scan_chain_flops $head]
    if {![llength $flops]} {
      error "scan: chain $index from [$head getName] has no flops"
    }
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    if {[lsearch -exact [scan_buffered_nets $last_net] [$tail getNet]] < 0} {
      error "scan: the tail of chain $index is not behind the QN net of its last flop"
    }
    set members [dict create]
    foreach inst $flops {
      dict set members [$inst getName] 1
    }
    set ::scan_walk_order {}
    set ::scan_walk_at $start
    scan_tree_walk [$clock_net getName] $members
    set order $::scan_walk_order
    if {[llength $order] != [llength $flops]} {
      error "scan: the clock tree reaches [llength $order] of the [llength $flops] flops of chain $index"
    }
    if {[string match $keep_last [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # Connect the new order: each SI to the net before it, the tail to the
    # last QN, all without buffers; buffers left without loads go
    set net $head
    set left {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend left [[$si getNet] getName]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    lappend left [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
    set block [ord::get_db_block]
    foreach name $left {
      set old [$block findNet $name]
      if {$old ne "NULL" && ![llength [$old getBTerms]] \
          && ![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        scan_remove_unloaded $old
        incr total(removed)
      }
    }

    lassign [scan_order_figures $flops] shared_before length_before
    lassign [scan_order_figures $order] shared_after length_after
    set hops [expr {[llength $order] - 1}]
    set line [format "chain %d: %d flops, hops on one clock net %d before, %d after of %d, flop to flop %.0f um before, %.0f um after" \
      $index [llength $order] $shared_before $shared_after $hops [expr {double($length_before) / $units}] [expr {double($length_after) / $units}]]
    lappend lines $line
    puts $channel $line
    foreach inst $order {
      puts $channel "  [$inst getName]"
    }
    foreach {name value} [list flops [llength $order] hops $hops before $shared_before after $shared_after \
        length_before $length_before length_after $length_after] {
      set total($name) [expr {$total($name) + $value}]
    }
    incr index
  }
  close $channel
  set summary [format "%d chains, %d flops, hops on one clock net %d before and %d after of %d, flop to flop %.0f um before and %.0f um after, %d buffers left without loads removed" \
    [llength $chains] $total(flops) $total(before) $total(after) $total(hops) \
    [expr {double($total(length_before)) / $units}] [expr {double($total(length_after)) / $units}] $total(removed)]
  puts "scan: reordered along the tree: $summary"
  return $summary
}

# The net that drives a chain's first SI, from its input port through buffers
# The head is the last net of the port's buffers, so that they stay.
proc scan_head_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" \
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return $net
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        if {$next ne ""} {
          error "scan: net [$net getName] fans out to more than one buffer before the chain"
        }
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "scan: no scan flop behind net [$net getName]"
    }
    set net $next
  }
  error "scan: no scan flop within 8 buffers of [$net getName]"
}

# Where a chain's head net starts: its driving cell, or else its port's pin
proc scan_net_start {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [scan_location [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "scan: net [$net getName] has no driver and no placed pin"
}

# Head, tail and start of each chain of a level whose chains run from
# scan_in to scan_out ports, through port buffers or not
proc scan_port_chains {inputs outputs} {
  set block [ord::get_db_block]
  set chains {}
  foreach input $inputs output $outputs {
    set port [$block findBTerm $input]
    set head [scan_head_net [$port getNet]]
    set start [scan_net_start $head]
    set tail [$block findBTerm $output]
    foreach iterm [[$tail getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }
    lappend chains [list $head $tail $start]
  }
  return $chains
}
