# Flat timing across the hierarchy

source flow/common/kit.tcl
# The top's netlist holds RVT cells from its hold stage
source flow/common/kit_rvt.tcl
kit_add_rvt

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set skew_limit 100.0
if {[info exists ::env(FLAT_SKEW_LIMIT)]} {
  set skew_limit $::env(FLAT_SKEW_LIMIT)
}
set tiles {0 1 2 3 4 5 6 7}
set sram_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set start_time [clock seconds]
file mkdir $out_dir

set failures {}
set results {}
proc fail {reason} {
  lappend ::failures $reason
  say "FAIL $reason"
}

proc say {text} {
  puts [format "flat %s %s %4d s: %s" $::mode $::corner [expr {[clock seconds] - $::start_time}] $text]
  flush stdout
}

proc ps {value} {
  return [format %.1f $value]
}

# Check the inputs
set inputs {}
foreach {name variable} {top_netlist FLAT_TOP_NETLIST top_spef FLAT_TOP_SPEF tile_netlist FLAT_TILE_NETLIST tile_spef FLAT_TILE_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "no $name given ($variable)"
    continue
  }
  set path $::env($variable)
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty $name $path"
    continue
  }
  dict set inputs $name $path
}
if {$mode ni {func capture shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
if {[llength $failures]} {
  exit 1
}

# Read the corner's Liberty
# The SRAMs have a typical view only, which serves both corners with the SDC's 10% derate.
foreach file [kit_liberty $corner] {
  read_liberty $file
}
foreach master $sram_masters {
  read_liberty $kit_lib_dir/$master.lib
}
say "read [llength [kit_liberty $corner]] kit libraries and [llength $sram_masters] SRAM views"

# Link both netlists
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
sta::with_output_to_variable link_messages {
  link_design dsv_top
}
puts -nonewline $link_messages

# Check that only physical cells lack a timing view
set cell_counts {}
foreach instance [get_cells -hierarchical *] {
  dict incr cell_counts [$instance cell]
}
set leaf_cells 0
set physical_cells 0
dict for {cell count} $cell_counts {
  if {![$cell is_leaf]} {
    continue
  }
  incr leaf_cells $count
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$cell name]]} {
    incr physical_cells $count
  } else {
    fail "no Liberty for $count instances of [$cell name]"
  }
}
say "linked dsv_top with $leaf_cells leaf cells, $physical_cells of them fill and taps"

# Check the tile instances
foreach t $tiles {
  set instance [get_cells -quiet "g_tile\[$t\].u_tile"]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dsv_tile"} {
    fail "no instance g_tile\[$t\].u_tile of dsv_tile"
  }
}
if {[llength $failures]} {
  exit 1
}

# Read the parasitics, the tile's once for each copy
read_spef [dict get $inputs top_spef]
foreach t $tiles {
  read_spef -path "g_tile\[$t\].u_tile" [dict get $inputs tile_spef]
}
say "read the top SPEF and [llength $tiles] copies of the tile SPEF"

# Check that every net is annotated
# CTS dummy loads (clkload*) have an output without a net. A driver without a
# net carries no wire and is not counted.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial {}
set without_net 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "annotation report names an unknown pin $name"
    } elseif {$section eq "unannotated" && [$pin net] eq "NULL"} {
      incr without_net
    } else {
      lappend $section $name
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "the annotation report has no section on partly annotated drivers"
}
set annotation_note [format "%d unannotated and %d partly annotated drivers, %d driver pins without a net" \
  [llength $unannotated] [llength $partial] $without_net]
if {[llength $unannotated] || [llength $partial]} {
  fail "nets without parasitics: $annotation_note, first [lrange [concat $unannotated $partial] 0 5]"
}
say "annotation: $annotation_note"

# Read the constraints of the mode with the clock propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/dsv_top.sdc
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
  say "read extra constraints $::env(FLAT_EXTRA_SDC)"
}
say "read constraints/dsv_top.sdc in mode $mode"

