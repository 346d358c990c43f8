# dsv_tile timing constraints
# Times in ps, capacitances in fF.

# Select the mode
# Without SIGNOFF_MODE the flow times func with scan_en free, so that shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "func"} {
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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # Hold scan_en at 1 in shift, which selects the chains and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Hold scan_en at 0 in func and capture, where the flops take their functional data.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Give scan_en ten functional cycles in the flow
# It changes only while the clock runs at the 10 ns scan period, and signoff's
# modes hold it by case analysis, so its setup to every SE pin is not a 941 ps path.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Drivers and loads
# Timing models for the top are written without the input driver and load, which
# would otherwise be counted into every arc and pin of the model.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered at the tile's edge, and 70% of the period lies outside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.7 * $period}]

# Column and configuration inputs
set_input_delay {*}$outside -max $budget [get_ports {col_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {col_* cfg_*}]

# Reset input
set_input_delay {*}$outside -max $budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# Flag outputs
set_output_delay {*}$outside -max $budget [get_ports flag_*]
set_output_delay {*}$outside -min 0 [get_ports flag_*]

# Scan ports
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
