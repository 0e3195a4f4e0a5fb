set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]
set failures {}
set checked 0

proc fail {message} {
  lappend ::failures $message
}

proc check {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} { fail $message }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# The port or non-buffer pin that drives a net, through repair buffers.
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [lindex [$net getBTerms] 0]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $driver }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return NULL }
  }
}

# The clock port that reaches a clock pin, through clock buffers and gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set input [expr {[string match ICG* [master_of $inst]] ? "CLK" : "A"}]
      if {[$inst findITerm $input] ne "NULL"} { set next [[$inst findITerm $input] getNet] }
    }
    set net $next
  }
  return ""
}

# Scan successors of a net: SI pins, scan_out ports and block scan inputs, through buffers.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} { lappend found $port }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {$name eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $name])} {
        lappend found $pin
      } elseif {[is_buffer $inst] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc pin_edge {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach {edge hit} [list north [expr {[$box yMax] == [$::die yMax]}] south [expr {[$box yMin] == [$::die yMin]}] \
                           west [expr {[$box xMin] == [$::die xMin]}] east [expr {[$box xMax] == [$::die xMax]}]] {
    if {$hit} { return $edge }
  }
  return inside
}

# FLOW SETTINGS
set top_layer [expr {$design eq "mpe_agg" ? "M6" : "M7"}]
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
check {"DFFHQx4_*" in $::env(DONT_USE_CELLS)} "DFFHQx4 may be used, and it has no scan twin"
check {[lsort $::env(CORNERS)] eq {fast slow}} "CORNERS is '$::env(CORNERS)', not slow and fast"
set chain_plan [expr {$design eq "mpe_agg" ? {clk:0:4} : {clk:16:8 reg_clk:24:1}}]
check {$::env(SCAN_CHAINS) eq $chain_plan} "SCAN_CHAINS is '$::env(SCAN_CHAINS)', not '$chain_plan'"

# ROUTING LAYERS
# Routed wires are held to the top layer by sign-off's routing check; here the flow's layer settings and
# the pins are.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_layer [expr {$design eq "mpe_agg" ? "M6" : "M9"}]
foreach port [$block getBTerms] {
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        check {$layer eq $supply_layer} "supply pin [$port getName] is on $layer, not $supply_layer"
      } else {
        check {[[$box getTechLayer] getRoutingLevel] <= $top_level} "pin [$port getName] is on $layer, above $top_layer"
      }
    }
  }
}

if {$design eq "mpe_agg"} {
  # M6 RESERVATION
  # Tracks at y = 0.016 + 0.064 n um; the partition owns n mod 3 = 0 and 1, the top n mod 3 = 2.
  set grid [$block findTrackGrid [$tech findLayer M6]]
  set owned 0
  foreach y [$grid getGridY] {
    set n [expr {($y - round(0.016 * $units)) / round(0.064 * $units)}]
    check {($y - round(0.016 * $units)) % round(0.064 * $units) == 0 && $n % 3 != 2} "M6 track at [um $y] um is one the top owns"
    incr owned
  }
  set full [expr {int([um [$die dy]] / 0.064)}]
  check {abs($owned - 2 * $full / 3) <= 2} "M6 has $owned tracks, not two in three of $full"
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        set center [expr {([$box yMin] + [$box yMax]) / 2 - round(0.016 * $units)}]
        set track [expr {$center / round(0.064 * $units)}]
        check {[$box getDY] == round(0.032 * $units) && $center % round(0.064 * $units) == 0 && $track % 3 != 2} \
          "M6 strap of [$net getName] at [um [$box yMin]] um is off the partition's tracks"
      }
    }
  }
}

