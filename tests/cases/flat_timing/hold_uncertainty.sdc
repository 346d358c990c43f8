# A bad input for make check-flat-timing: read after constraints/dsv_top.sdc
# through FLAT_EXTRA_SDC, it raises the hold uncertainty from 8 to 60 ps, more
# than the flat hold slack of the top's input paths at FF, so the check must
# fail on hold slack.
set_clock_uncertainty -hold 60 [get_clocks clk]
