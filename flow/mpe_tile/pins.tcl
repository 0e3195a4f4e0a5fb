source $::env(MPE_FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set middle [expr {$width / 2}]

# NORTH EDGE
# The clock enters at the middle, over the vertical channel. The input link spreads on both sides of it
# above the ingress and broadcast logic, and the output link lies east above the egress.
set in_low {}
set in_high {}
foreach name [port_names in_data*] {
  regexp {\[([0-9]+)\]} $name -> bit
  if {$bit < 144} { lappend in_low $name } else { lappend in_high $name }
}
place_pin_row top M5 [expr {$middle - 114}] [expr {$middle - 4}] $in_low
place_pin_row top M5 [expr {$middle - 4}] [expr {$middle + 4}] {rst_n in_valid clk in_credit}
place_pin_row top M5 [expr {$middle + 4}] [expr {$middle + 114}] $in_high
place_pin_row top M5 [expr {$middle + 117}] [expr {$width - 3}] [concat {out_valid out_credit} [port_names out_data*]]

# SOUTH EDGE
# The register port and test pins sit at the foot of the vertical channel, which leads them up to the strip.
set register [concat [port_names reg_addr*] [port_names reg_wdata*] {reg_we reg_req reg_rst_n}]
set register_out [concat {reg_ack} [port_names reg_rdata*]]
set test [concat {scan_en test_mode} [port_names scan_in*] [port_names scan_out*]]
place_pin_row bottom M5 [expr {$middle - 10}] [expr {$middle - 0.2}] [concat $register $register_out]
place_pin_row bottom M5 [expr {$middle - 0.2}] [expr {$middle + 0.2}] {reg_clk}
place_pin_row bottom M5 [expr {$middle + 0.2}] [expr {$middle + 10}] $test

set placed [concat $in_low $in_high {rst_n in_valid clk in_credit out_valid out_credit} [port_names out_data*] \
                   $register $register_out {reg_clk} $test]
set all_ports [port_names *]
if {[llength $placed] != [llength $all_ports] || [lsort -unique $placed] ne [lsort $all_ports]} {
  error "Pins: the edge lists do not match the ports of [$block getName]"
}
