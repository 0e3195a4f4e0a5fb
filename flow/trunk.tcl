# TRUNKS OVER THE PARTITIONS
# Sourced by the ECO stage with ECO_TRUNK_MIN_UM. The partitions block M1 to M6 and leave M7 free, but
# the global router takes the top's nets between the north strip and the middle channel around the upper
# partitions, through the centre channel or along the die's edges, on M2 to M5: on the fourth ECO round
# 37 such nets drove their sinks at up to 762 ps against 320 ps (a crossing of 134 um came out at about
# 300 um of M2 and M3, which have 40 to 46 ohm/um against 12.5 on M7). Repeaters cannot help there,
# since no row lies over a partition: the stage's halfway repeaters were legalized to the channel's edge.
#
# Such a net is routed along guides of its own, a comb: from the driver's pin up to M6, along M6 in the
# driver's row (in a strip or channel, outside every partition), and for each sink down M7 in the sink's
# column and back down to its pin. The pins' cells are those of the net's global route (its M1 guides that
# touch a pin), so that the detailed router finds each pin inside a guide.

# The slow nets on the extracted parasitics: a sink's slew over ECO_TRUNK_SLEW_PS (data) or
# ECO_CLOCK_SLEW_PS (register and macro clock pins), one driver, pins spanning at least ECO_TRUNK_MIN_UM
# (half perimeter), and no port or macro pin, since those do not lie on M1. The data threshold lies
# under the stage's slew limit because a whole route moves such nets: on the fifth round three nets under
# 288 ps at SS on the fourth round's extraction, still routed round the partitions, came out at 334 to
# 355 ps. A net that already has guides on M7 (a trunk of an earlier round) keeps its extraction, so
# that the stage's driver steps see its real slew: the fifth round's clock trunk to u_egress/out_valid
# read 61.9 ps at TT where its estimate on M7 had been under 60 ps. Returns a dict of net name to its
# worst slew.
# With ECO_TRUNK_CLOCK_WIRE_PS, a clock net whose wire to one of its sinks takes longer than that at SS
# is slow too where every top flop below it comes no earlier than the top flops' mean less
# ECO_TRUNK_CLOCK_EARLY_PS and the latest more than ECO_TRUNK_CLOCK_LATE_PS after it: the late subtrees
# come earlier and the early ones stay. On the fifth round's top, such wires of 20 to 69 ps on eleven
# clock nets above the register block's and the read-back registers' late leaves took the latest top
# flop from 571 to 526 ps in the session with M7's resistance (placement estimates); all seventeen
# clock nets with over 30 ps of wire took the earliest from 407 to 368 ps as well.
proc trunk_slow_nets {} {
  set block [ord::get_db_block]
  set min_span [expr {round($::env(ECO_TRUNK_MIN_UM) * [$block getDbUnitsPerMicron])}]
  set slow [dict create]
  set clock_wire [expr {[info exists ::env(ECO_TRUNK_CLOCK_WIRE_PS)] && $::env(ECO_TRUNK_CLOCK_WIRE_PS) ne ""}]
  if {$clock_wire} {
    source $::env(MPE_FLOW_DIR)/clock_shift.tcl
    set offsets [clock_net_offsets [clock_leaf_offsets [top_flop_mean]]]
  }
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$db_net getName]
    if {[dict exists $slow $name] || [llength [$db_net getBTerms]]} continue
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    set limit [expr {$clock ? $::env(ECO_CLOCK_SLEW_PS) : $::env(ECO_TRUNK_SLEW_PS)}]
    set worst 0.0
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      if {$clock && ![get_property $sink is_register_clock]} continue
      set slew [get_property $sink slew_max_rise]
      if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    if {$worst <= $limit && $clock && $clock_wire && [dict exists $offsets $name]} {
      # The wire delay to the latest sink, against a subtree late enough.
      lassign [dict get $offsets $name] low high
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1 && $low >= -$::env(ECO_TRUNK_CLOCK_EARLY_PS) && $high > $::env(ECO_TRUNK_CLOCK_LATE_PS)} {
        set start [get_property $driver arrival_max_rise]
        set wire 0.0
        foreach sink [get_pins -of_objects $net -filter "direction == input"] {
          set arrival [get_property $sink arrival_max_rise]
          if {[string is double -strict $arrival]} { set wire [expr {max($wire, $arrival - $start)}] }
        }
        if {$wire > $::env(ECO_TRUNK_CLOCK_WIRE_PS)} {
          set worst $wire
          set limit $::env(ECO_TRUNK_CLOCK_WIRE_PS)
          puts [format "ECO: %s, clock wire of %.1f ps above flops at %+.1f to %+.1f ps" $name $wire $low $high]
        }
      }
    }
    if {$worst <= $limit} continue
    set macro 0
    set drivers 0
    set box ""
    foreach iterm [$db_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
      if {[$iterm isOutputSignal]} { incr drivers }
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
          [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
      }
    }
    lassign $box x0 y0 x1 y1
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    set on_m7 0
    foreach guide [$db_net getGuides] {
      if {[[$guide getLayer] getName] eq "M7"} { set on_m7 1 }
    }
    set reason ""
    if {$on_m7} { set reason "already on M7" } elseif {$macro} { set reason "a macro pin" } elseif {$drivers != 1} { set reason "$drivers drivers" } elseif {$span < $min_span} {
      set reason [format "pins within %.1f um" [expr {$span / double([$block getDbUnitsPerMicron])}]]
    }
    if {$reason ne ""} {
      puts [format "ECO: %s, sinks at %.1f ps against %.1f ps, no trunk (%s)" $name $worst $limit $reason]
      continue
    }
    puts [format "ECO: %s, sinks at %.1f ps against %.1f ps, trunk over the partitions" $name $worst $limit]
    dict set slow $name $worst
  }
  return $slow
}

