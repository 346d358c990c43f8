# dsv_top constraints

# Select the mode
# Without SIGNOFF_MODE the flow times the functional clock with scan_en and
# test_mode free, so that shift and reset-bypass paths are repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func capture shift}} {
  error "dsv_top.sdc: unknown mode $mode"
}

# Core clock
if {$mode in {flow func}} {
  set period 941
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold the test inputs
# Functional mode keeps the reset synchronizer and the functional data paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# Capture and shift bypass the reset synchronizer, and shift selects the scan inputs.
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load the ports
# A timing model is written without driving cells, since the cell's delay
# would enter every arc of the model and the next level adds its own driver.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs more
# The fakeram macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Shot stream
set_input_delay {*}$outside -max 425 [get_ports {shot_valid shot_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {shot_valid shot_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports shot_ready]
set_output_delay {*}$outside -min 0 [get_ports shot_ready]

# Target code stream
set_input_delay {*}$outside -max 375 [get_ports {target_valid target_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {target_valid target_data[*]}]
set_output_delay {*}$outside -max 375 [get_ports target_ready]
set_output_delay {*}$outside -min 0 [get_ports target_ready]

# Report stream
set_input_delay {*}$outside -max 375 [get_ports report_ready]
set_input_delay {*}$outside -min 0 [get_ports report_ready]
set_output_delay {*}$outside -max 375 [get_ports {report_valid report_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {report_valid report_data[*]}]

# Deflection through bus
set_input_delay {*}$outside -max 470 [get_ports {defl_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {defl_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {defl_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {defl_out[*]}]

# Scan and test ports
# The tester owns half of the period on either side. In functional sign-off
# scan_en and test_mode are held by case analysis and their delays time nothing.
set test_budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Give the test inputs two periods in the flow
# scan_en and test_mode settle over several test clock cycles and sign-off
# holds them by case analysis. The flow leaves them free only so that shift and
# bypass paths are repaired, and their fanout to every register needs longer.
if {$mode eq "flow"} {
  set_max_delay [expr {2 * $period}] -from [get_ports {scan_en test_mode}]
}

# Time the reset by mode
# In func, rst_n is asynchronous to clk and reaches only the two-stage
# synchronizer of dsv_reset_sync.
if {$mode eq "func"} {
  # Bound the wire to the synchronizer to one period.
  set_max_delay $period -from [get_ports rst_n] -ignore_clock_latency
  # The synchronizer absorbs any arrival time, so rst_n has no hold requirement.
  set_false_path -hold -from [get_ports rst_n]
}
# In capture and shift, test_mode bypasses the synchronizer, so rst_n drives the
# synchronous reset of every register, every clock-gate enable and the ready
# and valid gates. The tester drives it in step with clk, with the other test
# inputs' budget, and its hold is checked.
if {$mode in {capture shift}} {
  set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}
# The flow times the bypass at the functional clock with the whole period, so
# that its tree is built for it, and repairs its hold.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}
