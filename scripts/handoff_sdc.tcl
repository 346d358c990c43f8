# Hand-off SDC of one mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set build $::env(HANDOFF_BUILD)
set database $::env(HANDOFF_DATABASE)
set out_file $::env(HANDOFF_SDC)
source flow/$level/setup.tcl
source flow/common/open.tcl
source flow/common/kit_rvt.tcl
set views_dir $build/$level/views

# Take the corner after the setup, whose loops use the same name
set corner $::env(HANDOFF_CORNER)

proc say {text} {
  puts "handoff_sdc: $::level $::mode $::corner: $text"
  flush stdout
}

# Check the corner
if {$corner ni {ss tt ff}} {
  error "handoff_sdc: unknown corner $corner"
}
set library_corner [string toupper $corner]

# Take the tile views from the chosen build folder
# The top's setup names them under build/, which the build folder replaces.
foreach variable {macro_lefs macro_liberty} {
  if {[info exists $variable]} {
    set $variable [regsub -all {(^|\s)build/} [set $variable] "\\1$build/"]
  }
}
if {$level eq "dsv_top"} {
  if {![dict exists $macro_liberty $library_corner] || ![llength [lsearch -all -glob [dict get $macro_liberty $library_corner] */dsv_tile_$corner.lib]]} {
    error "handoff_sdc: no tile Liberty for $library_corner in macro_liberty"
  }
}

# Read this corner alone, with RVT for the top's hold stage
if {$level eq "dsv_top"} {
  kit_add_rvt
}
flow_read_liberty $library_corner
read_db $database
say "read $database"

# Read the extracted parasitics before the constraints
# The port budgets count from the register nearest this corner's mean clock
# arrival, which the SDC finds on the extracted tree, as sign-off does in its
# session of the mode and corner.
read_spef $views_dir/${design}_$corner.spef
say "read $views_dir/${design}_$corner.spef"

# Find the loads of scan_en in shift
# Its constant can leave the port only if it reaches nothing but scan flops,
# clock gates and, at the top, the tiles' scan_en pins, through buffers.
set scan_enable [get_ports -quiet scan_en]
set scan_flop_pins {}
set scan_gate_pins {}
set scan_tile_pins {}
if {$mode eq "shift"} {
  if {[llength $scan_enable] != 1} {
    error "handoff_sdc: $design has no port scan_en"
  }
  foreach pin [get_fanout -from $scan_enable -endpoints_only -flat -trace_arcs all] {
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match SDFH* $cell] && $port eq "SE"} {
      lappend scan_flop_pins $pin
    } elseif {[string match ICG* $cell] && $port eq "SE"} {
      lappend scan_gate_pins $pin
    } elseif {$level eq "dsv_top" && $cell eq "dsv_tile" && $port eq "scan_en"} {
      lappend scan_tile_pins $pin
    } else {
      error "handoff_sdc: scan_en reaches [get_full_name $pin] ($cell/$port), so its constant can't be moved to the scan flops"
    }
  }
  foreach instance [get_fanout -from $scan_enable -flat -only_cells -trace_arcs all] {
    set cell [get_property $instance ref_name]
    if {[$instance is_leaf] && ![regexp {^(BUF|SDFH|ICG|dsv_tile$)} $cell]} {
      error "handoff_sdc: scan_en passes through [get_full_name $instance] ($cell), so its constant can't be moved to the scan flops"
    }
  }
  set tiles_expected [expr {$level eq "dsv_top" ? 8 : 0}]
  if {![llength $scan_flop_pins] || ![llength $scan_gate_pins] || [llength $scan_tile_pins] != $tiles_expected} {
    error "handoff_sdc: found [llength $scan_flop_pins] scan flops, [llength $scan_gate_pins] clock gates and [llength $scan_tile_pins] tiles on scan_en"
  }
  say "scan_en reaches [llength $scan_flop_pins] scan flops, [llength $scan_gate_pins] clock gates and [llength $scan_tile_pins] tiles, through buffers alone"
}

# Hold scan_en at the scan flops alone in shift
# With SE at 1 the condition of the ICG's falling clock arc is true, and
# OpenSTA then disables the gate's unconditional arc, its only rising one, so
# every register behind a gate loses its clock with the kit's Liberty. The
# constant is therefore moved from the port to the scan flops as soon as the
# SDC sets it, before the SDC takes the budgets' reference, and the paths to
# the gates' SE pins are cut. The tiles' scan_en pins get no constant, which
# would reach the tiles' own gates in flat timing, and their paths are cut.
set scan_enable_moves 0
proc hold_scan_flops {command code result operation} {
  lassign $command name value objects
  if {$code != 0 || $value ne "1" || [lsearch -exact $objects $::scan_enable] < 0} {
    return
  }
  unset_case_analysis $::scan_enable
  set_case_analysis 1 $::scan_flop_pins
  set_false_path -from $::scan_enable -to $::scan_gate_pins \
    -comment "scan_en stays at 1 in shift, held at the scan flops because a constant SE disables the clock gate's rising clock arc"
  if {[llength $::scan_tile_pins]} {
    set_false_path -from $::scan_enable -through $::scan_tile_pins \
      -comment "scan_en stays at 1 in shift, and a constant on the tiles' pins would stop their clock gates in flat timing"
  }
  incr ::scan_enable_moves
}

