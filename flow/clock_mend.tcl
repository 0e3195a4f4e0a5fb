# CLOCK MEND ON A ROUTED LEVEL
# A clock sink at the end of a long clock wire gets a buffer halfway along it, and only the two nets
# that this changes are routed; every other net keeps its wires. MEND_CLOCK_SINK is a pattern that
# matches the sink's instance alone (its CLK pin), MEND_CHANNEL the two blocks whose gap holds the buffer (it stands in the middle
# of the gap, halfway between the driver's row and the sink's), MEND_BUFFER the buffer's master. On the
# top's first ECO round the reset flop of partition 3 stands in the channel between the partitions and
# hangs 141 um from its north-strip driver (clock slew 98.9 ps at TT against 60 ps).
foreach name {MEND_CLOCK_SINK MEND_CHANNEL MEND_BUFFER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "Clock mend: $name is not set" }
}
source $::env(MPE_FLOW_DIR)/routed_load.tcl
set db [ord::get_db]

# Fillers out and every placed cell locked, so that only the new buffer moves.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} { source $::env(FASTROUTE_TCL) }
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
global_route -start_incremental

# THE BUFFER
set sinks {}
foreach inst [$block getInsts] {
  if {[string match $::env(MEND_CLOCK_SINK) [$inst getName]]} { lappend sinks $inst }
}
if {[llength $sinks] != 1} { error "Clock mend: $::env(MEND_CLOCK_SINK) matches [llength $sinks] instances, not one" }
set sink [lindex $sinks 0]
puts "MEND: sink [$sink getName]"
set clk_iterm [$sink findITerm CLK]
set old_net [$clk_iterm getNet]
if {$old_net eq "NULL" || [$old_net getSigType] ne "CLOCK"} { error "Clock mend: [$sink getName]/CLK is on no clock net" }
set driver NULL
foreach it [$old_net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
if {$driver eq "NULL"} { error "Clock mend: the clock net [$old_net getName] has no driving cell" }
lassign $::env(MEND_CHANNEL) west east
set west_box [[$block findInst $west] getBBox]
set east_box [[$block findInst $east] getBBox]
set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set y [expr {([lindex [$driver getLocation] 1] + [lindex [$sink getLocation] 1]) / 2}]
puts "MEND: channel [expr {[$west_box xMax]/1000.0}] to [expr {[$east_box xMin]/1000.0}] um, buffer near [expr {$x/1000.0}] [expr {$y/1000.0}]"
set master [$db findMaster $::env(MEND_BUFFER)]
if {$master eq "NULL"} { error "Clock mend: no master $::env(MEND_BUFFER)" }
set buf [odb::dbInst_create $block $master eco_clock_mid_0]
set new_net [odb::dbNet_create $block eco_clock_mid_net_0]
$new_net setSigType CLOCK
$clk_iterm disconnect
$clk_iterm connect $new_net
[$buf findITerm A] connect $old_net
[$buf findITerm Y] connect $new_net
$buf setLocation [expr {$x - [$master getWidth] / 2}] $y
$buf setPlacementStatus PLACED
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set loc [$buf getLocation]
puts "MEND: buffer at [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}]"

# ROUTE
# The old clock net loses its wire; a net that keeps its wires loses its guides, so that the router
# routes the two changed nets alone.
if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
global_connect
global_route -end_incremental
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net clearGuides
  incr cleared
}
set to_route {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { lappend to_route [$net getName] }
}
puts "MEND: $cleared nets keep their wires, to route: $to_route"
pin_access
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
