# Read-back of the hand-off views

source flow/common/open.tcl
source flow/common/kit_rvt.tcl
set level $::env(HANDOFF_LEVEL)
set task $::env(HANDOFF_TASK)
set out $::env(HANDOFF_OUT)
set corners {ss tt ff}
set level_dir $out/$level
set tile_dir $out/dsv_tile

proc say {text} {
  puts "readback: $text"
  flush stdout
}

# Read a hand-off file between markers
# The shell fails the read-back on any warning between the two lines.
proc read_view {command file args} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty file $file"
  }
  say "reading $file"
  $command {*}$args $file
  say "read $file"
}

# Read the kit's cell LEFs with the technology, RVT for the top's hold stage
if {$level eq "dsv_top"} {
  kit_add_rvt
}
foreach lef [kit_lefs] {
  read_lef $lef
}

# Abstract and timing models of the level
if {$task eq "abstract"} {
  read_view read_lef $level_dir/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$level_dir/$level.lef has no macro $level"
  }
  if {![$master isBlock]} {
    error "macro $level in $level_dir/$level.lef is [$master getType], not a block"
  }
  set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  say [format "macro %s %.3f x %.3f um, %d pins" $level [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [llength $lef_pins]]

  # Check each corner's cell against the abstract's pins
  foreach corner $corners {
    read_view read_liberty $level_dir/${level}_$corner.lib
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
      error "$level_dir/${level}_$corner.lib has no cell $level in library ${level}_$corner"
    }
    set lib_pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
      if {![$pin is_bus]} {
        lappend lib_pins [get_name $pin]
      }
    }
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} {
      set only_lib [lmap name $lib_pins {if {$name in $lef_pins} continue; set name}]
      set only_lef [lmap name $lef_pins {if {$name in $lib_pins} continue; set name}]
      error "cell $level of ${level}_$corner.lib and the LEF differ in pins: Liberty alone [lrange $only_lib 0 5], LEF alone [lrange $only_lef 0 5]"
    }
    say "cell $level in ${level}_$corner.lib has the LEF's [llength $lef_pins] pins"
  }
  say "done in [format %.0f [flow_elapsed]] s"
  exit 0
}
if {$task ne "timing"} {
  error "unknown task $task"
}
set mode $::env(HANDOFF_MODE)

# Read the macros' abstracts
# The top takes the tile's views from the hand-off and the SRAMs' from the kit.
if {$level eq "dsv_top"} {
  source flow/dsv_top/setup.tcl
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_view read_lef $tile_dir/dsv_tile.lef
}

# Take the corner after the top's setup, whose loops use the same name
set corner $::env(HANDOFF_CORNER)
if {$corner ni $corners} {
  error "unknown corner $corner"
}

# Read the corner's Liberty alone
# A session holds one corner, as an integrator times each mode and corner.
foreach library [kit_liberty [string toupper $corner]] {
  read_liberty $library
}
if {$level eq "dsv_top"} {
  foreach library $sram_liberty {
    read_liberty $library
  }
  read_view read_liberty $tile_dir/dsv_tile_$corner.lib
}

# Link the netlist
# The kit's fill and tap cells have no timing view, which the shell allows.
set netlist $level_dir/$level.v
if {![file isfile $netlist] || [file size $netlist] == 0} {
  error "missing or empty file $netlist"
}
say "reading $netlist"
read_verilog $netlist
link_design $level
say "read $netlist"
set leaf_cells 0
set physical_cells 0
set macros 0
foreach instance [get_cells *] {
  set cell [$instance cell]
  incr leaf_cells
  if {[$cell liberty_cell] eq "NULL"} {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [$cell name]]} {
      error "instance [get_full_name $instance] of [$cell name] has no Liberty"
    }
    incr physical_cells
  } elseif {[regexp {^(dsv_tile|fakeram)} [$cell name]]} {
    incr macros
  }
}
say "linked $level with $leaf_cells instances, $macros macros, $physical_cells fill and taps without timing"
if {$level eq "dsv_top" && $macros != 14} {
  error "found $macros tiles and SRAMs in the top, not 14"
}

# Read the corner's parasitics and check the annotation
# A driver whose output has no net (the tree's dummy loads), or whose net
# reaches no other pin or port, carries no wire.
read_view read_spef $level_dir/${level}_$corner.spef
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set without_net 0
set dangling {}
set missing {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend missing $name
    } elseif {[$pin net] eq "NULL"} {
      incr without_net
    } elseif {[llength [get_pins -quiet -of_objects [$pin net]]] == 1 && ![llength [get_ports -quiet -of_objects [$pin net]]]} {
      lappend dangling [get_full_name [$pin net]]
    } else {
      lappend missing $name
    }
  } elseif {[regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the annotation report: $line"
  }
}
if {[dict size $counts] != 2} {
  error "the annotation report of $corner lacks a count: [string map {\n { | }} $annotation]"
}
if {[llength $missing] || [dict get $counts "partially unannotated"]} {
  error "[llength $missing] unannotated and [dict get $counts {partially unannotated}] partly annotated drivers at $corner, first [lrange $missing 0 4]"
}
say "annotated every net at $corner, $without_net driver pins without a net, [llength $dangling] nets without a load ([lrange $dangling 0 7])"

# Read the constraints of the mode and corner
read_view read_sdc $level_dir/${level}_${mode}_$corner.sdc

# Report setup and hold
# These are figures of the read-back, judged by nobody here.
set figures {}
foreach {role side} {setup max hold min} {
  lappend figures $role [format "WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Check that the rising clock edge reaches every register
# A constant on a clock gate's SE pin would stop it with the kit's Liberty.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "" || $path eq "NULL" || ![regexp {^\S+ \S+ \S+ \S+ \^ \(clock} [$path tag]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] of [llength $clock_pins] register clock pins get no rising clock edge with ${level}_${mode}_$corner.sdc, first [lrange $unclocked 0 3]"
}

# Check that scan_en starts no timed path
# It is constant in every mode, held at the scan flops and cut elsewhere in shift.
set scan_paths [find_timing_paths -from [get_ports scan_en] -path_delay min_max]
if {[llength $scan_paths]} {
  error "${level}_${mode}_$corner.sdc leaves timed paths from scan_en, one to [get_full_name [[lindex $scan_paths 0] pin]]"
}
say "clock $level $mode $corner: rising edge at all [llength $clock_pins] register clock pins, no timed path from scan_en"
say "timing $level $mode $corner: setup [dict get $figures setup]; hold [dict get $figures hold]"
report_checks -path_delay min_max -format end -group_path_count 3
say "done in [format %.0f [flow_elapsed]] s"
