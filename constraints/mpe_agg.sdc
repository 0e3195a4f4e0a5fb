# MODE
# The flow reads this file without SIGNOFF_MODE and gets the functional mode. Shift paths still get hold
# repair there, because the scan input checks of SDFH hold whatever scan_en is.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "mpe_agg.sdc: unknown mode $mode" }

# CLOCK
set core_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan is idle in functional operation, so every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # The tester shifts with every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  # The top holds test mode on through shift.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The partition's timing views are written without driving cells (MPE_VIEWS), because the top's own
# buffers drive its pins.
set driver [expr {$mode eq "shift" ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
if {![info exists ::env(MPE_VIEWS)]} {
  set_driving_cell -lib_cell $driver -pin Y [all_inputs]
}
set_load [expr {$mode eq "shift" ? 10 : 4}] [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The banks have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The top owns 45% of the period on each side of the boundary (500 ps); both sides register at the pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {$mode eq "shift" ? 3000 : 500}]

set edge_in [get_ports {edge_valid edge_first edge_node[*] edge_coef[*] edge_feat[*]}]
set edge_out [get_ports {edge_credit edge_done}]
set readback_in [get_ports {rb_valid rb_node[*]}]
set readback_out [get_ports {rb_data_valid rb_data[*]}]
set reset_in [get_ports rst_n]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set budget_inputs [concat $edge_in $readback_in $reset_in $scan_in]
set_input_delay {*}$outside -max $port_budget $budget_inputs
set_input_delay {*}$outside -min 0 $budget_inputs

set budget_outputs [concat $edge_out $readback_out $scan_out]
set_output_delay {*}$outside -max $port_budget $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs
