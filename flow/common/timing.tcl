# Timing and clock reports

# Format setup slack at the slow corners and hold slack at every corner as report lines
proc format_slack {setup_corners hold_corners} {
  set lines {}
  foreach corner $setup_corners {
    lappend lines [format "setup %-3s     WNS %6.1f ps, TNS %8.1f ps" [string toupper $corner] \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  }
  foreach corner $hold_corners {
    lappend lines [format "hold %-3s      WNS %6.1f ps, TNS %8.1f ps" [string toupper $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return [join $lines \n]
}

# Format the clock's insertion delay and its spread over the registers by corner
# The spread is the widest skew between any two registers, shared path or not.
proc format_clock {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set lines {}
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    lappend lines [format "clock %-3s     insertion mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps over %d registers" \
      [string toupper $corner] [sta::time_sta_ui $mean] $low $high [expr {$high - $low}] [llength $times]]
  }
  return [join $lines \n]
}
