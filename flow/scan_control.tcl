# SCAN CONTROL NETS
# The flow times scan_en only under case analysis in both modes, so no repair sees its load (thousands of
# scan inputs on one net), and the stitch leaves each scan_out port on the last flop of its chain. The
# procedures below buffer both; the flow calls them after the clock tree, the ECO stage on a routed level.

# A buffer between each scan_out port and its chain's last flop, placed inside the port. Returns the nets
# that changed.
proc buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set touched {}
  foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # Plain names: a bracket inside a name is escaped one way in the netlist and another in the SPEF, and
    # sign-off then finds no parasitics for the buffer's nets.
    set base [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $buffer_master "${base}_buffer"]
    set port_net [odb::dbNet_create $block "${base}_port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port disconnect
    $port connect $port_net
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2000}]
    $buffer setPlacementStatus PLACED
    lappend touched $net $port_net
    puts "SCAN: [$port getName] buffered after [[$driver getInst] getName]"
  }
  return $touched
}

# The scan_en tree and, at the top, the test_mode net: case analysis is lifted so that design repair sees
# their load, and the level's constraints are read again afterwards. The third pass's routed top left
# test_mode unbuffered, one port net to ten pins across the tile, at 825 ps of slew against 320 ps.
proc repair_scan_enable {sdc} {
  foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { unset_case_analysis $port }
  }
  estimate_parasitics -placement
  repair_design -verbose
  read_sdc $sdc
}
