# dsv_top clock tree

source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl
source flow/dsv_top/setup.tcl
set_thread_count $threads

# Clock buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree
# The tiles' views are written without a driving cell on their clock, and
# their hold margin of 15 ps covers flat timing inside them. The top keeps
# 10 ps of hold for its own paths and the paths into the tiles.
set setup_margin_ps 10
set hold_margin_ps 10

# Open the placed top at SS and FF
flow_open place {SS FF}
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own and balances them
# against the tiles' insertion delay, which clocks the SRAMs well before the
# registers that they talk to. They are hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "clock: [$inst getName]/clk is not on the clock net"
    }
    $pin disconnect
    lappend sram_pins $pin
  }
}
if {[llength $sram_pins] != 6} {
  error "clock: found [llength $sram_pins] SRAM clock pins, expected 6"
}

# Build the tree
# Each tile's clock pin is a sink whose insertion delay comes from the tile's
# Liberty (min and max clock tree path), so the tiles' registers are balanced
# against the band's.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
set tree_time [flow_elapsed]

# Find the leaf nets of the register tree
# A leaf net is one that the tree drives and that reaches a register's clock pin.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list $net {*}[pin_location $driver]]
  }
}
if {![llength $leaves]} {
  error "clock: the tree has no leaf net"
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, first a twin of
# the nearest leaf driver on that driver's input net, so that the wire to
# the pin runs behind a buffer as the leaves' own wires do.
set hung {}
foreach pin $sram_pins {
  lassign [pin_location $pin] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best leaf_net distance
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]
  set name "sram_clock_[llength $hung]"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [list $pin $buffer $x $y]
}

# Clock each SRAM at the registers' mean
# Hung so, the SRAMs came 20 to 45 ps after the registers' mean at SS
# (the buffer drives the SRAM's 25 fF clock pin from a leaf net's slow
# edge), which costs the SRAMs' read paths and the write paths' hold. The
# SRAMs also launch into and capture from each other: the halo's
# read-modify-write crosses the band between the two sets. So each buffer's
# input moves to the tree net, of any level and within sram_reach_um of the
# nearest, whose arrival plus the buffer's own delay (SRAM pin less buffer
# input, as last measured) comes nearest the mean. The buffer's delay
# follows the edge of its input net, so a round can overshoot: after three
# moves each buffer goes back to the net on which its SRAM was measured
# nearest the mean. Measured on wires estimated from placement.
proc arrival_ss {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "clock: no timing pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk ss]} {
    error "clock: no clock arrival at SS on $pin_name"
  }
  return [sta::time_sta_ui [dict get $times clk ss]]
}
set sram_reach_um 40
set ::clock_tree_built 1
set hang_rounds {}
set hang_best {}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name register_pins register_means
  if {![dict exists $register_means ss]} {
    error "clock: no register clock arrival at SS"
  }
  set register_mean [sta::time_sta_ui [dict get $register_means ss]]
  # Tree nets driven by a buffer, with their arrival and pin places
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock_* [$net getName]]} {
      continue
    }
    set driver ""
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![string match sram_clock_* [[$iterm getInst] getName]]} {
        lappend places [pin_location $iterm]
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend places [pin_location $driver]
    set arrival [arrival_ss "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend tree_nets [list $net $arrival $places]
  }
  set lines {}
  foreach entry $hung {
    lassign $entry pin buffer x y
    set sram_name "[[$pin getInst] getName]/clk"
    set buffer_name [$buffer getName]
    set at_sram [arrival_ss $sram_name]
    set at_input [arrival_ss $buffer_name/A]
    set own [expr {$at_sram - $at_input}]
    set old [[$buffer findITerm A] getNet]
    lappend lines [format "  round %d %-44s %.1f ps (mean %.1f), %s on %s" \
      $round $sram_name $at_sram $register_mean $buffer_name [$old getName]]
    set offset [expr {abs($at_sram - $register_mean)}]
    if {![dict exists $hang_best $buffer_name] || $offset < [lindex [dict get $hang_best $buffer_name] 1]} {
      dict set hang_best $buffer_name [list $old $offset]
    }
    if {$round == 4} {
      continue
    }
    set candidates {}
    set nearest ""
    foreach tree_net $tree_nets {
      lassign $tree_net net arrival places
      set distance ""
      foreach place $places {
        lassign $place px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      lappend candidates [list $net $arrival $distance]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set reach [expr {$nearest + $sram_reach_um * [$block getDbUnitsPerMicron]}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {$distance > $reach} {
        continue
      }
      set offset [expr {abs($arrival + $own - $register_mean)}]
      if {$best eq "" || $offset < [lindex $best 1]} {
        set best [list $net $offset]
      }
    }
    set chosen [lindex $best 0]
    if {$chosen ne $old} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $chosen
    }
  }
  lappend hang_rounds {*}$lines
}
foreach entry $hung {
  lassign $entry pin buffer
  set chosen [lindex [dict get $hang_best [$buffer getName]] 0]
  if {$chosen ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
  }
}
set hung [lmap entry $hung {
  lassign $entry pin buffer
  format "  %-48s %s from %s" "[[$pin getInst] getName]/clk" [$buffer getName] [[[$buffer findITerm A] getNet] getName]
}]
set hung [concat $hung [list "SRAM clock arrival at SS by round, buffer's input net"] $hang_rounds]
puts "clock: SRAM clock pins\n[join $hung \n]"
# The changed netlist's wires, estimated again before the clock nets are repaired
estimate_parasitics -placement
repair_clock_nets
connect_supplies

# Legalize the tree buffers
detailed_placement

# Reorder the scan chains along the tree
# Each chain runs from its scan_in port to the lockup latch at its tile, and
# a reset synchronizer's first stage stays off a chain's end, as at placement.
set chains {}
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
  set head [scan_head_net [[$block findBTerm [lindex $scan_inputs $chain]] getNet]]
  set latch [$block findInst scan_lockup_$chain]
  if {$latch eq "NULL"} {
    error "clock: no lockup latch scan_lockup_$chain"
  }
  lappend chains [list $head [$latch findITerm D] [scan_net_start $head]]
}
set scan_order [scan_restitch_by_tree [[$block findBTerm clk] getNet] $chains {*reset_sync*stage1*} \
  $build_dir/scan_chains_tree.txt]

