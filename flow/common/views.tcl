# Abstract and timing model of a block, one corner a session
# With several corners loaded, every model gets the slow corner's clock-to-output.

set level $::env(LEVEL)
set corner $::env(CORNER)
set stage $::env(STAGE)
source flow/$level/setup.tcl
source flow/common/open.tcl
source flow/common/report.tcl
set name [string tolower $corner]
set views_dir $build_dir/views
file mkdir $views_dir

# Read the database and the SDC without its driving cells
# A database from before the tree keeps the clock ideal.
set ::timing_model 1
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
flow_open $stage $corner
estimate_parasitics -placement

# Write the timing model
write_timing_model -library_name ${design}_$name -cell_name $design $views_dir/${design}_$name.lib
puts "views: wrote $views_dir/${design}_$name.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
}

# Note what the views rest on
if {$::clock_tree_built} {
  set note "clock propagated, wire parasitics from placement"
} else {
  set note "estimates from placement: ideal clock, wire parasitics from placement"
}
write_report $views_dir/${design}_$name.rpt [join [list \
  "design        $design" \
  "corner        $corner [dict get $kit_corners $corner]" \
  "source        $build_dir/$stage.odb" \
  "basis         $note" \
  [format "wall time     %.0f s" [flow_elapsed]]] \n]
