# Pin placement by query

# Return the ports that match a pattern, bus bits in index order
proc pins_matching {pattern} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [regsub {\[[0-9]+\]$} $name ""]] || [string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $name $index]
    }
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Return the x ranges that supply wires take on a layer
proc pins_supply_ranges {layer_name} {
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend ranges [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $ranges
}

# Place groups of ports along the north edge in the given order
# Each group is a list of patterns. Pins alternate between the layers, sit on
# their layer's tracks, keep clear of supply straps, and a free slot separates
# two groups.
proc pins_place_north {groups layers margin_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Collect the ports in order
  set ordered {}
  set placed {}
  foreach group $groups {
    if {[llength $ordered]} {
      lappend ordered ""
    }
    foreach pattern $group {
      foreach name [pins_matching $pattern] {
        if {$name ni $placed} {
          lappend ordered $name
          lappend placed $name
        }
      }
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed} {
      error "pins: [$port getName] is in no pin group"
    }
  }

  # Gather each layer's free tracks
  set free {}
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set ranges [pins_supply_ranges $layer_name]
    set width [[$tech findLayer $layer_name] getWidth]
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set tracks {}
    foreach x [$grid getGridX] {
      set clear 1
      foreach range $ranges {
        if {$x + $width / 2 + $spacing > [lindex $range 0] && $x - $width / 2 - $spacing < [lindex $range 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend tracks $x
      }
    }
    dict set free $layer_name $tracks
  }

  # Spread the slots over the edge and snap each pin to a free track
  set low [expr {[$die xMin] + round($margin_um * $dbu)}]
  set high [expr {[$die xMax] - round($margin_um * $dbu)}]
  set slots [llength $ordered]
  set step [expr {double($high - $low) / ($slots - 1)}]
  set pin 0
  set last -1
  for {set slot 0} {$slot < $slots} {incr slot} {
    set name [lindex $ordered $slot]
    if {$name eq ""} {
      continue
    }
    set layer_name [lindex $layers [expr {$pin % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set want [expr {$low + $slot * $step}]
    set best ""
    foreach x [dict get $free $layer_name] {
      if {$x <= $last} {
        continue
      }
      if {$best eq "" || abs($x - $want) < abs($best - $want)} {
        set best $x
      } elseif {$x > $want} {
        break
      }
    }
    if {$best eq ""} {
      error "pins: no free track for $name on $layer_name"
    }
    set last $best
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    set length [expr {round($length * 1000 / 4) * 4 / 1000.0}]
    set top [expr {double([$die yMax]) / $dbu - $length / 2}]
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {double($best) / $dbu}] $top] \
      -pin_size [list $width $length] -force_to_die_boundary
    incr pin
  }
  puts "pins: placed $pin pins on the north edge"
}
