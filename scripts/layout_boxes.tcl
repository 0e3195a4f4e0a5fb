# Writes one line per placed instance (group, x0, y0, x1, y1 in um) for the layout picture.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {![$master isCore] || [$master isFiller]} {
    continue
  } else {
    set name [$inst getName]
    set group [lindex [split [string map {"\\" ""} $name] "/"] 0]
    if {$group eq $name} {
      set group top
    }
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
exit
