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
