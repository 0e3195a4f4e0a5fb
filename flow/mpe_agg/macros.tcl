set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "Macros: [llength $banks] banks found, 4 expected"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$master getWidth]) / $units}]

# The banks stand on the south edge as two back-to-back pairs. A west bank keeps R0 with its pins to the
# west, an east bank is mirrored (MY) with its pins to the east. The middle logic column serves two pin
# edges, so it is twice as wide as each outer column.
set outer [expr {($core_width - 4 * $bank_width) / 4}]
set site 0.054
set columns [list [expr {$core_x + $outer}] \
                  [expr {$core_x + $outer + $bank_width}] \
                  [expr {$core_x + 3 * $outer + 2 * $bank_width}] \
                  [expr {$core_x + 3 * $outer + 3 * $bank_width}]]
set orientations {R0 MY R0 MY}

# Bank pins sit 0.06 um above a multiple of 0.288 from the macro's edge, so a base on a multiple of the
# M4 pitch (0.048) puts every pin on an M4 track.
set base [expr {ceil($core_y / 0.048) * 0.048}]

foreach name $banks x $columns orientation $orientations {
  set x [expr {$core_x + round(($x - $core_x) / $site) * $site}]
  place_macro -macro_name $name -location [list $x $base] -orientation $orientation -exact
}

# HOLD ROOM
# Every bank input needs a few delay cells at the fast corner. A strip in front of each pin edge is held
# to half density during global placement, so that those cells find room next to the pins.
set strip 6.0
set halo $::env(MACRO_ROWS_HALO_X)
foreach name $banks orientation $orientations {
  set box [[$block findInst $name] getBBox]
  set low [expr {$orientation eq "R0" ? [$box xMin] - round(($halo + $strip) * $units) : [$box xMax] + round($halo * $units)}]
  set blockage [odb::dbBlockage_create $block $low [$box yMin] [expr {$low + round($strip * $units)}] [$box yMax]]
  $blockage setMaxDensity 50
}
