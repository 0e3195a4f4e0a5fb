set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_size [expr {double([[$block getDieArea] dx]) / $units}]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $units}]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}

proc snap_up {value grid {offset 0}} {
  return [expr {ceil(($value - $offset) / $grid - 1e-6) * $grid + $offset}]
}

proc snap_down {value grid {offset 0}} {
  return [expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}]
}

# PARTITIONS
# u_aggK goes to column K mod 2 and row K / 2, north-west first. The west column keeps R0 and the east
# column is mirrored (MY), so all four clock pins face the vertical channel. The row origins are on the
# M6 pitch (0.064) and the column origins on the M5 pitch (0.048, half a pitch off in the mirrored
# column), so the partitions' pins and free M6 tracks fall on the top's tracks. Channels are 12 um or less.
set strip 44.0
set channel 12.0
set partitions [instances_of mpe_agg]
if {[llength $partitions] != 4} {
  error "Macros: [llength $partitions] partitions found, 4 expected"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

set north_y [snap_down [expr {$die_size - $strip - $height}] 0.064]
set south_y [snap_up [expr {$north_y - $channel - $height}] 0.064]
set west_x [snap_up [expr {$die_size / 2 - $channel / 2 - $width}] 0.048]
set east_x [snap_down [expr {$west_x + $width + $channel}] 0.048 0.024]

foreach name $partitions {
  if {![regexp {([0-9]+)$} $name -> index]} { error "Macros: partition $name has no index" }
  set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
  set y [expr {$index / 2 == 0 ? $north_y : $south_y}]
  set orientation [expr {$index % 2 == 0 ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# STRIP MACROS
# The four count macros stand at the west end of the strip as two back-to-back pairs, pins outward into
# the count logic; the weights macro stands at the east end with its pins west, towards the MAC lanes.
# Their tops are level with the core, and their bases on the M4 pitch for the pin tracks.
set gap 10.0
set x 6.0
set counts [instances_of fakeregfile_128x64]
foreach name $counts orientation {R0 MY R0 MY} {
  set inst [$block findInst $name]
  set macro_width [expr {double([[$inst getMaster] getWidth]) / $units}]
  set macro_height [expr {double([[$inst getMaster] getHeight]) / $units}]
  set y [snap_down [expr {$core_top - $macro_height}] 0.048]
  set x [snap_up $x 0.054]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set x [expr {$x + $macro_width + ($orientation eq "MY" ? $gap : 0)}]
}

foreach name [instances_of fakeram7_128x64] {
  set inst [$block findInst $name]
  set macro_width [expr {double([[$inst getMaster] getWidth]) / $units}]
  set macro_height [expr {double([[$inst getMaster] getHeight]) / $units}]
  set y [snap_down [expr {$core_top - $macro_height}] 0.048]
  place_macro -macro_name $name -location [list [snap_down [expr {$die_size - 6.0 - $macro_width}] 0.054] $y] -orientation R0 -exact
}