# Hold scan_en at the scan flops alone in shift
# With SE held at 1, OpenSTA takes the ICG's conditional clock arc, which has
# a falling edge only, and leaves every register behind a gate untimed. In
# shift the gate is open, as its unconditional arc models, so the constant is
# moved from the port to the SE pins of the scan flops. scan_en reaches only
# those and the gates' SE pins, through buffers, which is checked here. Its
# path to the gates is cut, because in shift it never changes.
if {$mode eq "shift"} {
  set flop_pins {}
  set gate_pins {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all] {
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match SDFH* $cell] && $port eq "SE"} {
      lappend flop_pins $pin
    } elseif {[string match ICG* $cell] && $port eq "SE"} {
      lappend gate_pins $pin
    } else {
      fail "scan_en reaches $cell/$port, so its constant can't be moved to the scan flops"
    }
  }
  foreach instance [get_fanout -from [get_ports scan_en] -flat -only_cells -trace_arcs all] {
    set cell [get_property $instance ref_name]
    if {![regexp {^(BUF|SDFH|ICG)} $cell] && [$instance is_leaf]} {
      fail "scan_en passes through $cell, so its constant can't be moved to the scan flops"
    }
  }
  if {![llength $flop_pins] || ![llength $gate_pins]} {
    fail "found [llength $flop_pins] scan flops and [llength $gate_pins] clock gates on scan_en"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_pins
  set_false_path -from [get_ports scan_en] -to $gate_pins
  set scan_note "held at 1 on [llength $flop_pins] scan flops, free at [llength $gate_pins] clock gates"
  say "scan_en $scan_note"
}

# Report slack over the whole design
# Setup is judged at SS and hold at both corners.
set roles [expr {$corner eq "SS" ? {max min} : {min}}]
set role_name {max setup min hold}
set totals {}
foreach side $roles {
  set name [dict get $role_name $side]
  dict set totals $name [list [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap} -digits 1 > $out_dir/paths_$name.rpt
  lassign [dict get $totals $name] wns tns count
  say "$name WNS [ps $wns] ps, TNS [ps $tns] ps, $count violating endpoints"
}

# Count the pins over the Liberty's slew and capacitance limits
# In the flat view a tile's own input buffers carry the library's limits,
# which the tile's timing view does not give its pins at the top. Reported
# here, not judged.
report_check_types -max_slew -max_capacitance -violators > $out_dir/limits.rpt
set limit_counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
set limit_lines 0
set limit_in_tiles 0
set limit_worst ""
set channel [open $out_dir/limits.rpt]
foreach line [split [read $channel] \n] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    fail "unparsed line in the limit report: $line"
    continue
  }
  incr limit_lines
  if {[string match {g_tile\[*} $pin]} {
    incr limit_in_tiles
  }
  if {$limit_worst eq "" || $slack < [lindex $limit_worst 1]} {
    set limit_worst [list $pin $slack $value $limit]
  }
}
close $channel
if {$limit_lines != [dict get $limit_counts slew] + [dict get $limit_counts capacitance]} {
  fail "read $limit_lines pins from the limit report, counted [dict get $limit_counts slew] over slew and [dict get $limit_counts capacitance] over capacitance"
}
dict set results slew_violations [dict get $limit_counts slew]
dict set results cap_violations [dict get $limit_counts capacitance]
dict set results limit_in_tiles $limit_in_tiles
dict set results limit_worst [expr {$limit_worst eq "" ? "-" : [format "%s:%s/%s" [lindex $limit_worst 0] [lindex $limit_worst 2] [lindex $limit_worst 3]]}]
say "limits: [dict get $limit_counts slew] pins over slew, [dict get $limit_counts capacitance] over capacitance, $limit_in_tiles inside the tiles"

# List the worst endpoints
proc worst_endpoints {side count} {
  set lines {}
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]
    lappend lines [format "  %8s  %s -> %s" [ps [get_property $end slack]] $start $finish]
  }
  return $lines
}

