# CLOCK HELPERS
# Shared by the top's tree stage, the clock balance and the ECO stage.

# The mean late arrival at the top's own flops of clk (partitions and SRAMs left out). With
# arrival_min_rise, the mean early arrival: with the slow and fast corners loaded, that is the fast
# corner's, which the ECO stage's port step judges too.
proc top_flop_mean {{property arrival_max_rise}} {
  set sum 0.0
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {mpe_agg fakeregfile_128x64 fakeram7_128x64}} continue
    set late [get_property $pin $property]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set sum [expr {$sum + $late}]
    if {$low eq "" || $late < $low} { set low $late }
    if {$high eq "" || $late > $high} { set high $late }
    incr count
  }
  if {!$count} { error "CTS: no top flop of clk has an arrival" }
  puts [format "CTS: %d top flops of clk, %s %.1f to %.1f ps" $count $property $low $high]
  return [expr {$sum / $count}]
}

# CLOCK DELAY BUFFER
# A buffer between a clock input pin and its net, placed at the pin, its output on a new net of that name
# with "_net" appended. The top's tree stage uses it for the partition and SRAM clock pins; the caller
# estimates the parasitics again.
proc clock_delay_before {iterm master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# A buffer between a clock driver's output pin and its net, placed at the pin: the driver then drives the
# buffer alone, on a new net of the given name with "_net" appended, and the buffer drives the old net,
# so that the net above the driver keeps its pins (and with them its wires and extraction). The caller
# estimates the parasitics again.
proc clock_delay_after {iterm master name} {
  set block [ord::get_db_block]
  set old [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