# Read the constraints as sign-off reads the mode, drivers and loads included
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::timing_model 0
if {$mode eq "shift"} {
  trace add execution set_case_analysis leave hold_scan_flops
}
read_sdc $sdc_file
if {$mode eq "shift"} {
  trace remove execution set_case_analysis leave hold_scan_flops
  if {$scan_enable_moves != 1} {
    error "handoff_sdc: $sdc_file held scan_en at 1 $scan_enable_moves times in shift, not once"
  }
  say "scan_en held at 1 on [llength $scan_flop_pins] scan flops, its paths to [llength $scan_gate_pins] clock gates and [llength $scan_tile_pins] tiles cut"
}
say "read $sdc_file with SIGNOFF_MODE=$mode, clock propagated"

# Check that the rising clock edge reaches every register
# The clock pins include the tiles' and SRAMs' at the top.
sta::worst_slack_cmd max
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "" || $path eq "NULL" || ![regexp {^\S+ \S+ \S+ \S+ \^ \(clock} [$path tag]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "handoff_sdc: [llength $unclocked] of [llength $clock_pins] register clock pins get no rising clock edge, first [lrange $unclocked 0 3]"
}
say "rising clock edge at all [llength $clock_pins] register clock pins"

# Write them out self-contained
write_sdc -no_timestamp -digits 3 $out_file

# Write each derate once, sorted by its cells
# write_sdc gives the SRAM derates in the order of the loaded cells, which
# changes between sessions, and once per copy of a library.
set channel [open $out_file]
set text [read $channel]
close $channel
if {![string match *\n $text]} {
  error "handoff_sdc: $out_file does not end with a newline"
}
set lines [split [string range $text 0 end-1] \n]
set positions [lsearch -all -regexp $lines {^set_timing_derate }]
if {![llength $positions]} {
  error "handoff_sdc: $out_file holds no set_timing_derate"
}
set first [lindex $positions 0]
set last [lindex $positions end]
if {$last - $first + 1 != [llength $positions]} {
  error "handoff_sdc: the derates of $out_file are not one block (lines [expr {$first + 1}] to [expr {$last + 1}])"
}
set global_derates {}
set cell_derates {}
foreach line [lrange $lines $first $last] {
  if {[regexp {^set_timing_derate (-\S+ )*-(early|late) [0-9.]+$} $line]} {
    lappend global_derates $line
  } elseif {[regexp {^set_timing_derate ((?:-\S+ )*-(?:early|late)) [0-9.]+ (\[get_lib_cells \{[^{}]+\}\])$} $line -> options cells]} {
    if {[dict exists $cell_derates "$cells $options"] && [dict get $cell_derates "$cells $options"] ne $line} {
      error "handoff_sdc: two values for one derate in $out_file: [dict get $cell_derates "$cells $options"] and $line"
    }
    dict set cell_derates "$cells $options" $line
  } else {
    error "handoff_sdc: unparsed derate in $out_file: $line"
  }
}
set derates [concat $global_derates [lmap key [lsort [dict keys $cell_derates]] {dict get $cell_derates $key}]]
set lines [lreplace $lines $first $last {*}$derates]
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
say "wrote $out_file, [llength $positions] derate lines written as [llength $derates]"

# Report the reference register and its distance from the mean
# A register's arrival is the midpoint of its early and late rising arrival, as in the mean.
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^{}]+\}\]} $text]]
if {[llength $references] != 1} {
  error "handoff_sdc: $out_file has [llength $references] reference pins, not one"
}
regexp {\{([^{}]+)\}} [lindex $references 0] -> reference
set pin [get_pins -quiet $reference]
if {[llength $pin] != 1} {
  error "handoff_sdc: reference pin $reference matches [llength $pin] pins"
}
set arrivals [lmap side {min max} {get_property $pin arrival_${side}_rise}]
foreach arrival $arrivals {
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    error "handoff_sdc: no clock arrival at $reference ($arrivals)"
  }
}
set arrival [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]
set mean [mean_clock_arrival clk]
say [format "budgets count from %s, %.3f ps from the mean clock arrival of %.3f ps" $reference [expr {abs($arrival - $mean)}] $mean]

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