# Find the worst path through a set of pins, or from and to them
# Returns the slack and the path's ends, and fails when no path is found.
proc worst_path {label side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    fail "no $side path for $label"
    return [list "" "" ""]
  }
  set end [lindex $ends 0]
  return [list [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
}

# Time the tile ports
# Columns and configuration come in from the reader's column register and the
# decoder, flags go out to the flag reduction.
set port_groups {col col_* cfg cfg_* flag flag_*}
set port_lines {}
set port_worst {}
file delete $out_dir/tile_ports.rpt
foreach t $tiles {
  set fields [list "  $t"]
  foreach {group pattern} $port_groups {
    set pins [get_pins -quiet "g_tile\[$t\].u_tile/$pattern"]
    if {![llength $pins]} {
      fail "no pins g_tile\[$t\].u_tile/$pattern"
      continue
    }
    foreach side $roles {
      set name [dict get $role_name $side]
      lassign [worst_path "$group pins of tile $t" $side -through $pins] slack start finish
      lappend fields [format %9s $slack]
      if {$slack ne ""} {
        dict lappend port_worst "$group $name" [list $slack $start $finish]
      }
      report_checks -path_delay $side -through $pins -fields {slew cap} -digits 1 >> $out_dir/tile_ports.rpt
    }
  }
  lappend port_lines [join $fields ""]
}
say "timed the col, cfg and flag pins of [llength $tiles] tiles"

# Find the two stages of the through bus
set first_stage [get_fanout -from [get_ports {defl_in[*]}] -endpoints_only -flat]
set second_stage {}
foreach pin [get_fanin -to [get_ports {defl_out[*]}] -startpoints_only -flat] {
  lappend second_stage [get_pins -of_objects [$pin instance] -filter "lib_pin_name == D"]
}
foreach {label stage} [list "first stage" $first_stage "second stage" $second_stage] {
  if {[llength $stage] != 256} {
    fail "found [llength $stage] registers in the $label of the through bus, expected 256"
  }
}

# Time the through bus
set bus_stages [list \
  bus_in "defl_in to first stage" [list -from [get_ports {defl_in[*]}] -to $first_stage] \
  bus_between "first to second stage" [list -from [lmap pin $first_stage {$pin instance}] -to $second_stage] \
  bus_out "second stage to defl_out" [list -from [lmap pin $second_stage {$pin instance}] -to [get_ports {defl_out[*]}]]]
set bus_lines {}
file delete $out_dir/through_bus.rpt
foreach {key label selection} $bus_stages {
  foreach side $roles {
    set name [dict get $role_name $side]
    lassign [worst_path "$label" $side {*}$selection] slack start finish
    dict set results ${key}_$name $slack
    lappend bus_lines [format "  %-26s %-5s %8s  %s -> %s" $label $name $slack $start $finish]
    report_checks -path_delay $side {*}$selection -fields {slew cap} -digits 1 >> $out_dir/through_bus.rpt
  }
}
say "timed the two stages of the through bus"

# Take the clock arrival at a pin from the rising clock edge
# Returns nothing when the rising edge does not reach the pin.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "" || $path eq "NULL"} {
    return ""
  }
  if {![regexp {^\S+ \S+ \S+ \S+ \^ \(clock} [$path tag]]} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Sort an instance into a tile, the SRAMs or the top
proc instance_group {name cell} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> t]} {
    return "tile $t"
  }
  if {[string match fakeram* $cell]} {
    return SRAM
  }
  return top
}

# Measure the clock at every register clock pin
# The arrival of a pin is the midpoint of its early and late arrival, which is
# the nominal tree delay under the symmetric 5% derate.
set arrivals {}
set clock_pins {}
set pin_groups {}
set fall_only {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [$pin instance]
  set group [instance_group [get_full_name $instance] [get_property $instance ref_name]]
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    set vertex [lindex [$pin vertices] 0]
    if {[sta::vertex_worst_arrival_path_rf $vertex fall max] ne "NULL"} {
      lappend fall_only $name
    } else {
      lappend unclocked $name
    }
    continue
  }
  dict set arrivals $name [expr {($early + $late) / 2.0}]
  dict set clock_pins [get_full_name $instance] $name
  dict set pin_groups $name $group
}
say "clock arrival at [dict size $arrivals] register clock pins"

# Check that the clock reaches every register
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no clock, first [lrange $unclocked 0 3]"
}
if {[llength $fall_only]} {
  fail "[llength $fall_only] register clock pins see only the falling clock edge, first [lrange $fall_only 0 3]"
}

