# Abstract and timing model of a block, one corner a session
# With several corners loaded, every model gets the slow corner's clock-to-output.

set level $::env(LEVEL)
source flow/$level/setup.tcl

# Take the corner and stage after the level's settings, whose loops may reuse the names
set corner $::env(CORNER)
set stage $::env(STAGE)
source flow/common/open.tcl
source flow/common/report.tcl
# The top's hold stage puts RVT cells in
if {$stage eq "hold"} {
  source flow/common/kit_rvt.tcl
  kit_add_rvt
}
set name [string tolower $corner]
set views_dir $build_dir/views
file mkdir $views_dir

# Read the database and the SDC without its driving cells
# A database from before the tree keeps the clock ideal.
set ::timing_model 1
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
flow_open $stage $corner

# Take wire parasitics from extraction once routed, else from placement
if {$stage in {final eco vt fix hold}} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views_dir/${design}_$name.spef
  read_spef $views_dir/${design}_$name.spef
  puts "views: wrote $views_dir/${design}_$name.spef"
  set note "clock propagated, parasitics extracted from the routed wires"
} elseif {$::clock_tree_built} {
  estimate_parasitics -placement
  set note "clock propagated, wire parasitics from placement"
} else {
  estimate_parasitics -placement
  set note "estimates from placement: ideal clock, wire parasitics from placement"
}

# Write the timing model
write_timing_model -library_name ${design}_$name -cell_name $design $views_dir/${design}_$name.lib

# Give the model's inputs the kit's slew limit
# write_timing_model gives no pin a max_transition, so a top would neither
# repair nor check the slew at the block's inputs, where the kit's cells
# inside take their library's default limit.
set file [kit_flop_liberty $corner]
set channel [open $file r]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || \
    ![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
  error "views: no default_max_transition in ps in $file"
}
set channel [open $views_dir/${design}_$name.lib r]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "views: $views_dir/${design}_$name.lib is not in ps"
}
set count [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $limit;" text]
if {$count == 0} {
  error "views: no input pin in $views_dir/${design}_$name.lib"
}
set channel [open $views_dir/${design}_$name.lib w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $views_dir/${design}_$name.lib, $count inputs limited to $limit ps"
set lines [list \
  "design        $design" \
  "corner        $corner [dict get $kit_corners $corner]" \
  "source        $build_dir/$stage.odb" \
  "basis         $note" \
  [format "setup WNS     %.1f ps, inputs without a driving cell" [sta::worst_slack -max]] \
  [format "hold WNS      %.1f ps, inputs without a driving cell" [sta::worst_slack -min]] \
  "input slew    $count input pins and buses limited to $limit ps, the kit's default_max_transition"]

# Write the abstract, netlist and constraints once, with the slow corner
# The constraints are read again with their driving cells for the hand-off SDC.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
  if {$stage in {final eco vt fix hold}} {
    write_verilog $views_dir/$design.v
    puts "views: wrote $views_dir/$design.v"
    set ::timing_model 0
    read_sdc $sdc_file
    write_sdc -no_timestamp $views_dir/$design.sdc
    puts "views: wrote $views_dir/$design.sdc"
  }
}

# Note what the views rest on
lappend lines [format "wall time     %.0f s" [flow_elapsed]]
write_report $views_dir/${design}_$name.rpt [join $lines \n]
