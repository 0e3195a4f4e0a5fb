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

# A net's pins: whether one is a macro's, how many drive, and the box around them (x0 y0 x1 y1, or ""
# without pins).
proc trunk_net_pins {net} {
  set macro 0
  set drivers 0
  set box ""
  foreach iterm [$net getITerms] {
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
  return [list $macro $drivers $box]
}

# The slow nets on the extracted parasitics: a sink's slew over ECO_TRUNK_SLEW_PS (data) or
# ECO_CLOCK_SLEW_PS (register and macro clock pins), one driver, pins spanning at least ECO_TRUNK_MIN_UM
# (half perimeter), and no port or macro pin, since those do not lie on M1. The data threshold lies
# under the stage's slew limit because a whole route moves such nets: on the fifth round three nets under
# 288 ps at SS on the fourth round's extraction, still routed round the partitions, came out at 334 to
# 355 ps. A net that already has guides on M7 (a trunk of an earlier round) keeps its extraction, so
# that the stage's driver steps see its real slew: the fifth round's clock trunk to u_egress/out_valid
# read 61.9 ps at TT where its estimate on M7 had been under 60 ps. On the flow's own result, whose M7
# guides are the global router's and no trunk's, ECO_TRUNK_M7_SINKS = N judges a data net with at most
# N sinks like any other: on the fifteenth pass's top, net6750 (a BUFx16f to one buffer across the
# read-back partition) kept its global route and came out at 0.385 ns against 0.32 ns at SS, and neither
# the slew repair (its estimate lies under the limit) nor the driver step (no stronger BUFx*f) mends
# such a net. Returns a dict of net name to its worst slew.
# With ECO_TRUNK_CLOCK_WIRE_PS, a clock net is slow too where its wire to a late branch takes longer than
# that at SS (trunk_clock_wire below): the late subtrees come earlier and the early ones stay. On the
# fifth round's top, such wires of 20 to 69 ps on eleven clock nets above the register block's and the
# read-back registers' late leaves took the latest top flop from 571 to 526 ps in the session with M7's
# resistance (placement estimates); all seventeen clock nets with over 30 ps of wire took the earliest
# from 407 to 368 ps as well. Each sink is judged by its own branch: on the ninth round's top the
# read-back gate's two middle-channel feeds (44 and 64 ps of wire, flops up to +54 ps at SS) also fed
# its north subtree over 8 ps of wire, whose earliest leaf (-47 ps) kept the whole net off under a rule
# that took the net's flops together, and these registers were the flat tile's latest at both corners
# (skew 108.9 ps at SS, 116.3 ps at FF).
proc trunk_slow_nets {} {
  set block [ord::get_db_block]
  set min_span [expr {round($::env(ECO_TRUNK_MIN_UM) * [$block getDbUnitsPerMicron])}]
  set slow [dict create]
  set clock_wire [expr {[info exists ::env(ECO_TRUNK_CLOCK_WIRE_PS)] && $::env(ECO_TRUNK_CLOCK_WIRE_PS) ne ""}]
  if {$clock_wire} {
    source $::env(MPE_FLOW_DIR)/clock_shift.tcl
    set mean [top_flop_mean]
    set offsets [clock_net_offsets [clock_leaf_offsets $mean]]
  }
  set m7_sinks [expr {[info exists ::env(ECO_TRUNK_M7_SINKS)] && $::env(ECO_TRUNK_M7_SINKS) ne "" ? $::env(ECO_TRUNK_M7_SINKS) : -1}]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$db_net getName]
    if {[dict exists $slow $name] || [llength [$db_net getBTerms]]} continue
    set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    set limit [expr {$clock ? $::env(ECO_CLOCK_SLEW_PS) : $::env(ECO_TRUNK_SLEW_PS)}]
    set worst 0.0
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      if {$clock && ![get_property $sink is_register_clock]} continue
      set slew [get_property $sink slew_max_rise]
      if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    if {$worst <= $limit && $clock && $clock_wire && [dict exists $offsets $name]} {
      set wire [trunk_clock_wire $net $offsets $mean]
      if {$wire ne ""} {
        set worst [lindex $wire 0]
        set limit $::env(ECO_TRUNK_CLOCK_WIRE_PS)
        puts [format "ECO: %s, clock wire of %.1f ps above flops at %+.1f to %+.1f ps" $name {*}$wire]
      }
    }
    if {$worst <= $limit} continue
    lassign [trunk_net_pins $db_net] macro drivers box
    lassign $box x0 y0 x1 y1
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    set on_m7 0
    if {$clock || $sinks > $m7_sinks} {
      foreach guide [$db_net getGuides] {
        if {[[$guide getLayer] getName] eq "M7"} { set on_m7 1 }
      }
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

# With ECO_TRUNK_MIN_DRIVE, a trunk net's buffer driver is moved up its family (next_drive of the ECO
# stage) to at least that drive strength. A trunk is estimated on M7 alone, without its M6 comb, its pin
# stacks and its vias, so the driver step does not see such a net as slow: on the sixteenth pass's round
# eco13 two trunks from BUFx3 placement buffers (u_broadcast/net6356 and net6389) read under 240 ps in the
# session and 0.343 and 0.326 ns against 0.32 ns at SS at sign-off. Returns the number of drivers sized.
proc trunk_driver_floor {trunks min_drive} {
  set block [ord::get_db_block]
  set sized 0
  foreach name [dict keys $trunks] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)} $from -> drive]} continue
    set to $from
    while {$drive < $min_drive} {
      set next [next_drive $to]
      if {$next eq ""} break
      set to $next
      regexp {^BUFx(\d+)} $to -> drive
    }
    if {$to eq $from} continue
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr sized
    puts "ECO: trunk net $name, driver [$inst getName] $from -> $to"
  }
  puts "ECO: $sized trunk drivers sized to at least drive $min_drive"
  return $sized
}