# MACROS AND KEEP-OUTS
set macros {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  } else {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  check {[$inst isPlaced]} "[$inst getName] is not placed"
}
# Macros lie inside the die and overlap no other macro.
foreach macro $macros {
  set box [$macro getBBox]
  check {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} \
    "[$macro getName] is not inside the die"
  foreach other $macros {
    if {[$other getId] <= [$macro getId]} continue
    set next [$other getBBox]
    check {[$box xMax] <= [$next xMin] || [$next xMax] <= [$box xMin] || [$box yMax] <= [$next yMin] || [$next yMax] <= [$box yMin]} \
      "[$macro getName] overlaps [$other getName]"
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its own kind.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $loose] == 0} "[llength $loose] supply pins are on no supply net of their kind: [lrange $loose 0 4]"

# No row enters the keep-out around a macro, so a legal placement keeps it clear at every stage.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}

if {$design eq "mpe_agg"} {
  # PARTITION FLOORPLAN
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
  puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
        [expr {$cell_area / $units / $units}] [expr {$macro_area / $units / $units}] [expr {[$core dx] * double([$core dy]) / $units / $units}]]
  check {abs($utilization - 52.0) <= 2.5} [format "utilization %.1f%% is not 52%% within 2.5 points" $utilization]

  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  check {[llength $banks] == 4} "[llength $banks] banks, not 4"
  foreach bank $banks {
    check {[master_of $bank] eq "fakeram_256x128"} "[$bank getName] is a [master_of $bank]"
    check {[um [expr {[[$bank getBBox] yMin] - [$core yMin]}]] < 1.0} "[$bank getName] is not on the south edge"
  }
  foreach {west east} $banks {
    check {[$west getOrient] eq "R0" && [$east getOrient] eq "MY"} \
      "pair [$west getName] [$east getName] is [$west getOrient] [$east getOrient], not R0 MY (pins outward)"
    check {[um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] < 0.1} \
      "pair [$west getName] [$east getName] is not back to back"
  }
  # Hold room: the strip 6 um deep in front of each bank's pin edge, beyond its keep-out, at most 55% full.
  foreach bank $banks {
    set box [$bank getBBox]
    set depth [expr {round(6.0 * $units)}]
    set low [expr {[$bank getOrient] eq "R0" ? [$box xMin] - $halo_x - $depth : [$box xMax] + $halo_x}]
    set high [expr {$low + $depth}]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      set dx [expr {min($high, [$cell xMax]) - max($low, [$cell xMin])}]
      set dy [expr {min([$box yMax], [$cell yMax]) - max([$box yMin], [$cell yMin])}]
      if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
    }
    set density [expr {$used / ($depth * double([$box getDY]))}]
    puts [format "Hold room in front of %s: %.0f%% used" [$bank getName] [expr {100 * $density}]]
    check {$density <= 0.55} [format "the strip in front of %s's pins is %.0f%% full" [$bank getName] [expr {100 * $density}]]
  }

  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    check {[pin_edge $port] eq "north"} "pin [$port getName] is on the [pin_edge $port] edge, not north"
  }
} else {
  # TILE FLOORPLAN
  check {[$die dx] == [$die dy]} "the tile is [um [$die dx]] x [um [$die dy]] um, not square"
  set strip_bottom [expr {[$die yMax] - round(44.0 * $units)}]
  set partitions {}
  foreach macro $macros {
    if {[master_of $macro] eq "mpe_agg"} {
      dict set partitions [$macro getName] $macro
    } else {
      check {[[$macro getBBox] yMin] >= $strip_bottom} "[$macro getName] is below the north strip"
    }
  }
  check {[lsort [dict keys $partitions]] eq {u_agg0 u_agg1 u_agg2 u_agg3}} "partitions are [dict keys $partitions]"
  if {[dict size $partitions] == 4} {
    set box0 [[dict get $partitions u_agg0] getBBox]
    set box1 [[dict get $partitions u_agg1] getBBox]
    set box2 [[dict get $partitions u_agg2] getBBox]
    set box3 [[dict get $partitions u_agg3] getBBox]
    foreach {name orientation} {u_agg0 R0 u_agg1 MY u_agg2 R0 u_agg3 MY} {
      check {[[dict get $partitions $name] getOrient] eq $orientation} "$name is [[dict get $partitions $name] getOrient], not $orientation"
    }
    check {[$box0 xMax] < [$box1 xMin] && [$box0 yMin] > [$box2 yMax] && [$box1 yMin] > [$box3 yMax]} \
      "partitions are not u_agg0 NW, u_agg1 NE, u_agg2 SW, u_agg3 SE"
    check {abs([um [expr {$strip_bottom - max([$box0 yMax], [$box1 yMax])}]]) < 0.5} "the north strip is not 44 um tall"
    foreach {gap name} [list [expr {[$box1 xMin] - [$box0 xMax]}] "vertical channel (north)" \
                             [expr {[$box3 xMin] - [$box2 xMax]}] "vertical channel (south)" \
                             [expr {[$box0 yMin] - [$box2 yMax]}] "horizontal channel (west)" \
                             [expr {[$box1 yMin] - [$box3 yMax]}] "horizontal channel (east)"] {
      check {[um $gap] <= 12.0} "$name is [um $gap] um wide, more than 12"
    }
  }

  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set side [expr {[regexp {^(clk|rst_n|in_|out_)} $name] ? "north" : "south"}]
    check {[pin_edge $port] eq $side} "pin $name is on the [pin_edge $port] edge, not $side"
  }
}

