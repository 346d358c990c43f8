# dsv_top power grid

source flow/common/open.tcl
source flow/common/report.tcl
source flow/dsv_top/setup.tcl
set_thread_count $threads
flow_open floorplan SS

# Connect the supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 and M2 follow the rows, M5 and M6 straps serve the band and the
# channels, M7 straps carry the supply down from the M8 and M9 mesh, and the
# mesh spans the die under the bumps. The M5 pitch of 2.16 um puts a strap
# pair into every SRAM pin-access channel, whose rows are only about 4 um wide
# between the halos.
# M8 is fed through M7 and M6 rather than by stacks from every M5 strap. Such
# stacks put a 1.6 um tall M6 landing every 1.08 um under each M8 strap, which
# took 40% of the M6 tracks, the only horizontal layer over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 3.0
# Lay the M9 straps to the die edge. By default pdngen runs vertical straps half
# a rail width (9 nm) past the core, which is the die here, and it never trims
# the straps of a pin layer back to their last via.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V7 cuts at 78 nm and the V8 cuts at 114 nm, since
# pdngen's default arrays break the deck's via spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tile straps to the mesh
# Each tile's M5 straps are its supply pins, reached by stacks from M8. The
# tile grid takes the core grid's straps off the tiles, so over a tile only
# the stacks and the M8 and M9 mesh stand above M5. M7 straps over the tiles
# would reach the die's edge and run into the pins there.
# Its halo is half of the rows' 1 um keep-out, so that the core straps in the
# channels still reach the first rail beside a tile.
# Each stack holds at most six rows of cuts. A full stack under a 1.6 um M8
# strap leaves M6 and M7 pads 1.54 um tall, which breaks the deck's 640 nm
# maximum width of M6 (M6.W.2), and its 21-row V7 array overhangs the 20-row
# M7 pad (V7.M7.EN.1). Six rows at 78 nm take 0.42 um.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells dsv_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# Join the SRAM rails to the band straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $sram_halo_um $sram_halo_um $sram_halo_um $sram_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stop on any supply shape outside the die
set block [ord::get_db_block]
set die [$block getDieArea]
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  foreach box $boxes {
    incr supply_shapes
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error [format "pdn: %s has a shape outside the die at (%.3f, %.3f; %.3f, %.3f) um" [$net getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
if {$supply_shapes == 0} {
  error "pdn: no supply shapes to check"
}
puts "pdn: $supply_shapes supply shapes, none outside the die"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Lay out the bumps
# Each rail has a bump every 50 um in both directions, and the VSS array is
# offset from the VDD array by half a pitch on both axes. A bump feeds its rail
# along every M9 strap of that rail under its 16 um pad, at four points a strap.
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set bump_pitch 50.0
set pad_size 16.0
set half_pad [expr {$pad_size / 2.0}]
set report [list "design        $design" "stage         pdn"]
set sources {}
foreach {net offset voltage} [list VDD 0.0 [lindex [dict get $kit_corners SS] 0] VSS [expr {$bump_pitch / 2.0}] 0.0] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set pads {}
  set points {}
  set first_x [expr {fmod($die_width / 2.0 + $offset, $bump_pitch)}]
  set first_y [expr {fmod($die_height / 2.0 + $offset, $bump_pitch)}]
  for {set x $first_x} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    if {$x < $half_pad} {
      continue
    }
    for {set y $first_y} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y < $half_pad} {
        continue
      }
      lappend pads [format "%.3f,%.3f,%.1f,%.2f" $x $y $pad_size $voltage]
      foreach strap $straps {
        if {abs($strap - $x) > $half_pad} {
          continue
        }
        foreach step {-6.0 -2.0 2.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  set channel [open $build_dir/bumps_$net.csv w]
  puts $channel [join $pads \n]
  close $channel
  lappend sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  lappend report [format "%-13s %d bumps, %d feed points on %d M9 straps" $net [llength $pads] [llength $points] [llength $straps]]
}

# Write the feed points for sign-off
set channel [open $build_dir/bumps.toml w]
puts $channel "# dsv_top bump feed points, written by flow/dsv_top/pdn.tcl\n\n\[power\]"
puts $channel [join $sources \n]
close $channel

# Report and write the grid
lappend report [format "wall time     %.0f s" [flow_elapsed]]
write_report $build_dir/pdn.rpt [join $report \n]
flow_write pdn