# GLOBAL ROUTE CELLS
proc trunk_grid {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "ECO: the level has no global route cell grid for its trunks" }
  set ::trunk_gx [$grid getGridX]
  set ::trunk_gy [$grid getGridY]
  lappend ::trunk_gx [[$block getDieArea] xMax]
  lappend ::trunk_gy [[$block getDieArea] yMax]
}
proc trunk_cell {x y} {
  return [list [lsearch -integer -bisect $::trunk_gx $x] [lsearch -integer -bisect $::trunk_gy $y]]
}
# The box of the cells from column x0 to x1 and row y0 to y1, in either order.
proc trunk_box {x0 x1 y0 y1} {
  set last_x [expr {[llength $::trunk_gx] - 2}]
  set last_y [expr {[llength $::trunk_gy] - 2}]
  lassign [list [expr {max(0, min($x0, $x1))}] [expr {min($last_x, max($x0, $x1))}]] x0 x1
  lassign [list [expr {max(0, min($y0, $y1))}] [expr {min($last_y, max($y0, $y1))}]] y0 y1
  return [odb::new_Rect [lindex $::trunk_gx $x0] [lindex $::trunk_gy $y0] \
    [lindex $::trunk_gx [expr {$x1 + 1}]] [lindex $::trunk_gy [expr {$y1 + 1}]]]
}
proc trunk_guide {net low high box} {
  set tech [[ord::get_db] getTech]
  return [odb::dbGuide_create $net [$tech findLayer M$low] [$tech findLayer M$high] $box 0]
}
# Vias from the pin's M1 up to M6: the M1 to M2 via in the pin's cell, the layers above over the three
# by three cells around it, with a wire guide on each layer between. The comb's guides are three cells
# wide (1.7 um): one cell is 0.57 um, and an M7 supply strap (0.544 um) or an M6 one (0.288 um) can fill
# most of a one-cell guide, where the router then finds no free track inside it.
proc trunk_pin_stack {net column row} {
  set via [trunk_guide $net 1 2 [trunk_box $column $column $row $row]]
  $via setIsConnectedToTerm 1
  set box [trunk_box [expr {$column - 1}] [expr {$column + 1}] [expr {$row - 1}] [expr {$row + 1}]]
  for {set k 2} {$k < 6} {incr k} {
    trunk_guide $net $k $k $box
    trunk_guide $net $k [expr {$k + 1}] $box
  }
  trunk_guide $net 6 6 $box
}

# The comb of one net, in place of its guides and wires. Returns 0 where its guides name fewer than two
# pin cells (all its pins in one cell), which leaves the net as it is.
proc trunk_comb {net} {
  set cells {}
  foreach guide [$net getGuides] {
    if {![$guide isConnectedToTerm] || [[$guide getLayer] getName] ne "M1"} continue
    set box [$guide getBox]
    lappend cells [trunk_cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] < 2} { return 0 }
  # The driver's cell is the pin cell nearest to its pin.
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    lassign [trunk_cell [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] px py
    set distance ""
    foreach cell $cells {
      lassign $cell cx cy
      set d [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$distance eq "" || $d < $distance} { lassign [list $d $cell] distance driver }
    }
  }
  if {$driver eq ""} { error "ECO: trunk net [$net getName] has no driver" }
  lassign $driver dx dy
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  trunk_pin_stack $net $dx $dy
  set columns [lmap cell $cells {lindex $cell 0}]
  set low [expr {[tcl::mathfunc::min {*}$columns] - 1}]
  set high [expr {[tcl::mathfunc::max {*}$columns] + 1}]
  trunk_guide $net 6 6 [trunk_box $low $high [expr {$dy - 1}] [expr {$dy + 1}]]
  foreach cell $cells {
    if {$cell eq $driver} continue
    lassign $cell sx sy
    set left [expr {$sx - 1}]
    set right [expr {$sx + 1}]
    trunk_guide $net 6 7 [trunk_box $left $right [expr {$dy - 1}] [expr {$dy + 1}]]
    set down [expr {$sy < $dy ? -1 : 1}]
    trunk_guide $net 7 7 [trunk_box $left $right [expr {$dy - $down}] [expr {$sy + $down}]]
    trunk_guide $net 6 7 [trunk_box $left $right [expr {$sy - 1}] [expr {$sy + 1}]]
    trunk_pin_stack $net $sx $sy
  }
  return 1
}
