# Tile ports and scan inputs across the hierarchy
#
# Usage, from the repository root:
#   VIEW_SESSION=views VIEW_MODE=func VIEW_CORNER=SS VIEW_BUILD=build VIEW_OUT=folder \
#     sta -no_init -no_splash -exit scripts/view_timing.tcl
# VIEW_SESSION is views (the top with the tile's Liberty), flat (both netlists
# and SPEFs) or tile (the tile alone). scripts/view_timing.py runs the sessions
# and compares them.

source flow/common/kit.tcl
# The top's netlist holds RVT cells from its hold stage
source flow/common/kit_rvt.tcl
kit_add_rvt

set start_time [clock seconds]
set failures {}
set tiles {0 1 2 3 4 5 6 7}
set sram_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

proc say {text} {
  puts [format "view_timing %4d s: %s" [expr {[clock seconds] - $::start_time}] $text]
  flush stdout
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL $reason"
}

# Stop on the failures so far
proc stop_on_failures {} {
  if {[llength $::failures]} {
    say "stopped after [llength $::failures] failures"
    exit 1
  }
}

proc ps {value} {
  return [format %.2f $value]
}

# Read the settings
foreach {name variable choices} {session VIEW_SESSION {views flat tile} mode VIEW_MODE {func capture shift} corner VIEW_CORNER {SS FF}} {
  if {![info exists ::env($variable)] || $::env($variable) ni $choices} {
    fail "$variable must be one of: $choices"
  } else {
    set $name $::env($variable)
  }
}
foreach {name variable} {build_dir VIEW_BUILD out_dir VIEW_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "no $variable given"
  } else {
    set $name $::env($variable)
  }
}
stop_on_failures
set label "$session $mode $corner"
set suffix [string tolower $corner]
file mkdir $out_dir

# Check the inputs
set inputs [dict create helper /opt/signoff/sdc.tcl]
if {$session in {views flat}} {
  dict set inputs top_netlist $build_dir/dsv_top/views/dsv_top.v
  dict set inputs top_spef $build_dir/dsv_top/views/dsv_top_$suffix.spef
  dict set inputs sdc constraints/dsv_top.sdc
}
if {$session eq "views"} {
  dict set inputs tile_liberty $build_dir/dsv_tile/views/dsv_tile_$suffix.lib
}
if {$session in {flat tile}} {
  dict set inputs tile_netlist $build_dir/dsv_tile/views/dsv_tile.v
  dict set inputs tile_spef $build_dir/dsv_tile/views/dsv_tile_$suffix.spef
}
if {$session eq "tile"} {
  dict set inputs sdc constraints/dsv_tile.sdc
}
dict for {key path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty $key $path"
  }
}
stop_on_failures

# Read the corner's Liberty
# The SRAMs have a typical view only, which serves both corners with the SDC's 10% derate.
foreach file [kit_liberty $corner] {
  read_liberty $file
}
if {$session ne "tile"} {
  foreach master $sram_masters {
    read_liberty $kit_lib_dir/$master.lib
  }
}
if {$session eq "views"} {
  read_liberty [dict get $inputs tile_liberty]
}
say "$label: read the Liberty"

# Link the netlists
if {$session in {flat tile}} {
  read_verilog [dict get $inputs tile_netlist]
}
if {$session in {views flat}} {
  read_verilog [dict get $inputs top_netlist]
  link_design dsv_top
} else {
  link_design dsv_tile
}

# Check that only physical cells lack a timing view
set cell_counts {}
foreach instance [get_cells -hierarchical *] {
  dict incr cell_counts [$instance cell]
}
set leaf_cells 0
dict for {cell count} $cell_counts {
  if {![$cell is_leaf]} {
    continue
  }
  incr leaf_cells $count
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(FILLER|TAPCELL|DECAP)} [$cell name]]} {
    fail "no Liberty for $count instances of [$cell name]"
  }
}
if {$session ne "tile"} {
  foreach t $tiles {
    set instance [get_cells -quiet "g_tile\[$t\].u_tile"]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dsv_tile"} {
      fail "no instance g_tile\[$t\].u_tile of dsv_tile"
    } elseif {[$instance is_leaf] != ($session eq "views")} {
      fail "g_tile\[$t\].u_tile is [expr {[$instance is_leaf] ? "a model" : "a netlist"}] in the $session session"
    }
  }
}
stop_on_failures
say "$label: linked $leaf_cells leaf cells"