# The long nets that the stage's own repairs make or change, with ECO_TRUNK_NEW_UM: a data net that is
# new or has other pins than on the routed level, one driver, no port or macro pin, pins spanning at
# least that many microns (half perimeter) over a box that overlaps a partition. Such a net has no
# extraction, and its estimate does not see the way round the partitions that its global route takes:
# on the fourteenth pass's top the slew repair split ten register block nets that already ran on M7,
# and the new nets from its long-wire buffers (spans of 166 to 171 um across a partition) were routed
# round it at up to 0.480 ns against 0.32 ns at SS (sign-off's worst pins). OLD_PINS is the dict of
# net name to its pins before the repairs. Returns the dict of trunk nets with these added.
proc trunk_new_nets {trunks old_pins} {
  set block [ord::get_db_block]
  set min_span [expr {round($::env(ECO_TRUNK_NEW_UM) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mpe_agg"} { lappend boxes [$inst getBBox] }
  }
  if {![llength $boxes]} { error "ECO: ECO_TRUNK_NEW_UM is set but no partition is placed" }
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set name [$net getName]
    if {[dict exists $trunks $name]} continue
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
    lassign [trunk_net_pins $net] macro drivers box
    if {$macro || $drivers != 1 || $box eq ""} continue
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 < $min_span} continue
    set over 0
    foreach part $boxes {
      if {$x0 < [$part xMax] && $x1 > [$part xMin] && $y0 < [$part yMax] && $y1 > [$part yMin]} { set over 1 }
    }
    if {!$over} continue
    puts [format "ECO: %s, new or changed, pins over %.1f um across a partition, trunk over the partitions" \
      $name [expr {($x1 - $x0 + $y1 - $y0) / double([$block getDbUnitsPerMicron])}]]
    dict set trunks $name 0.0
    incr added
  }
  puts "ECO: $added new or changed long nets get trunks over the partitions"
  return $trunks
}

