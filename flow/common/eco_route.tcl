# Detailed route after an ECO

# Nets whose stored route is cut on one of their own pins at a gcell line
# The router stores a wire cut at each worker's edge with a truncated end.
# Read back, such an end on a pin counts as a pin connection in the worker
# whose edge lies there, and where that worker holds none of the pin's access
# points the route stops with DRT-1231. The wires of these nets come off, so
# that they are routed again like the changed nets.
proc split_pin_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y {}
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }

    # Collect the truncated ends on gcell lines
    $decoder begin [$net getWire]
    set layer ""
    set cuts {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend cuts [list $layer $x $y]
        }
      }
    }
    if {![llength $cuts]} {
      continue
    }

    # Look for one on a pin of the net
    set shapes {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach geometry [$iterm getGeometries] {
        lappend shapes [list $name {*}$geometry]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list "PIN/[$bterm getName]" [$box getTechLayer] $box]
        }
      }
    }
    set hit ""
    foreach shape $shapes {
      lassign $shape name shape_layer rect
      foreach cut $cuts {
        lassign $cut cut_layer x y
        if {$cut_layer eq $shape_layer && $x >= [$rect xMin] && $x <= [$rect xMax] \
          && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          set hit "$name at ($x, $y) on [$cut_layer getName]"
          break
        }
      }
      if {$hit ne ""} {
        break
      }
    }
    if {$hit ne ""} {
      dict set found [$net getName] $hit
    }
  }
  return $found
}

# Count the violations in the router's report
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