# Take the clock arrival at a tile's clock port from the leaf pins behind it
proc tile_clock_arrival {t} {
  set times {}
  foreach pin [sta::net_load_pins [get_nets "g_tile\[$t\].u_tile/clk"]] {
    set early [clock_arrival $pin min]
    set late [clock_arrival $pin max]
    if {$early eq "" || $late eq ""} {
      fail "no clock at [get_full_name $pin]"
      return 0.0
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} {
    fail "nothing behind the clock port of tile $t"
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Sum up the insertion delay by group
set group_order [concat top SRAM [lmap t $tiles {string cat "tile " $t}]]
set insertion_lines {}
foreach group $group_order {
  set values {}
  dict for {name group_of_pin} $pin_groups {
    if {$group_of_pin eq $group} {
      lappend values [dict get $arrivals $name]
    }
  }
  if {![llength $values]} {
    fail "no clocked register in $group"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set input -
  if {[regexp {^tile (\d+)$} $group -> t]} {
    set input [ps [tile_clock_arrival $t]]
  }
  dict set results "arrival_[string map {{ } _} $group]" [list [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] $input]
  lappend insertion_lines [format "  %-8s %9d %8s %8s %8s %8s %9s" $group [llength $values] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] $input]
}

# Pair launch and capture registers on the worst path to every endpoint
# Ports, output delays and path delays have no register at one end and are
# left out. The clock gates' enable checks are listed but not judged.
set pair_limit 1000000
set skews {}
set pair_counts {}
set gate_pins {}
set other_ends 0
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $pair_limit -endpoint_path_count 1]
  if {[llength $ends] >= $pair_limit} {
    fail "more than $pair_limit endpoints, the pairs are cut short"
  }
  foreach end $ends {
    if {!([$end is_check] || [$end is_latch_check])} {
      continue
    }
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set launch_instance [get_full_name [$start instance]]
    if {![dict exists $clock_pins $launch_instance]} {
      incr other_ends
      continue
    }
    set launch [dict get $clock_pins $launch_instance]
    set capture_path [$end target_clk_path]
    if {$capture_path eq "NULL"} {
      incr other_ends
      continue
    }
    set capture_pin [$capture_path pin]
    set capture [get_full_name $capture_pin]
    if {[dict exists $arrivals $capture]} {
      set capture_time [dict get $arrivals $capture]
      set capture_group [dict get $pin_groups $capture]
    } else {
      if {![dict exists $gate_pins $capture]} {
        set early [clock_arrival $capture_pin min]
        set late [clock_arrival $capture_pin max]
        dict set gate_pins $capture [expr {$early eq "" || $late eq "" ? "" : ($early + $late) / 2.0}]
      }
      set capture_time [dict get $gate_pins $capture]
      set capture_group "clock gate"
      if {$capture_time eq ""} {
        incr other_ends
        continue
      }
    }
    set launch_group [dict get $pin_groups $launch]
    if {$launch_group eq $capture_group && [string match "tile *" $launch_group]} {
      set class "inside $launch_group"
    } else {
      set class "[regsub {tile \d+} $launch_group tile] to [regsub {tile \d+} $capture_group tile]"
    }
    set skew [expr {[dict get $arrivals $launch] - $capture_time}]
    dict incr pair_counts $class
    if {![dict exists $skews $class] || abs($skew) > abs([lindex [dict get $skews $class] 0])} {
      dict set skews $class [list $skew $launch $capture]
    }
  }
}

# Judge the skew of every register pair class
set required_classes [concat {"top to top" "top to tile" "tile to top" "top to SRAM" "SRAM to top"} \
  [lmap t $tiles {string cat "inside tile " $t}]]
foreach class $required_classes {
  if {![dict exists $skews $class]} {
    fail "no timed register pair of class $class"
  }
}
set skew_lines {}
set skew_worst [list 0.0 "" "" ""]
foreach class [lsort [dict keys $skews]] {
  lassign [dict get $skews $class] skew launch capture
  set pairs [dict get $pair_counts $class]
  set judged [expr {![string match "* to clock gate" $class]}]
  set mark [expr {!$judged ? "not judged" : (abs($skew) > $skew_limit ? "over" : "")}]
  lappend skew_lines [format "  %-20s %7d %8s  %-10s %s -> %s" $class $pairs [ps $skew] $mark $launch $capture]
  if {$judged && abs($skew) > abs([lindex $skew_worst 0])} {
    set skew_worst [list $skew $class $launch $capture]
  }
}
lassign $skew_worst skew_max skew_class skew_launch skew_capture
if {abs($skew_max) > $skew_limit} {
  fail [format "skew %s ps between %s and %s (%s) is over the %s ps limit" [ps $skew_max] $skew_launch $skew_capture $skew_class [ps $skew_limit]]
}
say [format "largest skew %s ps (%s), limit %s ps" [ps $skew_max] $skew_class [ps $skew_limit]]

# Write the report
set lines [list \
  "Flat timing of dsv_top, mode $mode, corner $corner [dict get $kit_corners $corner]" \
  "" \
  "Inputs" \
  "  top netlist   [dict get $inputs top_netlist]" \
  "  top SPEF      [dict get $inputs top_spef]" \
  "  tile netlist  [dict get $inputs tile_netlist]" \
  "  tile SPEF     [dict get $inputs tile_spef], read for [llength $tiles] copies" \
  "  constraints   constraints/dsv_top.sdc, SIGNOFF_MODE=$mode, clock propagated" \
  "  leaf cells    $leaf_cells, of which $physical_cells fill and taps without timing" \
  "  parasitics    $annotation_note" \
  ""]
if {[info exists scan_note]} {
  lset lines end "  scan_en       $scan_note"
  lappend lines ""
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  lset lines end "  extra SDC     $::env(FLAT_EXTRA_SDC)"
  lappend lines ""
}
lappend lines "Whole design"
dict for {name values} $totals {
  lassign $values wns tns count
  lappend lines [format "  %-5s WNS %8s ps, TNS %10s ps, %d violating endpoints" $name [ps $wns] [ps $tns] $count]
}
foreach side $roles {
  lappend lines "" "Worst [dict get $role_name $side] endpoints, slack in ps" {*}[worst_endpoints $side 5]
}
set header "  tile"
foreach {group pattern} $port_groups {
  foreach side $roles {
    append header [format %9s "$group [string range [dict get $role_name $side] 0 1]"]
  }
}
lappend lines "" "Tile ports, worst slack in ps (se setup, ho hold)" $header {*}$port_lines
dict for {key entries} $port_worst {
  set worst [lindex [lsort -real -index 0 $entries] 0]
  lappend lines [format "  worst %-10s %8s  %s -> %s" $key {*}$worst]
  dict set results "port_[string map {{ } _} $key]" [lindex $worst 0]
}
lappend lines "" "Through bus, worst slack in ps" {*}$bus_lines
lappend lines "" "Pins over the Liberty's limits (reported, not judged; list in limits.rpt)" \
  [format "  slew %d, capacitance %d, inside the tiles %d, worst %s" [dict get $limit_counts slew] \
    [dict get $limit_counts capacitance] $limit_in_tiles [dict get $results limit_worst]]
lappend lines "" "Clock arrival at register clock pins in ps, midpoint of early and late" \
  [format "  %-8s %9s %8s %8s %8s %8s %9s" group registers min mean max spread "tile port"] {*}$insertion_lines
lappend lines "" "Skew between launch and capture clock pins in ps, worst path to every endpoint, limit [ps $skew_limit]" \
  [format "  %-20s %7s %8s  %-10s %s" class pairs largest "" "launch -> capture"] {*}$skew_lines
if {$other_ends} {
  lappend lines "  $other_ends path ends without a clocked launch register are left out"
}
# Fail on negative slack: setup at SS, hold at SS and FF, over the whole
# design and on the tile ports and the through bus by name
dict for {name values} $totals {
  lassign $values wns tns count
  if {$wns < 0} {
    fail [format "%s WNS %s ps, TNS %s ps, %d violating endpoints" $name [ps $wns] [ps $tns] $count]
  }
}
foreach key [lsort [dict keys $results]] {
  if {![regexp {^(port|bus)_.*_(setup|hold)$} $key]} {
    continue
  }
  set slack [dict get $results $key]
  if {![string is double -strict $slack]} {
    fail "no slack for $key"
  } elseif {$slack < 0} {
    fail "$key worst slack $slack ps"
  }
}
set seconds [expr {[clock seconds] - $start_time}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "" "Run time $seconds s" "$verdict flat timing $mode $corner"
foreach reason $failures {
  lappend lines "  $reason"
}
set channel [open $out_dir/report.txt w]
puts $channel [join $lines \n]
close $channel

# Write the figures for the summary
dict for {name values} $totals {
  lassign $values wns tns count
  dict set results ${name}_wns [ps $wns]
  dict set results ${name}_tns [ps $tns]
  dict set results ${name}_violations $count
}
dict set results skew_max [ps $skew_max]
dict set results skew_class $skew_class
dict set results fall_only [llength $fall_only]
dict set results seconds $seconds
set channel [open $out_dir/results.txt w]
dict for {key value} $results {
  puts $channel "$key $value"
}
foreach reason $failures {
  puts $channel "failure $reason"
}
puts $channel "verdict $verdict"
close $channel

say "wrote $out_dir/report.txt"
say "$verdict in $seconds s"
exit [expr {$verdict eq "PASS" ? 0 : 2}]
