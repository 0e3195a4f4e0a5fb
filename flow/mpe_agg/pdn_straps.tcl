# M6 STRAPS AND SUPPLY PINS
# Each VSS and VDD pair of M6 straps takes the two tracks of a pair that the partition owns, one track
# wide (0.032 um, the only width of the M6 width table that fits), so the third track stays free for the
# top. pdngen only vias inside the crossing of two straps, where no V5 cut meets its enclosure on a
# single-track strap, so the straps, two cuts of the kit's VIA56 at each M5 crossing and the pins are
# drawn here. The cuts go in as a block copy of VIA56, which the grid checker follows.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$block findVia VIA56_STRAP]
set new_via [expr {$via eq "NULL"}]
if {$new_via} { set via [odb::dbVia_create $block VIA56_STRAP] }
foreach box [[$tech findVia VIA56] getBoxes] {
  if {$new_via} { odb::dbBox_create $via [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
  if {[$box getTechLayer] eq $m5} {
    set via_low [$box yMin]
    set via_high [$box yMax]
  }
}
set half_width [expr {round(0.016 * $units)}]
set cut_offset [expr {round(0.029 * $units)}]
set period [expr {round(0.192 * $units)}]
set pitch [expr {14 * $period}]
set first [expr {round(0.016 * $units) + int(ceil(double([$core yMin] + $half_width - round(0.016 * $units)) / $period)) * $period}]

foreach net_name {VSS VDD} track_offset {0 0.064} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  set wire [odb::dbSWire_create $net ROUTED]
  # The ECO stage builds the grid again on a level that keeps its supply ports.
  set pin [$block findBTerm $net_name]
  if {$pin eq "NULL"} { set pin [odb::dbBTerm_create $net $net_name] }
  $pin setSigType [$net getSigType]
  $pin setIoType INOUT
  set count 0
  for {set y [expr {$first + round($track_offset * $units)}]} {$y + $half_width <= [$core yMax]} {incr y $pitch} {
    set crossings {}
    foreach strap $straps {
      lassign $strap x low high
      # The via's M5 enclosure stays on the strap: one that stood 11 nm past a strap's end made a bend
      # in M5, which the deck forbids (M5.AUX.3 on the third pass's top, at the partitions' pin edge).
      if {$y + $via_low >= $low && $y + $via_high <= $high} { lappend crossings $x }
    }
    if {![llength $crossings]} continue

    odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    foreach x $crossings {
      odb::dbSBox_create $wire $via [expr {$x - $cut_offset}] $y STRIPE
      odb::dbSBox_create $wire $via [expr {$x + $cut_offset}] $y STRIPE
    }
    set shape [odb::dbBPin_create $pin]
    odb::dbBox_create $shape $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    $shape setPlacementStatus FIRM
    incr count
  }
  puts "Power: $count M6 straps on $net_name"
}