# The slowest wire of a clock net to a late branch, with that branch's earliest and latest flop against
# the mean, or "" where the net is no clock trunk. A branch is a sink's flops: those below a buffer or
# gate, or the register itself. A late branch lies behind over ECO_TRUNK_CLOCK_WIRE_PS of wire, with its
# latest flop more than ECO_TRUNK_CLOCK_LATE_PS after the mean. The trunk is taken to save half of each
# wire over half that bound, so no branch that it speeds may then have a flop more than
# ECO_TRUNK_CLOCK_EARLY_PS before the mean, and a branch without top flops (partitions, SRAMs) must lie
# behind a shorter wire.
proc trunk_clock_wire {net offsets mean} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set start [get_property $driver arrival_max_rise]
  set bound $::env(ECO_TRUNK_CLOCK_WIRE_PS)
  set best ""
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set wire [expr {$arrival - $start}]
    set gain [expr {$wire > $bound / 2.0 ? $wire / 2.0 : 0.0}]
    set branch ""
    if {[get_property $sink is_register_clock]} {
      if {[get_property [get_cells -of_objects $sink] ref_name] ni {mpe_agg fakeregfile_128x64 fakeram7_128x64}} {
        set branch [list [expr {$arrival - $mean}] [expr {$arrival - $mean}]]
      }
    } else {
      set output [get_pins -quiet -of_objects [get_cells -of_objects $sink] -filter "direction == output"]
      if {[llength $output] == 1} {
        set below [[sta::sta_to_db_pin $output] getNet]
        if {$below ne "NULL" && [dict exists $offsets [$below getName]]} { set branch [dict get $offsets [$below getName]] }
      }
    }
    if {$branch eq ""} {
      if {$gain > 0} { return "" }
      continue
    }
    lassign $branch low high
    if {$gain > 0 && $low - $gain < -$::env(ECO_TRUNK_CLOCK_EARLY_PS)} { return "" }
    if {$wire > $bound && $high > $::env(ECO_TRUNK_CLOCK_LATE_PS) && ($best eq "" || $wire > [lindex $best 0])} {
      set best [list $wire $low $high]
    }
  }
  return $best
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
  # The spine lies in the driver's row where that row is clear of the partitions over the comb's width,
  # else in the clear row with the least M7 to the driver and the sinks, reached from the driver's stack
  # up M7 in its column.
  set spine [trunk_spine_row $low $high $dy [lmap cell $cells {lindex $cell 1}]]
  if {$spine != $dy} {
    set down [expr {$spine < $dy ? -1 : 1}]
    trunk_guide $net 6 7 [trunk_box [expr {$dx - 1}] [expr {$dx + 1}] [expr {$dy - 1}] [expr {$dy + 1}]]
    trunk_guide $net 7 7 [trunk_box [expr {$dx - 1}] [expr {$dx + 1}] [expr {$dy - $down}] [expr {$spine + $down}]]
    trunk_guide $net 6 7 [trunk_box [expr {$dx - 1}] [expr {$dx + 1}] [expr {$spine - 1}] [expr {$spine + 1}]]
    puts "ECO: trunk net [$net getName], spine moved from row $dy to row $spine, clear of the partitions"
  }
  trunk_guide $net 6 6 [trunk_box $low $high [expr {$spine - 1}] [expr {$spine + 1}]]
  foreach cell $cells {
    if {$cell eq $driver} continue
    lassign $cell sx sy
    set left [expr {$sx - 1}]
    set right [expr {$sx + 1}]
    trunk_guide $net 6 7 [trunk_box $left $right [expr {$spine - 1}] [expr {$spine + 1}]]
    set down [expr {$sy < $spine ? -1 : 1}]
    trunk_guide $net 7 7 [trunk_box $left $right [expr {$spine - $down}] [expr {$sy + $down}]]
    trunk_guide $net 6 7 [trunk_box $left $right [expr {$sy - 1}] [expr {$sy + 1}]]
    trunk_pin_stack $net $sx $sy
  }
  return 1
}

# The row for a spine from column LOW to HIGH, three cells tall, that overlaps no partition: ROW itself
# where it is clear, else the clear row with the least vertical run to ROW and to each of SINK_ROWS. The
# partitions take M1 to M6, and the ninth round's one spine drawn over u_agg0 (its driver stood in the
# centre channel beside it) ended that round's route with 3 markers against the partition and its M6
# supply straps.
proc trunk_spine_row {low high row sink_rows} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mpe_agg"} { lappend boxes [$inst getBBox] }
  }
  set rows [expr {[llength $::trunk_gy] - 1}]
  set best ""
  for {set candidate 1} {$candidate <= $rows - 2} {incr candidate} {
    set spine [trunk_box $low $high [expr {$candidate - 1}] [expr {$candidate + 1}]]
    set clear 1
    foreach box $boxes {
      if {[$spine xMin] < [$box xMax] && [$spine xMax] > [$box xMin] &&
          [$spine yMin] < [$box yMax] && [$spine yMax] > [$box yMin]} { set clear 0; break }
    }
    if {!$clear} continue
    if {$candidate == $row} { return $row }
    set cost [expr {abs($candidate - $row)}]
    foreach sink_row $sink_rows { incr cost [expr {abs($candidate - $sink_row)}] }
    if {$best eq "" || $cost < $best_cost} { lassign [list $candidate $cost] best best_cost }
  }
  if {$best eq ""} { error "ECO: no row clear of the partitions for a trunk spine from column $low to $high" }
  return $best
}
