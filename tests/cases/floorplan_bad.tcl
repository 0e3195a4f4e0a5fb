# Deliberately bad partition for scripts/check_floorplan.tcl: clk moves to the south edge, the first bank
# turns to face its pair, and the second flop of chain 0 loses its scan input. The check must fail on each.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
place_pin -pin_name clk -layer M5 -location [list [expr {double([$clock_box xMin]) / $units + 0.012}] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    break
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt]
gets $report
gets $report
set second [string trim [gets $report]]
close $report
[[$block findInst $second] findITerm SI] disconnect

write_db $::env(BAD_ODB)