# Keep the tree before repair for the scan hold report
flow_write cts

# Read the SDC again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Report the clock at the tiles and the SRAMs against the registers' mean
# The tile's arrival plus its own insertion delay (min and max clock tree
# path in its Liberty) is when its registers are clocked.
proc macro_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
      error "clock: no clock arrival at [get_full_name $pin]"
    }
    set fields {}
    dict for {corner time} [dict get $times clk] {
      lappend fields [format "%s %.1f ps (mean %.1f)" [string toupper $corner] \
        [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]]
    }
    lappend lines [format "  %-44s %s" [get_full_name $pin] [join $fields ", "]]
  }
  return [join [lsort $lines] \n]
}
set arrivals [macro_arrivals]
set before [format_slack {ss} {ss ff}]
puts "clock: macro clock pins\n$arrivals"
puts "clock: before repair\n$before"

# Repair setup at SS and hold at SS and FF
repair_timing -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
set repair_time [flow_elapsed]

# Legalize the repair buffers
connect_supplies
detailed_placement
# No optimize_mirroring: in the installed OpenROAD its choice between two
# equal flips falls differently from run to run (release build record)
check_placement

# Report timing and the tree at both corners
estimate_parasitics -placement
set counts [count_cells]
write_report $build_dir/clock.rpt [join [list \
  "design        $design" \
  "stage         clock" \
  "corners       SS [dict get $kit_corners SS] (setup, hold), FF [dict get $kit_corners FF] (hold), wire parasitics estimated from placement" \
  [format_cells $counts] \
  "scan order    $scan_order" \
  "SRAM clock pins on the register tree" \
  {*}$hung \
  "macro clock pins before repair, registers' mean in brackets" \
  $arrivals \
  "before repair" \
  $before \
  "after repair, margins $setup_margin_ps ps setup and $hold_margin_ps ps hold" \
  [format_slack {ss} {ss ff}] \
  [format_clock clk] \
  [format_setup 10] \
  [format "clock tree    %.0f s" $tree_time] \
  [format "repair        %.0f s" [expr {$repair_time - $tree_time}]] \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
report_cts -out_file $build_dir/cts.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/clock_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build_dir/clock_paths.rpt
flow_write clock