# SCAN
set scan_enable [[$block findBTerm scan_en] getNet]
set skip_patterns $::env(SCAN_SKIP)
set scan_flops {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  set skipped 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [$inst getName]]} { set skipped 1 }
  }
  if {[string match DFF* $master]} {
    check {$skipped} "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDF* $master]} {
    check {!$skipped} "[$inst getName] is a synchronizer's first stage in a chain"
    check {[source_of [[$inst findITerm SE] getNet]] eq [$block findBTerm scan_en]} "[$inst getName]/SE is not on scan_en"
    dict set scan_flops [$inst getName] [clock_root [$inst findITerm CLK]]
  } elseif {[string match ICG* $master]} {
    check {[source_of [[$inst findITerm SE] getNet]] eq [$block findBTerm scan_en]} "[$inst getName]/SE is not on scan_en"
  }
}

set visited {}
foreach chain_spec $::env(SCAN_CHAINS) {
  lassign [split $chain_spec :] clock first count
  set lengths {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain breaks after $length flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
        break
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $visited $name]} {
        fail "chain $chain runs into $name twice"
        break
      }
      dict set visited $name 1
      check {[dict get $scan_flops $name] eq $clock} "chain $chain ($clock) holds $name on [dict get $scan_flops $name]"
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    check {$end eq "scan_out\[$chain\]"} "chain $chain ends at '$end', not scan_out\[$chain\]"
    check {$length <= 1000} "chain $chain holds $length flops, more than 1000"
    lappend lengths $length
    puts "Chain $chain ($clock): $length flops"
  }
  check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains on $clock are unequal: $lengths"
}
check {[dict size $visited] == [dict size $scan_flops]} "[dict size $scan_flops] scan flops, [dict size $visited] in chains"

# Tile chains 4k to 4k+3 run through partition u_aggk.
if {$design eq "mpe_tile"} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set partition [$block findInst "u_agg[expr {$chain / 4}]"]
    set bit "\[[expr {$chain % 4}]\]"
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    check {[llength $loads] == 1 && [lindex $loads 0] eq [$partition findITerm "scan_in$bit"]} \
      "scan_in\[$chain\] does not reach [$partition getName]/scan_in$bit"
    set loads [scan_loads [[$partition findITerm "scan_out$bit"] getNet]]
    check {[llength $loads] == 1 && [lindex $loads 0] eq [$block findBTerm "scan_out\[$chain\]"]} \
      "[$partition getName]/scan_out$bit does not reach scan_out\[$chain\]"
  }
}

# VERDICT
puts "Floorplan check of $design ($odb_file): $checked checks, [llength $failures] failed"
foreach message $failures { puts "FAIL $message" }
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS"
