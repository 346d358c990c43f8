# Hold at FF on every scan hop of a level, before hold repair
# A scan hop is a flop's QN driving the next flop's SI with nothing between.
# For the database in SCAN_DATABASE (the clock stage's tree before repair,
# cts.odb), writes SCAN_OUT.hops.tsv (launch, capture and the clock net at
# each CLK pin) and the worst hold path into each hop's SI at FF, with the
# SDC's derates (SCAN_OUT.derated.json) and with every derate at 1.0
# (SCAN_OUT.nominal.json), one JSON report after another. scripts/scan_hold.py splits the slacks. Wires are
# estimated from placement, as in the clock stage's repair. It judges nothing
# and stops with an error on a database that it cannot read or that has no hop.

foreach name {LEVEL SCAN_DATABASE SCAN_OUT} {
  if {![info exists ::env($name)]} {
    error "scan_hold: $name is not set"
  }
}
set level $::env(LEVEL)
set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
if {![file isfile $database]} {
  error "scan_hold: missing database $database"
}

source flow/$level/setup.tcl
source flow/common/open.tcl

# Timed as the flow's repair times it: the SDC without SIGNOFF_MODE, scan_en
# free, tree propagated. The hold checks on SI are the arcs that shift mode
# checks. Shift mode's case analysis (scan_en at 1) is not used: on the kit's
# Liberty the clock gates' arcs carry a when condition, and with SE constant
# no clock reaches a gated register (sign-off times on its own copy of the
# Liberty without those conditions).
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
flow_read_liberty {FF}
read_db $database
set_dont_use $kit_dont_use
read_sdc $sdc_file
flow_set_rc
estimate_parasitics -placement

# Hops: SI driven by the QN of another scan flop alone
set block [ord::get_db_block]
set hops {}
set others 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_hold: [$inst getName]/SI is not connected"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" \
      || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    incr others
    continue
  }
  set launch [$driver getInst]
  lappend hops [list [$launch getName] [$inst getName] \
    [[[$launch findITerm CLK] getNet] getName] [[[$inst findITerm CLK] getNet] getName]]
}
if {![llength $hops]} {
  error "scan_hold: no scan hop in $database"
}
puts "scan_hold: [llength $hops] hops, $others scan inputs driven otherwise"

set channel [open $out.hops.tsv w]
puts $channel "launch\tcapture\tlaunch_clock_net\tcapture_clock_net"
foreach hop $hops {
  puts $channel [join $hop \t]
}
close $channel

# One report a pin: report_checks with all the pins in one -to returned at
# most 200 paths in the installed OpenSTA.
proc report_hops {hops file} {
  close [open $file w]
  foreach hop $hops {
    report_checks -path_delay min -to [get_pins [lindex $hop 1]/SI] -format json >> $file
  }
}
report_hops $hops $out.derated.json
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
report_hops $hops $out.nominal.json
puts "scan_hold: wrote $out.hops.tsv, $out.derated.json, $out.nominal.json"
