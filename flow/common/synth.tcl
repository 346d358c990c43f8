# Synthesis in Yosys

yosys -import
package require json
set start [clock milliseconds]

set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level/setup.tcl
file mkdir $build_dir

# Read the sources that the design file names
set design_file designs/$level.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_file $::env(DESIGN_JSON)
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
puts "synth: $top from $design_file"

# Read the kit and the macros as black boxes
set libraries [kit_liberty SS]
foreach library $libraries {
  read_liberty -lib $library
}
set macro_libraries {}
if {[info exists macro_liberty] && [dict exists $macro_liberty SS]} {
  set macro_libraries [dict get $macro_liberty SS]
}
foreach library $macro_libraries {
  read_liberty -lib $library
}

# Elaborate the RTL
set slang_args [list --top $top --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach dir [dict get $design inc] {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flops word by word, where the level asks for it
# The generic passes widen the write ports of an array written row by row in
# one loop, so that u_rasterizer.prepared_row_dose, 24 rows of 11 bits, came
# out as three words of 88 bits, and its flop [1][0] held row 8, bit 0. The
# flops then lose the RTL's names, which the comparison with the RTL pairs
# by. Without widening, each flop keeps its row and bit.
if {[info exists synth_word_registers] && $synth_word_registers} {
  yosys proc
  if {$synth_flat} {
    flatten
  }
  opt_expr
  opt_clean
  memory -nowiden
}

# Run the generic passes
if {$synth_flat} {
  synth -top $top -flatten -noabc
} else {
  synth -top $top -noabc
}
opt_clean -purge

# Name each flop after the register bit that it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first flavor
set dont_use_args {}
foreach pattern $kit_synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [kit_flop_liberty SS] {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $kit_buffer"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map {D} -B 0.9;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf $kit_buffer A Y
check -assert -mapped

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v

# Drop parameters from the instances of hardened blocks
# read_slang records the block's own parameters on each instance, and neither
# OpenROAD nor sign-off accepts a parameter on a hardened block.
if {[llength $synth_blackboxes] > 0} {
  set channel [open $build_dir/synth.v]
  set netlist [read $channel]
  close $channel
  foreach module $synth_blackboxes {
    set dropped [regsub -all "(\\m$module) #\\(\[^;\]*?\\)\\s+(\\\\)" $netlist {\1 \2} netlist]
    puts "synth: dropped the parameters of $dropped instances of $module"
  }
  set channel [open $build_dir/synth.v w]
  puts -nonewline $channel $netlist
  close $channel
}

# Count cells, area and flavors
set stat_args $liberty_args
foreach library $macro_libraries {
  lappend stat_args -liberty $library
}
tee -q -o $build_dir/synth_stat.txt stat {*}$stat_args
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_*] 0]
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set gates [lindex [tee -q -s result.string select -count t:ICG*] 0]
set area 0.0
set channel [open $build_dir/synth_stat.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {Chip area for (?:top )?module.*:\s+([0-9.]+)} $line -> value]} {
    set area $value
  }
}
close $channel
set share [expr {100.0 * $slvt / $cells}]
set channel [open $build_dir/synth.rpt w]
puts $channel "design        $top"
puts $channel "corner        SS [dict get $kit_corners SS]"
puts $channel "clock target  $clock_period_ps ps"
puts $channel "cells         $cells"
puts $channel "flops         $flops"
puts $channel "clock gates   $gates"
puts $channel [format "area          %.1f um2" $area]
puts $channel [format "SLVT cells    %d (%.1f%%)" $slvt $share]
puts $channel [format "wall time     %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $channel
puts [exec cat $build_dir/synth.rpt]
