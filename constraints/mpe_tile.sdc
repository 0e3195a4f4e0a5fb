# MODE
# The flow reads this file without SIGNOFF_MODE and gets the functional mode. Shift paths still get hold
# repair there, because the scan input checks of SDFH hold whatever scan_en is.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "mpe_tile.sdc: unknown mode $mode" }

# CLOCKS
# In shift both pins carry the 100 MHz tester clock.
set core_period [expr {$mode eq "shift" ? 10000 : 1111}]
set register_period [expr {$mode eq "shift" ? 10000 : 20000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
if {$mode eq "func"} {
  # Scan is idle in functional operation, so every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers are in the path in functional operation.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # The tester shifts with every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  # The reset pins bypass their synchronizers during test, so shift sees no synchronizer delay.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set link_inputs [get_ports {clk in_valid in_data[*] out_credit}]
set link_outputs [get_ports {in_credit out_valid out_data[*]}]
set register_inputs [get_ports {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
# The tile's timing views are written without driving cells (MPE_VIEWS), which the chip's own buffers
# replace.
if {$mode eq "shift"} {
  if {![info exists ::env(MPE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  }
  set_load 10 [all_outputs]
} else {
  if {![info exists ::env(MPE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $link_inputs $test_inputs]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
  }
  set_load 4 [concat $link_outputs $test_outputs]
  set_load 10 $register_outputs
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The count and weight macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# ROUTER LINKS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set link_budget [expr {$mode eq "shift" ? 3000 : 445}]
set link_in [get_ports {in_valid in_data[*] out_credit}]
set_input_delay {*}$core_outside -max $link_budget $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# REGISTER PORT
set register_budget [expr {$mode eq "shift" ? 3000 : 10000}]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max $register_budget $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 23 are clocked by clk and chain 24 by reg_clk. Outside shift the scan pins are held steady,
# so they keep only a nominal 100 ps outside the tile.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports {scan_in[24]}]
set register_scan_out [get_ports {scan_out[24]}]
set scan_budget [expr {$mode eq "shift" ? 3000 : 100}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max $scan_budget $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max $scan_budget $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out

# CROSSINGS
# Both reset pins are asynchronous and enter through synchronizers (rst_n into clk, reg_rst_n into reg_clk
# and clk). Their wires to the first stages are bounded by one core period instead of a budget.
set reset_pins [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 1111 -from $reset_pins
# The reset pins are asynchronous, so they have no hold relation to either clock.
set_false_path -hold -from $reset_pins

# The register port is unrelated to the core clock. Its request and done levels cross through
# synchronizers and its address and data are held stable while they are sampled, so every path between
# the two clocks is bounded by one core period on the wire.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound in the other direction, for the done level and the read data.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Unrelated clocks in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