# Read the parasitics, the tile's once for each copy when flat
if {$session in {views flat}} {
  read_spef [dict get $inputs top_spef]
}
if {$session eq "flat"} {
  foreach t $tiles {
    read_spef -path "g_tile\[$t\].u_tile" [dict get $inputs tile_spef]
  }
}
if {$session eq "tile"} {
  read_spef [dict get $inputs tile_spef]
}

# Check that every net is annotated
# CTS dummy loads have an output without a net, and with the views the flag
# outputs of tiles 1 to 7 drive a net without loads. Neither carries a wire.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set sections 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      fail "the annotation report names an unknown pin $pin_name"
    } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
      lappend missing $pin_name
    }
  } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
    continue
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$sections != 2} {
  fail "the annotation report has $sections of its two sections"
}
if {[llength $missing]} {
  fail "[llength $missing] drivers without parasitics, first [lrange $missing 0 5]"
}
stop_on_failures
say "$label: every net annotated"

# Read the constraints of the mode as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set references [lmap key [lsort [array names ::clock_arrival::chosen]] {lindex [split $key ,] 1}]
say "$label: read [dict get $inputs sdc] in mode $mode, port budgets from $references"

# Hold scan_en at the scan flops alone in shift
# With SE held at 1, OpenSTA takes the ICG's conditional clock arc, which has
# a falling edge only, and leaves every register behind a gate untimed. As in
# scripts/flat_timing.tcl, the constant moves to the SE pins of the scan flops,
# and with the views to the tile model's scan_en pins, and the path to the
# gates' SE pins is cut.
if {$mode eq "shift"} {
  set held {}
  set gates {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all] {
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {$port eq "SE" && [string match SDFH* $cell]} {
      lappend held $pin
    } elseif {$port eq "SE" && [string match ICG* $cell]} {
      lappend gates $pin
    } elseif {$port eq "scan_en" && $cell eq "dsv_tile"} {
      lappend held $pin
    } else {
      fail "scan_en reaches $cell/$port, so its constant can't be moved to the scan flops"
    }
  }
  foreach instance [get_fanout -from [get_ports scan_en] -flat -only_cells -trace_arcs all] {
    set cell [get_property $instance ref_name]
    if {![regexp {^(BUF|SDFH|ICG|dsv_tile$)} $cell] && [$instance is_leaf]} {
      fail "scan_en passes through $cell, so its constant can't be moved to the scan flops"
    }
  }
  if {![llength $held] || ![llength $gates]} {
    fail "found [llength $held] scan flops and [llength $gates] clock gates on scan_en"
  }
  stop_on_failures
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held
  set_false_path -from [get_ports scan_en] -to $gates
  say "$label: scan_en held at 1 on [llength $held] pins, free at [llength $gates] clock gates"
}

# Report slack over the whole design
set setup_wns -
if {$corner eq "SS"} {
  set setup_wns [ps [sta::worst_slack -max]]
}
set hold_wns [ps [sta::worst_slack -min]]
say "$label: setup WNS $setup_wns ps, hold WNS $hold_wns ps"

# Read a slack property, a dash where no path is constrained
proc slack_of {pin side} {
  set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return -
  }
  return $value
}

# Take the worst of several slacks, dashes aside
proc worst_of {values} {
  set numbers [lsearch -all -inline -not -exact $values -]
  if {![llength $numbers]} {
    return -
  }
  return [tcl::mathfunc::min {*}$numbers]
}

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

# Sort a tile port into its group
proc port_group {port} {
  foreach {group pattern} {col col_* cfg cfg_* rst rst scan_en scan_en scan_in scan_in* flag flag_* scan_out scan_out*} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return ""
}

set sides [expr {$corner eq "SS" ? {max min} : {min}}]

# Time every tile port
# With the views a port is a pin of the model, whose slack is that of the
# worst path through it. Flat, the paths through a port are those through the
# loads of its net inside the tile (input) or outside it (output), so the
# port's slack is the worst of theirs.
if {$session in {views flat}} {
  set port_lines [list [join {tile port group direction setup hold slew loads} \t]]
  set clock_lines [list [join {tile arrival_early arrival_late slew loads} \t]]
  set worst {}
  set ports 0
  foreach t $tiles {
    set prefix "g_tile\[$t\].u_tile/"
    set claimed {}
    foreach pin [get_pins "g_tile\[$t\].u_tile/*"] {
      set port [string range [get_full_name $pin] [string length $prefix] end]
      set direction [get_property $pin direction]
      if {$port in {VDD VSS}} {
        continue
      }
      if {$session eq "views"} {
        set points [list $pin]
      } else {
        set points {}
        foreach load [sta::net_load_pins [get_nets -of_objects $pin]] {
          set inside [string equal -length [string length $prefix] $prefix [get_full_name $load]]
          if {$inside == ($direction eq "input")} {
            lappend points $load
          }
        }
        if {$direction eq "input"} {
          foreach load $points {
            if {[dict exists $claimed $load]} {
              fail "[get_full_name $load] lies on both $prefix[dict get $claimed $load] and $prefix$port"
            }
            dict set claimed $load $port
          }
        }
      }
      if {$port eq "clk"} {
        set early {}
        set late {}
        set slews {}
        foreach point $points {
          lappend early [clock_arrival $point min]
          lappend late [clock_arrival $point max]
          lappend slews [get_property $point slew_max]
        }
        if {![llength $points] || "" in [concat $early $late]} {
          fail "no clock at $prefix$port"
          continue
        }
        lappend clock_lines [join [list $t [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]] \
          [ps [tcl::mathfunc::max {*}$slews]] [llength $points]] \t]
        continue
      }
      set group [port_group $port]
      if {$group eq "" || $direction ni {input output}} {
        fail "tile port $port ($direction) is in no port group"
        continue
      }
      set slacks {}
      foreach side {max min} {
        if {$side ni $sides} {
          lappend slacks -
          continue
        }
        set slack [worst_of [lmap point $points {slack_of $point $side}]]
        lappend slacks $slack
        if {$slack ne "-" && (![dict exists $worst $group,$side] || $slack < [lindex [dict get $worst $group,$side] 0])} {
          dict set worst $group,$side [list $slack $pin]
        }
      }
      set slew -
      if {[llength $points]} {
        set slew [ps [tcl::mathfunc::max {*}[lmap point $points {get_property $point slew_max}]]]
      }
      lappend port_lines [join [list $t $port $group $direction {*}[lmap slack $slacks {if {$slack eq "-"} {string cat -} {ps $slack}}] \
        $slew [llength $points]] \t]
      incr ports
    }
  }
  stop_on_failures
  say "$label: timed $ports tile ports"

  # Check the worst port of each group against a path search
  # A path search through a model pin crashes OpenSTA, so model inputs are
  # searched to the pin and model outputs from the tile's clock through it.
  set check_lines [list [join {group check port pin_slack path_slack startpoint endpoint} \t]]
  foreach key [lsort [dict keys $worst]] {
    lassign [split $key ,] group side
    lassign [dict get $worst $key] slack pin
    if {$session eq "flat"} {
      set selection [list -through $pin]
    } elseif {[get_property $pin direction] eq "input"} {
      set selection [list -to $pin]
    } else {
      set selection [list -from [get_pins -of_objects [$pin instance] -filter "lib_pin_name == clk"] -through $pin]
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$selection]
    if {![llength $ends]} {
      fail "no $side path through [get_full_name $pin], whose slack reads [ps $slack] ps"
      continue
    }
    set end [lindex $ends 0]
    set path_slack [get_property $end slack]
    if {abs($path_slack - $slack) > 0.05} {
      fail "[get_full_name $pin] has a slack of [ps $slack] ps but its worst $side path [ps $path_slack] ps"
    }
    lappend check_lines [join [list $group [dict get {max setup min hold} $side] [get_full_name $pin] [ps $slack] [ps $path_slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
  }
  say "$label: checked [expr {[llength $check_lines] - 1}] worst ports against a path search"
}

# Time every scan input of the tiles in shift
# Each SI pin is an endpoint, and the worst hold path to it is split into the
# early clock at the launch register, the data arrival, the capture clock, the
# hold time and the required time.
if {$session in {flat tile} && $mode eq "shift"} {
  set si_pins {}
  foreach pin [get_pins -hierarchical */SI] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} {
      continue
    }
    if {$session eq "flat" && ![regexp {^g_tile\[\d\]\.u_tile/} [get_full_name $pin]]} {
      continue
    }
    lappend si_pins $pin
  }
  if {![llength $si_pins]} {
    fail "no SI pin of a scan flop"
  }
  stop_on_failures
  set ends [find_timing_paths -path_delay min -to $si_pins -group_path_count [expr {2 * [llength $si_pins]}] -endpoint_path_count 1]
  set si_lines [list [join {tile flop slack launch arrival capture margin required startpoint} \t]]
  set timed {}
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[dict exists $timed $name]} {
      fail "two hold paths end at $name"
      continue
    }
    dict set timed $name 1
    set t -
    if {$session eq "flat"} {
      regexp {^g_tile\[(\d)\]\.u_tile/(.*)$} $name -> t name
    }
    set start [get_property $end startpoint]
    set launch -
    if {![$start is_top_level_port]} {
      set clock_pin [get_pins -of_objects [$start instance] -filter "lib_pin_name == CLK"]
      if {[llength $clock_pin] != 1 || [set launch [clock_arrival $clock_pin min]] eq ""} {
        fail "no clock at the launch register of [get_full_name $start]"
        continue
      }
      set launch [ps $launch]
    }
    regsub {^g_tile\[\d\]\.u_tile/} [get_full_name $start] {} start
    lappend si_lines [join [list $t [regsub {/SI$} $name {}] [ps [get_property $end slack]] $launch \
      [ps [sta::time_sta_ui [$end data_arrival_time]]] [ps [sta::time_sta_ui [$end target_clk_delay]]] \
      [ps [sta::time_sta_ui [$end margin]]] [ps [sta::time_sta_ui [$end data_required_time]]] $start] \t]
  }
  set untimed [expr {[llength $si_pins] - [dict size $timed]}]
  foreach pin $si_pins {
    if {![dict exists $timed [get_full_name $pin]]} {
      set name [get_full_name $pin]
      set t -
      if {$session eq "flat"} {
        regexp {^g_tile\[(\d)\]\.u_tile/(.*)$} $name -> t name
      }
      lappend si_lines [join [list $t [regsub {/SI$} $name {}] - - - - - - -] \t]
    }
  }
  say "$label: [llength $si_pins] scan inputs, $untimed without a hold path"

  # Measure the clock at the tile's own clock pin
  if {$session eq "tile"} {
    set points [sta::net_load_pins [get_nets clk]]
    set early [lmap point $points {clock_arrival $point min}]
    set late [lmap point $points {clock_arrival $point max}]
    if {![llength $points] || "" in [concat $early $late]} {
      fail "no clock behind the clk port"
    } else {
      set clock_lines [list [join {tile arrival_early arrival_late slew loads} \t] \
        [join [list - [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]] \
          [ps [tcl::mathfunc::max {*}[lmap point $points {get_property $point slew_max}]]] [llength $points]] \t]]
    }
  }
}

# Write the tables
# Each ends in a line "end" so that a cut file is seen.
foreach {file variable} {ports.tsv port_lines checks.tsv check_lines clock.tsv clock_lines si.tsv si_lines} {
  if {[info exists $variable]} {
    set channel [open $out_dir/$file w]
    puts $channel [join [set $variable] \n]
    puts $channel end
    close $channel
  }
}
set channel [open $out_dir/results.txt w]
puts $channel "session $session"
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "build $build_dir"
dict for {key path} $inputs {
  puts $channel "input $key $path"
}
puts $channel "leaf_cells $leaf_cells"
puts $channel "reference $references"
puts $channel "setup_wns $setup_wns"
puts $channel "hold_wns $hold_wns"
puts $channel "seconds [expr {[clock seconds] - $start_time}]"
foreach reason $failures {
  puts $channel "failure $reason"
}
puts $channel "end"
close $channel
if {[llength $failures]} {
  say "$label: FAIL, [llength $failures] failures"
  exit 1
}
say "$label: wrote $out_dir"
