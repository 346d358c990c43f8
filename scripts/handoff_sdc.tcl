# Hand-off SDC of one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set build $::env(HANDOFF_BUILD)
set database $::env(HANDOFF_DATABASE)
set out_file $::env(HANDOFF_SDC)
source flow/$level/setup.tcl
source flow/common/open.tcl
source flow/common/kit_rvt.tcl
set corners {SS TT FF}
set views_dir $build/$level/views

proc say {text} {
  puts "handoff_sdc: $::level $::mode: $text"
  flush stdout
}

# Take the tile views from the chosen build folder
# The top's setup names them under build/, which the build folder replaces.
foreach variable {macro_lefs macro_liberty} {
  if {[info exists $variable]} {
    set $variable [regsub -all {(^|\s)build/} [set $variable] "\\1$build/"]
  }
}
if {$level eq "dsv_top"} {
  foreach corner $corners {
    if {![dict exists $macro_liberty $corner] || ![llength [lsearch -all -glob [dict get $macro_liberty $corner] */dsv_tile_*.lib]]} {
      error "handoff_sdc: no tile Liberty for $corner in macro_liberty"
    }
  }
}

# Read every corner, with RVT for the top's hold stage
if {$level eq "dsv_top"} {
  kit_add_rvt
}
flow_read_liberty $corners
read_db $database
say "read $database"

# Read the extracted parasitics before the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds on the extracted tree, as sign-off does.
foreach corner $corners {
  set name [string tolower $corner]
  read_spef -corner $name $views_dir/${design}_$name.spef
  say "read $views_dir/${design}_$name.spef for $name"
}

# Read the constraints as sign-off reads the mode, drivers and loads included
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::timing_model 0
read_sdc $sdc_file
say "read $sdc_file with SIGNOFF_MODE=$mode, clock propagated"

# Write them out self-contained
write_sdc -no_timestamp -digits 3 $out_file
say "wrote $out_file"

# Compare the views with the database once
# The netlist and abstract written here must equal the build's views, or the
# manifest would name the wrong database.
if {[info exists ::env(HANDOFF_COMPARE)] && $::env(HANDOFF_COMPARE) ne ""} {
  set compare_dir $::env(HANDOFF_COMPARE)
  file mkdir $compare_dir
  write_verilog $compare_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $compare_dir/$design.lef
  foreach file [list $design.v $design.lef] {
    set same [expr {[exec sha256sum $compare_dir/$file | cut -d " " -f 1] eq [exec sha256sum $views_dir/$file | cut -d " " -f 1]}]
    if {!$same} {
      error "handoff_sdc: $views_dir/$file differs from the one written from $database"
    }
    say "$views_dir/$file equals the one written from $database"
  }
}
say "done in [format %.0f [flow_elapsed]] s"
