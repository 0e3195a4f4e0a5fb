# Port names that match a pattern, bus bits in index order.
proc port_names {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} { lappend names [$port getName] }
  }
  return [lsort -dictionary $names]
}

# Spreads the named pins evenly along one die edge between two offsets (um) from its start, on the tracks
# of the given layer. Offsets count from the west end of a north or south edge.
proc place_pin_row {edge layer from to names} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridX]
  set track_origin [expr {double([lindex $tracks 0]) / $units}]
  set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $units}]
  set y [expr {$edge eq "top" ? double([$die yMax]) / $units : double([$die yMin]) / $units}]
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set index 0
  foreach name $names {
    set x [expr {double([$die xMin]) / $units + $from + ($index + 0.5) * $step}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}
