# ECO STAGE ON A ROUTED LEVEL
# Timing repair on the routed level's parasitics (with ECO_SPEF) and scan control for a level built
# without it: only new cells move, and only the nets of new or re-mastered cells are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM)/6_final.odb
read_sdc $::env(ECO_FROM)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FREE ROOM
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set old_names [dict create]
foreach inst [$block getInsts] { dict set old_names [$inst getName] 1 }

# TIMING REPAIR
# With ECO_SPEF (the top), setup and hold are repaired first, on the routed database's extracted
# parasitics and the cell policy of the flow. Hold may use the HB delay cells here, which the flow bars:
# a BUFx2 gives about 20 ps at FF, and a miss of 90 ps on hundreds of endpoints would otherwise take
# the hold buffers past their area limit. Every instance whose master changes has its nets routed again.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
if {[info exists ::env(ECO_SPEF)]} {
  set_dont_use $::env(DONT_USE_CELLS)
  # Estimates first, then the extracted parasitics on every net that the extraction knows. Setup is
  # repaired by sizing and pin swaps alone: a buffer move builds its tree from global routes, which the
  # incremental global route does not hold for routed nets (RSZ-0074 on a cloned gate's net).
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_buffering
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  report_worst_slack -max
  report_worst_slack -min
}

# SCAN CONTROL
# A level built before the flow buffered its scan control gets it here.
source $::env(MPE_FLOW_DIR)/scan_control.tcl
set touched [buffer_scan_outputs]
repair_scan_enable $::env(ECO_FROM)/6_final.sdc

# PLACE AND ROUTE THE NEW CELLS
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} { incr new_cells }
}
puts "ECO: $new_cells new cells"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Pin access picks each cell's access points together with its row neighbours, so a new or resized cell
# can move a neighbour's access points off the wires that reach it (DRT-1231 on the first top ECO, at an
# unchanged register next to a resized one). The nets of every cell within a micron of a new or
# re-mastered cell in its row are routed again with the cell's own.
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {![dict exists $old_names $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set reach [expr {[$block getDbUnitsPerMicron] * 1}]
set reroute [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} { dict set reroute $other 1 }
  }
}
puts "ECO: [llength $changed] new or re-mastered cells, nets of [dict size $reroute] cells routed again"
foreach inst [dict keys $reroute] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# DETAILED ROUTE
# Should a pin still be left without an access point (DRT-1231), its net loses its wires and the router
# runs again, at most five times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]} break
  if {$attempt >= 5 || ![string match *DRT-1231* $message]} { error $message }
  # The pin's name is only in the log.
  set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {![llength $pins]} { error "ECO: DRT-1231 without a pin name in the log: $message" }
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "ECO: no instance for pin $pin_name: $message" }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "ECO: $pin_name has no access point, [$net getName] routed again (attempt $attempt)"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
