source $::env(MPE_FLOW_DIR)/pin_rows.tcl

# NORTH EDGE
# Every pin is on the north edge. Each lane's features and sums share a slice of the edge, west to east,
# and the control pins and clk follow at the east end, which faces the tile's vertical channel in both
# orientations.
set order {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} { lappend order "edge_feat\[$bit\]" }
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} { lappend order "rb_data\[$bit\]" }
}
foreach pattern {edge_valid edge_first edge_node* edge_coef* edge_credit edge_done rb_valid rb_node* rb_data_valid
                 rst_n scan_en test_mode scan_in* scan_out* clk} {
  lappend order {*}[port_names $pattern]
}

set all_ports [port_names *]
if {[llength $order] != [llength $all_ports] || [lsort -unique $order] ne [lsort $all_ports]} {
  error "Pins: the north edge list does not match the ports of [[ord::get_db_block] getName]"
}

set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin_row top M5 2.0 [expr {$width - 2.0}] $order
