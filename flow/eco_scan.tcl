# ECO STAGE ON A ROUTED LEVEL
# Timing repair on the routed level's parasitics (with ECO_SPEF) and scan control for a level built
# without it: only new cells move, and only the nets of new or re-mastered cells are routed again, or,
# with ECO_ROUTE_WHOLE, every signal net is routed again, from a new global route or, with
# ECO_KEEP_GUIDES, along its old guides.
source $::env(MPE_FLOW_DIR)/routed_load.tcl
# The grid step alone (ECO_GRID_ONLY) routes nothing, so it never takes the whole route's looser grid check.
set grid_only [expr {[info exists ::env(ECO_GRID_ONLY)] && $::env(ECO_GRID_ONLY)}]
set whole [expr {!$grid_only && [info exists ::env(ECO_ROUTE_WHOLE)] && $::env(ECO_ROUTE_WHOLE)}]

# POWER GRID
# With ECO_PDN_REBUILD, the supply wiring is built again from the level's PDN_TCL (and POST_PDN_TCL), so
# that a grid changed above the signal layers, or one that lost shapes, reaches a routed level without
# routing it again. The grid up to M6, its vias up to V6 and the M7 straps' tracks are the routing's
# obstructions: the rebuilt grid may leave some out, but the stage stops if it adds or moves any.
proc supply_shapes {} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getBottomLayer] getName]
          if {$layer in {M7 M8}} continue
          lappend shapes "$name V$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M8 M9}} continue
          # An M7 strap may end elsewhere: only its track is kept.
          if {$layer eq "M7"} {
            lappend shapes "$name M7 [$box xMin] [$box xMax]"
          } else {
            lappend shapes "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      }
    }
  }
  return [lsort $shapes]
}
if {[info exists ::env(ECO_PDN_REBUILD)] && $::env(ECO_PDN_REBUILD)} {
  set before [supply_shapes]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
  }
  source $::env(PDN_TCL)
  pdngen
  if {[info exists ::env(POST_PDN_TCL)]} { source $::env(POST_PDN_TCL) }
  set after [supply_shapes]
  # The clock nets keep their wires through a whole route only under an unchanged grid (below).
  set ::eco_grid_same [expr {$before eq $after}]
  # A level routed whole again keeps only its cells' rails and their vias: the grid above M2 may change.
  if {$whole} {
    set before [lsearch -all -inline -regexp $before {^\S+ (M1|M2|VM1) }]
    set after [lsearch -all -inline -regexp $after {^\S+ (M1|M2|VM1) }]
  }
  set old_shapes [dict create]
  foreach shape $before { dict set old_shapes $shape 1 }
  set added [lmap shape $after { if {[dict exists $old_shapes $shape]} continue; set shape }]
  if {[llength $added]} {
    set scope [expr {$whole ? "on M1 and M2" : "up to M7"}]
    error "ECO: the rebuilt grid adds or moves [llength $added] shapes or vias $scope, first [lindex $added 0]"
  }
  set scope [expr {$whole ? "on M1 and M2" : "up to M7"}]
  puts "ECO: supply grid rebuilt, [llength $after] of [llength $before] shapes and vias $scope kept, none added"
  # The grid check's bad cases (make flow-grid-bad) end here.
  if {[info exists ::env(ECO_STOP_AFTER_GRID)] && $::env(ECO_STOP_AFTER_GRID)} { exit }
}

if {![info exists ::eco_grid_same]} { set ::eco_grid_same 1 }

# GRID ONLY
# With ECO_GRID_ONLY the stage ends here: the supply grid is rebuilt and nothing else changes, so no
# signal net is routed again (variant grid). It serves where the routed level is judged with the new grid
# before the repairs, whose incremental route takes about as long as a full one.
if {$grid_only} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# SLEW BY SIZING AND SPLITTING
# Routed wires can leave a buffer's sinks over their slew limit where its estimate was under it (the
# partition's 113-pin read-back select net at 341 ps against 320, a clock leaf of 13 flops at 76 ps at SS
# against about 46 on its neighbours). Each buffer or clock gate whose sinks exceed ECO_SLEW_PS (data)
# or ECO_CLOCK_SLEW_PS (clock pins) is moved up its family's drive strengths, one step a round. The wire
# dominates on such nets (the select net's driver at BUFx24 still left 326 ps), so a driver that is
# still over its limit at the top of its family gets a twin on the same inputs, which takes the half of
# the sinks beyond the median of the longer side of their box, once. The nets of both are routed again
# and the final extraction tells the result.
# With ECO_CLOCK_FIRST, clock drivers are sized and split ahead of the timing repairs, so that these see
# the clock as it will be routed, and a clock twin stands beside its original instead of among its sinks:
# on the top's second round, sized after the repairs, a twin placed among its sinks took the register
# tree's root net from 9.8 to 27.8 fF and left setup and hold 75 and 66 ps short.
set ::eco_clock_first [expr {[info exists ::env(ECO_CLOCK_FIRST)] && $::env(ECO_CLOCK_FIRST)}]
# With ECO_CLOCK_SLEW_PINS = register, a clock driver is judged by the clock pins of registers and macros
# alone, which sign-off's clock slew reads; the clock gates' and tree buffers' inputs are left to the
# data slew limit. On the rebuilt top, whose register clock pins sign-off read at 38.8 ps at TT, every
# pin of the clock nets against 60 ps at SS sized or split 40 clock drivers and took setup from +23.2
# to -22.2 ps before the repairs.
set ::eco_register_clock_pins [expr {[info exists ::env(ECO_CLOCK_SLEW_PINS)] && $::env(ECO_CLOCK_SLEW_PINS) eq "register"}]
proc next_drive {master_name} {
  if {![regexp {^(BUF|ICG)x(\d+)(f?)_(.*)$} $master_name -> family drive fast suffix]} { return "" }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${family}x(\\d+)(f?)_${suffix}\$" $name -> other]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { set barred 1 } }
      if {$barred || $other <= $drive || ($other == $drive && $name eq $master_name)} continue
      if {$best eq "" || $other < $best_drive} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

set ::eco_split [dict create]
proc split_sinks {inst} {
  set block [ord::get_db_block]
  set out_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $out_name] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # A driver of one sink has nothing to share: its twin would take the sink and leave it driving
  # nothing (15 such buffers in the top's first round, which flat timing then found without parasitics).
  # A data net of one sink gets a repeater of the driver's kind halfway along instead: the top's second
  # round left 49 such drivers, most of them the flow's long-wire buffers in the broadcast block, with
  # their sinks at up to 519 ps at the largest drive.
  if {[llength $sinks] < 2} {
    if {[$net getSigType] eq "CLOCK" || ![llength $sinks]} {
      puts "ECO: [$inst getName] drives one sink, not split"
      return 0
    }
    lassign [lindex $sinks 0] iterm x y
    set number 0
    while {[$block findInst "eco_repeat_$number"] ne "NULL" || [$block findNet "eco_repeat_net_$number"] ne "NULL"} {
      incr number
    }
    set repeater [odb::dbInst_create $block [$inst getMaster] "eco_repeat_$number"]
    set repeater_net [odb::dbNet_create $block "eco_repeat_net_$number"]
    $repeater_net setSigType [$net getSigType]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    $iterm disconnect
    $iterm connect $repeater_net
    set box [[$inst findITerm $out_name] getBBox]
    $repeater setLocation [expr {([$box xMin] + $x) / 2}] [expr {([$box yMin] + $y) / 2}]
    $repeater setPlacementStatus PLACED
    puts "ECO: [$inst getName] drives one sink, repeater [$repeater getName] halfway"
    return 1
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  # The first free number: a level that has been through an earlier round holds its twins already.
  set number 0
  while {[$block findInst "eco_split_$number"] ne "NULL" || [$block findNet "eco_split_net_$number"] ne "NULL"} {
    incr number
  }
  set twin [odb::dbInst_create $block [$inst getMaster] "eco_split_$number"]
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$iterm isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $input
  }
  set twin_net [odb::dbNet_create $block "eco_split_net_$number"]
  $twin_net setSigType [$net getSigType]
  [$twin findITerm $out_name] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  if {$::eco_clock_first && [$net getSigType] eq "CLOCK"} {
    # The legalizer puts the twin in the nearest free site.
    set box [$inst getBBox]
    $twin setLocation [$box xMin] [$box yMin]
  } else {
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  }
  $twin setPlacementStatus PLACED
  dict set ::eco_split [$inst getName] [$twin getName]
  dict set ::eco_split [$twin getName] [$inst getName]
  return 1
}

# SCOPE is all, clock (drivers of clock nets) or data (the others).
# With ECO_TRUNK_DRIVER_PS, a trunk net's driver is judged against that limit in place of ECO_SLEW_PS,
# and is never split (a twin's net would be routed round the partitions): a trunk is estimated on M7
# alone, without its vias and its M6 comb, and on the fifteenth pass's top three trunk nets read 0.331
# to 0.354 ns against 0.32 ns at SS at sign-off.
proc upsize_slow_drivers {{scope all}} {
  set trunk_limit [expr {[info exists ::env(ECO_TRUNK_DRIVER_PS)] && $::env(ECO_TRUNK_DRIVER_PS) ne "" ? $::env(ECO_TRUNK_DRIVER_PS) : ""}]
  for {set round 1} {$round <= 4} {incr round} {
    set slow {}
    foreach cell [concat [get_cells -hierarchical -filter "ref_name =~ BUF*"] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
      set out [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $out] != 1} continue
      set net [get_nets -quiet -of_objects $out]
      if {$net eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set db_net [[$inst findITerm [expr {[string match ICG* [get_property $cell ref_name]] ? "GCLK" : "Y"}]] getNet]
      set clock [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
      if {($scope eq "clock" && !$clock) || ($scope eq "data" && $clock)} continue
      set worst 0.0
      foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        if {$clock && $::eco_register_clock_pins && ![get_property $sink is_register_clock]} continue
        set slew [get_property $sink slew_max_rise]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
      }
      set limit [expr {$clock ? $::env(ECO_CLOCK_SLEW_PS) : $::env(ECO_SLEW_PS)}]
      set trunk [expr {$db_net ne "NULL" && [dict exists $::trunk_nets [$db_net getName]]}]
      if {$trunk && !$clock && $trunk_limit ne ""} { set limit $trunk_limit }
      if {$worst > $limit} { lappend slow [list $inst $worst $limit $trunk] }
    }
    if {![llength $slow]} break
    foreach entry $slow {
      lassign $entry inst worst limit trunk
      set from [[$inst getMaster] getName]
      set to [next_drive $from]
      if {$to eq "" && $trunk && $trunk_limit ne ""} {
        if {[dict exists $::eco_split [$inst getName]]} continue
        dict set ::eco_split [$inst getName] ""
        puts [format "ECO: %s (%s) drives trunk sinks at %.1f ps against %.1f ps at the top of its family, kept" [$inst getName] $from $worst $limit]
        continue
      }
      if {$to eq ""} {
        if {[dict exists $::eco_split [$inst getName]]} continue
        dict set ::eco_split [$inst getName] ""
        if {[split_sinks $inst]} {
          puts [format "ECO: %s (%s) drives %.1f ps against %.1f ps at the top of its family, sinks split" [$inst getName] $from $worst $limit]
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $to]
      puts [format "ECO: %s %s -> %s, sinks at %.1f ps against %.1f ps" [$inst getName] $from $to $worst $limit]
    }
  }
}

# FREE ROOM
set locked [lock_placed_cells]
# The resizer reports each net it changes to the global router, which needs its incremental state for
# that even where the level is routed whole afterwards: without it, the partition's second round stopped
# with a segmentation fault in addDirtyNet at the resizer's first setup move.
global_route -start_incremental
set old_names [dict create]
foreach inst [$block getInsts] { dict set old_names [$inst getName] 1 }
# Each net's pins before the repairs: a net whose pins change (a pin swap, a new sink, a split) is
# routed again even where no cell of its own is new or re-mastered.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set old_pins [$net getName] [net_pins $net] }
}

# UNLOADED BUFFERS
# A buffer or inverter whose output net reaches no sink and no port is taken out with that net, and its input
# net is routed again since its pins change. A round of this stage before the split fix left drivers of
# one sink so (15 at the top's first round, which the extraction wrote no parasitics for and flat timing
# then stopped on).
set unloaded {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set loads 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend outputs $net
    foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
    incr loads [llength [$net getBTerms]]
  }
  # The clock tree builder's dummy loads (clkload*) have no output net: they stay.
  if {[llength $outputs] && !$loads} { lappend unloaded [list $inst $outputs] }
}
foreach entry $unloaded {
  lassign $entry inst outputs
  puts "ECO: [$inst getName] ([[$inst getMaster] getName]) drives no sink, removed"
  # A later twin may take its name, and is then a new cell.
  dict unset old_names [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs { odb::dbNet_destroy $net }
}
puts "ECO: [llength $unloaded] buffers or inverters without a sink removed"

# CLOCK DETOURS
# With ECO_CLOCK_DETOUR_UM, a clock buffer that drives one buffer (besides the tree builder's dummy
# loads) and stands more than that many microns off the straight way from its own driver to that buffer
# is taken out with its dummy loads, and the buffer behind it hangs on the driver's net. On the seventh
# pass's top the tree builder put the third level of the read-back registers' gated tree beside their
# upper rows, so that the lower rows' long-wire buffers were fed over 194 um where 130 um would do:
# those rows came 112 ps after the top flops' mean at FF, the cause of the hold misses into
# u_readback/vec_sums and of the port skew at TT and FF.
if {[info exists ::env(ECO_CLOCK_DETOUR_UM)] && $::env(ECO_CLOCK_DETOUR_UM) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  proc inst_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  set bypassed {}
  set involved [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    set up [$input getNet]
    if {$net eq "NULL" || $up eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]]} continue
    set driver [$up getFirstOutput]
    if {$driver eq "NULL" || [llength [$up getBTerms]]} continue
    set previous [$driver getInst]
    set detour [expr {([inst_distance $previous $inst] + [inst_distance $inst $next] - \
      [inst_distance $previous $next]) / double($dbu)}]
    if {$detour <= $::env(ECO_CLOCK_DETOUR_UM)} continue
    # A chain of two detours is taken one round at a time.
    if {[dict exists $involved [$inst getName]] || [dict exists $involved [$next getName]]} continue
    dict set involved [$inst getName] 1
    dict set involved [$next getName] 1
    lappend bypassed [list [$inst getName] [$next getName] $detour]
  }
  # Edited one at a time, by name: two detours may share a driver, whose net the first one rebuilds.
  foreach entry $bypassed {
    lassign $entry name next_name detour
    set inst [$block findInst $name]
    set next [$block findInst $next_name]
    set up [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    set previous [[$up getFirstOutput] getInst]
    # The driver's net is built again under a new name, with the moved buffer on it, so that the routed
    # level's extraction, which lacks the new wire, is not read for it and the estimate stands in.
    if {![string match eco_clock_detour_net_* [$up getName]]} {
      set number 0
      while {[$block findNet "eco_clock_detour_net_$number"] ne "NULL"} { incr number }
      set fresh [odb::dbNet_create $block "eco_clock_detour_net_$number"]
      $fresh setSigType CLOCK
      foreach iterm [$up getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      odb::dbNet_destroy $up
      set up $fresh
    }
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst] }
    }
    puts [format "ECO: clock detour of %.1f um, %s taken out with %d dummy loads, %s now on the net of %s" \
      $detour $name [llength $dummies] $next_name [$previous getName]]
    set load [$next findITerm A]
    $load disconnect
    $load connect $up
    foreach dummy $dummies {
      dict unset old_names [$dummy getName]
      odb::dbInst_destroy $dummy
    }
    dict unset old_names $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "ECO: [llength $bypassed] clock detours taken out"
}

# PARASITICS
# Estimates first, then the extracted parasitics. read_spef drops every estimate, so a net that the
# extraction lacks, or whose pins changed since the routed level, was left without wires: on the top's
# first round, the read-back tree's net rebuilt by the detour step had no wire, and the buffer behind it
# switched 98 ps early at SS. Each such net gets its placement estimate back.
# Clock wires are estimated on M5, as the tree stage does (19 ohm/um): the routed read-back net of the
# first round extracted at 20.6 ohm/um and 0.24 fF/um, against the platform's 51 ohm/um and 0.14 fF/um.
set_wire_rc -clock -layer M5
# With ECO_TRUNK_MIN_UM, the slow nets that cross the partitions are routed over them (flow/trunk.tcl);
# until then they are estimated from placement like new nets.
set ::trunk_nets [dict create]
set trunks [expr {[info exists ::env(ECO_TRUNK_MIN_UM)] && $::env(ECO_TRUNK_MIN_UM) ne ""}]
if {$trunks} { source $::env(MPE_FLOW_DIR)/trunk.tcl }
proc eco_refresh {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
  set count 0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial]} continue
    set name [$db_net getName]
    if {[dict exists $::trunk_nets $name]} { lappend trunk_nets $net; continue }
    if {[dict exists $::old_pins $name] && [dict get $::old_pins $name] eq [net_pins $db_net]} continue
    est::estimate_parasitic_net $net
    incr count
  }
  # A trunk is estimated on M7 (12.5 ohm/um, against the platform's 32 for signal wires), so that hold is
  # not repaired against a wire slower than the one it gets.
  if {[info exists trunk_nets]} {
    set_wire_rc -signal -layer M7
    set_wire_rc -clock -layer M7
    foreach net $trunk_nets { est::estimate_parasitic_net $net }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    incr count [llength $trunk_nets]
  }
  sta::delays_invalid
  puts "ECO: extraction read, $count new or changed nets estimated"
}

# PORT REGISTERS IN THEIR WINDOW
# Sign-off holds the registers on port paths within 55.6 ps of the mean clock arrival at the registers
# (5% of the period), at every corner. With ECO_PORT_WINDOW_PS, the port registers (those that
# ECO_PORT_INPUTS reach and those that reach ECO_PORT_OUTPUTS) are judged against the top flops' mean
# at both corners of the session: the late arrival, the slow corner's, and the early one, the fast
# corner's. One earlier than the mean less the window at either corner leaves its clock driver for a
# chain fed from its net: delay cells (ECO_PORT_DELAY_CELL, about ECO_PORT_DELAY_STEP_PS each at the slow
# corner, in proportion to the means at the fast one) and last a twin of the driver, as many as the
# latest of them allows within the mean plus the window, in up to ECO_PORT_ROUNDS rounds. Only those
# registers move, so that a driver's other sinks, a whole subtree where the driver is not a leaf, keep
# their arrival. One later than the mean plus the window at SS moves up to its driver's input net where
# that brings it inside at both corners. On the seventh
# pass's top the input registers u_ingress/pin_data came 88 to 109 ps early at SS, behind a clock gate
# with one buffer level fewer than its neighbours'. On the fifth round, judged at the slow corner alone,
# the scan chain head u_readback/vec_sums[423] stood 34.2 ps after the mean there and 55.6 ps after it
# at FF (sign-off), behind a long-wire buffer of the read-back tree whose delay scales less than a
# cell's between the corners.
source $::env(MPE_FLOW_DIR)/clock_delay.tcl
proc port_register_pins {} {
  set cells [dict create]
  set inputs [get_ports -quiet $::env(ECO_PORT_INPUTS)]
  set outputs [get_ports -quiet $::env(ECO_PORT_OUTPUTS)]
  if {![llength $inputs] || ![llength $outputs]} { error "ECO: ECO_PORT_INPUTS or ECO_PORT_OUTPUTS names no port" }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs timing] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {mpe_agg fakeregfile_128x64 fakeram7_128x64}} continue
    if {[dict exists $cells [get_full_name $cell]]} { lappend pins $pin }
  }
  return $pins
}
proc port_registers_in_window {window} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_CELL)]
  if {$delay_master eq "NULL"} { error "ECO: no delay cell $::env(ECO_PORT_DELAY_CELL)" }
  set step $::env(ECO_PORT_DELAY_STEP_PS)
  set port_pins [port_register_pins]
  if {![llength $port_pins]} { error "ECO: no register on a port path" }
  set number 0
  set rounds $::env(ECO_PORT_ROUNDS)
  for {set round 1} {$round <= $rounds} {incr round} {
    # Slow corner (late arrivals) and fast corner (early arrivals), each against its own mean.
    set mean [top_flop_mean]
    set mean_fast [top_flop_mean arrival_min_rise]
    set step_fast [expr {$step * $mean_fast / $mean}]
    set early [dict create]
    set late_moves {}
    set worst_slow 0.0
    set worst_fast 0.0
    set worst_name ""
    foreach pin $port_pins {
      set late [get_property $pin arrival_max_rise]
      set fast [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $fast]} continue
      set off_slow [expr {$late - $mean}]
      set off_fast [expr {$fast - $mean_fast}]
      if {max(abs($off_slow), abs($off_fast)) > max(abs($worst_slow), abs($worst_fast))} {
        set worst_slow $off_slow
        set worst_fast $off_fast
        set worst_name [get_full_name $pin]
      }
      set is_late [expr {$off_slow > $window || $off_fast > $window}]
      set is_early [expr {$off_slow < -$window || $off_fast < -$window}]
      if {!$is_late && !$is_early} continue
      if {$is_late && $is_early} {
        puts [format "ECO: %s at %+.1f ps (slow) and %+.1f ps (fast) is off both ways, kept" \
          [get_full_name $pin] $off_slow $off_fast]
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$is_early} {
        dict lappend early [$inst getName] [list [sta::sta_to_db_pin $pin] $off_slow $off_fast]
        continue
      }
      # A late one at SS moves up to its driver's input net where the driver's own delay brings it
      # inside at both corners. One late at FF alone stays: such a register sits behind a long clock
      # wire, and moved up it hangs on the longer net above (on the eighth round u_readback/vec_sums[423]
      # then read 131 ps of clock slew at TT and the read-back registers came 93 ps after the mean at FF).
      if {$off_slow <= $window} continue
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set gain [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
      set gain_fast [expr {[get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise]}]
      if {$off_slow - $gain < -$window || $off_fast - $gain_fast < -$window} continue
      lappend late_moves [list [sta::sta_to_db_pin $pin] [[$inst findITerm A] getNet] $off_slow $off_fast $gain]
    }
    foreach move $late_moves {
      lassign $move iterm net off_slow off_fast gain
      puts [format "ECO: %s/%s at %+.1f ps (slow) and %+.1f ps (fast) moves up its clock tree (%.1f ps at the slow corner)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $off_slow $off_fast $gain]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "ECO: round %d, %d port registers, means %.1f ps (slow) and %.1f ps (fast), farthest %s at %+.1f and %+.1f ps, %d drivers with early ones, %d late ones moved up" \
      $round [llength $port_pins] $mean $mean_fast $worst_name $worst_slow $worst_fast [dict size $early] [llength $late_moves]]
    if {![dict size $early] && ![llength $late_moves]} break
    set added [llength $late_moves]
    dict for {name entries} $early {
      set inst [$block findInst $name]
      set wanted 0
      set room 1000000
      foreach entry $entries {
        lassign $entry iterm off_slow off_fast
        set wanted [expr {max($wanted, int(ceil((-$window - $off_slow) / $step)), int(ceil((-$window - $off_fast) / $step_fast)))}]
        set room [expr {min($room, int(floor(($window - $off_slow) / $step)), int(floor(($window - $off_fast) / $step_fast)))}]
      }
      set count [expr {max(0, min($wanted, $room))}]
      puts [format "ECO: %s, %d early port registers, a chain of %d (%d wanted, room for %d)" \
        $name [llength $entries] $count $wanted $room]
      if {!$count} continue
      set sum_x 0
      set sum_y 0
      foreach entry $entries {
        set box [[lindex $entry 0] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
      }
      set x [expr {$sum_x / [llength $entries]}]
      set y [expr {$sum_y / [llength $entries]}]
      set net [[$inst findITerm Y] getNet]
      for {set k 1} {$k <= $count} {incr k} {
        while {[$block findInst "eco_port_delay_$number"] ne "NULL" ||
               [$block findNet "eco_port_delay_net_$number"] ne "NULL"} { incr number }
        set master [expr {$k == $count ? [$inst getMaster] : $delay_master}]
        set cell [odb::dbInst_create $block $master "eco_port_delay_$number"]
        set cell_net [odb::dbNet_create $block "eco_port_delay_net_$number"]
        $cell_net setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $cell_net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net $cell_net
        incr added
      }
      foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {!$added} break
    eco_refresh
  }
}

# LATE FLOPS ONTO A NEARBY LEAF
# Flat skew takes every flop of the tile, the partitions' too, whose own tree spreads them over 60 ps
# behind their pin; sign-off's port window takes the registers on port paths at every corner. Where a
# leaf comes late because of the wire before it, its flops can take the clock from another leaf nearby.
# With ECO_FLOP_LATE_PS, a top flop of clk more than that after the top flops' mean at the slow corner,
# and with ECO_PORT_WINDOW_PS a port register more than the window off the mean at either corner, is
# hung on the nearest other leaf within ECO_FLOP_RADIUS_UM behind the same clock gate (or none), whose
# flops lie between the mean less ECO_FLOP_EARLY_PS and 10 ps under the bound at the slow corner (for a
# port register, 10 ps inside the window at both corners), at most ECO_FLOP_PER_LEAF flops a leaf, in
# two rounds. A leaf is a buffer that drives top flops' clock pins.
# On the fifth round's top the flat tile's skew was 156.1 ps at SS against 100 ps, from the top's own
# flops, 381.0 to 537.1 ps behind the clock pin; the latest were the register block's leaves behind
# repair buffers on long clock wires (the wire before clkbuf_leaf_77_clk_regs alone took 62 ps), up to
# 109 ps after the session's mean. Moving such a leaf up its tree in place of its flops (tried in the
# sixth pass's first attempt at this step, not routed) added the leaf's long wire to the net above it:
# the SRAM clock pins on that net came 60 ps later.
proc clock_gate_key {inst} {
  # The first cell up the chain of buffers that is not a buffer, or the port.
  for {set level 0} {$level < 40} {incr level} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "port" }
    set inst [$driver getInst]
  }
  return ""
}
proc flops_to_near_leaves {late_bound early_bound radius per_leaf port_window} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set port_pins [dict create]
  if {$port_window ne ""} {
    foreach pin [port_register_pins] { dict set port_pins [get_full_name $pin] 1 }
  }
  for {set round 1} {$round <= 2} {incr round} {
    set mean [top_flop_mean]
    set mean_fast [top_flop_mean arrival_min_rise]
    # Leaves: driver, gate key, place and the latest and earliest arrival of their top flops.
    set leaves [dict create]
    set flops {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in {mpe_agg fakeregfile_128x64 fakeram7_128x64}} continue
      set late [get_property $pin arrival_max_rise]
      set fast [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $fast]} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} continue
      set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match BUF* [[$leaf getMaster] getName]]} continue
      set name [$leaf getName]
      if {![dict exists $leaves $name]} {
        dict set leaves $name [dict create inst $leaf key [clock_gate_key $leaf] count 0 \
          slow_high -1e9 slow_low 1e9 fast_high -1e9 fast_low 1e9]
      }
      dict with leaves $name {
        set slow_high [expr {max($slow_high, $late - $mean)}]
        set slow_low [expr {min($slow_low, $late - $mean)}]
        set fast_high [expr {max($fast_high, $fast - $mean_fast)}]
        set fast_low [expr {min($fast_low, $fast - $mean_fast)}]
        incr count
      }
      lappend flops [list $pin $name [expr {$late - $mean}] [expr {$fast - $mean_fast}]]
    }
    set moved 0
    set kept 0
    set taken [dict create]
    foreach entry $flops {
      lassign $entry pin own off_slow off_fast
      set is_port [dict exists $port_pins [get_full_name $pin]]
      set late_flop [expr {$late_bound ne "" && $off_slow > $late_bound}]
      set late_port [expr {$is_port && ($off_slow > $port_window || $off_fast > $port_window)}]
      if {!$late_flop && !$late_port} continue
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set key [dict get $leaves $own key]
      set best ""
      set best_distance 0
      dict for {name data} $leaves {
        if {$name eq $own || [dict get $data key] ne $key || $key eq ""} continue
        if {[dict exists $taken $name] && [dict get $taken $name] >= $per_leaf} continue
        lassign [[dict get $data inst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} continue
        if {[dict get $data slow_low] < -$early_bound} continue
        if {$late_bound ne "" && [dict get $data slow_high] > $late_bound - 10.0} continue
        if {$is_port && ([dict get $data slow_high] > $port_window - 10.0 || [dict get $data fast_high] > $port_window - 10.0 ||
                         [dict get $data slow_low] < 10.0 - $port_window || [dict get $data fast_low] < 10.0 - $port_window)} continue
        set best $name
        set best_distance $distance
      }
      if {$best eq ""} {
        incr kept
        puts [format "ECO: %s at %+.1f ps (slow) and %+.1f ps (fast) has no leaf within reach, kept" \
          [get_full_name $pin] $off_slow $off_fast]
        continue
      }
      set net [[[dict get $leaves $best inst] findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $net
      dict incr taken $best
      incr moved
      puts [format "ECO: %s at %+.1f ps (slow) and %+.1f ps (fast) moves from %s to %s (%.1f um, its flops %+.1f to %+.1f ps)" \
        [get_full_name $pin] $off_slow $off_fast $own $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
        [dict get $leaves $best slow_low] [dict get $leaves $best slow_high]]
    }
    puts "ECO: round $round, $moved late flops onto a nearby leaf, $kept kept"
    if {!$moved} break
    eco_refresh
  }
}

# PARTITION AND SRAM CLOCK PINS ON THE BUDGET
# With ECO_PARTITION_PINS, each partition clock pin is brought to its budget, the target of the budget
# table (flow/clock_budget.csv, slow corner) less the mid-point of the partition view's clock tree
# paths, on the routed parasitics: a late pin loses a delay cell of its branch where that brings it
# nearer, an early one gains one. The session's arrivals run higher than the flat tile's (its top flops'
# mean against the table's target, which the flat tile's mean meets), so the budget is scaled by their
# ratio. The tree stage budgets the pins on placement estimates: on the top's second ECO round the pins
# came 32.7 ps after their budget at SS, and the partition banks 40 to 54 ps after the target.
# With ECO_SRAM_PINS too, the top's SRAM clock pins are brought to the target itself in the same way:
# on the fourth round register file 3 came 48 ps before it at SS in flat timing, 32 ps at FF.
# With ECO_PIN_NEARER, a delay cell that this step added is taken out again in the next round where it
# left its pin further from the budget than before, and that pin is then kept as it is. The cell gives 35
# to 50 ps at an SRAM pin, not the 25 ps step that decides on adding it: on the fourteenth pass's top the
# count register files' write clocks, 13.8 ps early, came 21.4 ps late with it, and 30.8 ps after the
# budget table's target in flat timing at SS (30 ps allowed).
proc partition_pins_on_budget {} {
  set block [ord::get_db_block]
  source $::env(MPE_FLOW_DIR)/../scripts/agg_insertion.tcl
  set view $::env(PARTITION_CLOCK_VIEW)
  set insertion [expr {([agg_clock_insertion_ps $view] + [agg_clock_insertion_ps $view min_clock_tree_path]) / 2.0}]
  set channel [open $::env(MPE_FLOW_DIR)/clock_budget.csv]
  set table [read $channel]
  close $channel
  if {![regexp -line {^slow,([0-9.]+)$} $table -> target]} { error "ECO: no slow target in clock_budget.csv" }
  set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DELAY_CELL)]
  if {$master eq "NULL"} { error "ECO: no delay cell $::env(PARTITION_CLOCK_DELAY_CELL)" }
  # Each pin with the insertion delay behind it: instance, pin, insertion.
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mpe_agg"} { lappend pins [list [$inst getName] clk $insertion] }
  }
  if {![llength $pins]} { error "ECO: ECO_PARTITION_PINS is set but no partition is placed" }
  if {[info exists ::env(ECO_SRAM_PINS)] && $::env(ECO_SRAM_PINS)} {
    set srams 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mpe_agg"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] 0.0]
        incr srams
      }
    }
    if {!$srams} { error "ECO: ECO_SRAM_PINS is set but no SRAM clock pin is found" }
  }
  set nearer [expr {[info exists ::env(ECO_PIN_NEARER)] && $::env(ECO_PIN_NEARER)}]
  set added [dict create]
  set settled [dict create]
  set number 0
  for {set round 1} {$round <= 3} {incr round} {
    set mean [top_flop_mean]
    set changed 0
    foreach entry $pins {
      lassign $entry name pin behind
      set budget [expr {$mean / $target * ($target - $behind)}]
      set iterm [[$block findInst $name] findITerm $pin]
      set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
      set late [expr {$arrival - $budget}]
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set action "kept"
      set key $name/$pin
      if {[dict exists $settled $key]} {
        set action "kept (settled)"
      } elseif {$nearer && [dict exists $added $key] && [lindex [dict get $added $key] 0] eq [$driver getName]} {
        set before [lindex [dict get $added $key] 1]
        dict set settled $key 1
        if {abs($late) > abs($before)} {
          set input [[$driver findITerm A] getNet]
          set output [[$driver findITerm Y] getNet]
          $iterm disconnect
          $iterm connect $input
          set action [format "%s taken out again (%+.1f ps from the budget without it)" [$driver getName] $before]
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $output
          incr changed
        } else {
          set action [format "%s stays (%+.1f ps from the budget without it)" [$driver getName] $before]
        }
      } elseif {$late > 0 && [[$driver getMaster] getName] eq [$master getName]} {
        # The delay cells are the tree stage's and this step's, with plain names.
        set delay [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - \
          [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        if {$late > $delay / 2} {
          set input [[$driver findITerm A] getNet]
          set output [[$driver findITerm Y] getNet]
          foreach sink [$output getITerms] {
            if {[$sink getInst] eq $driver} continue
            $sink disconnect
            $sink connect $input
          }
          set action [format "%s (%.1f ps) taken out" [$driver getName] $delay]
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $output
          incr changed
        }
      } elseif {$late < -$::env(ECO_PORT_DELAY_STEP_PS) / 2.0} {
        while {[$block findInst "eco_pin_delay_$number"] ne "NULL" ||
               [$block findNet "eco_pin_delay_${number}_net"] ne "NULL"} { incr number }
        clock_delay_before $iterm $master "eco_pin_delay_$number"
        set action "eco_pin_delay_$number added"
        dict set added $key [list "eco_pin_delay_$number" $late]
        incr changed
      }
      puts [format "ECO: round %d, %s/%s at %.1f ps, budget %.1f ps (mean %.1f ps), %s" \
        $round $name $pin $arrival $budget $mean $action]
    }
    if {!$changed} break
    eco_refresh
  }
}

# FAR CLOCK SINKS
# With ECO_CLOCK_FAR_UM, the register clock pins of a clock net that lie further than that from its
# driver (Manhattan distance) get a clock buffer of their own (ECO_CLOCK_FAR_CELL) on the driver's net,
# the share ECO_CLOCK_FAR_SHARE (0.5 unless set) of the way from the driver to their centre, or at the
# nearest point outside a partition that covers that place. Halfway left the fifteenth pass's reset flop
# of partition 2 at 63.4 ps of clock slew at TT against 60 ps, 76 um behind its buffer on low metal. On the fourteenth pass's top the reset flop of partition 3 stood in the channel 141 um from
# its north-strip clock buffer, and read 98.9 ps of clock slew at TT against 60 ps: the driver step had
# split the net, but a twin beside the driver took the near sinks and left the far flop where it was.
# Such flops are early (that one came 94 ps before the mean), so the buffer's delay costs no skew.
# Returns the number of buffers added.
proc far_clock_sinks {far_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no clock buffer $master_name" }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$far_um * $dbu}]
  set share [expr {[info exists ::env(ECO_CLOCK_FAR_SHARE)] && $::env(ECO_CLOCK_FAR_SHARE) ne "" ? $::env(ECO_CLOCK_FAR_SHARE) : 0.5}]
  if {$share <= 0 || $share >= 1} { error "ECO: ECO_CLOCK_FAR_SHARE $share lies outside 0 to 1" }
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend parts [$inst getBBox] }
  }
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set master_of [[$iterm getInst] getMaster]
      if {[$master_of isBlock] || [string match ICG* [$master_of getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far [list $iterm $x $y] }
    }
    if {[llength $far]} { lappend groups [list $net $dx $dy $far] }
  }
  set number 0
  foreach group $groups {
    lassign $group net dx dy far
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    # At the default share this is (driver + centre) / 2 in whole database units, as before the share.
    set x [expr {$dx + int(floor($share * ($sum_x / [llength $far] - $dx)))}]
    set y [expr {$dy + int(floor($share * ($sum_y / [llength $far] - $dy)))}]
    # Out of a partition by the shortest way.
    foreach part $parts {
      if {$x <= [$part xMin] || $x >= [$part xMax] || $y <= [$part yMin] || $y >= [$part yMax]} continue
      set moves [list [list [expr {$x - [$part xMin]}] [expr {[$part xMin] - [$master getWidth]}] $y] \
        [list [expr {[$part xMax] - $x}] [$part xMax] $y] \
        [list [expr {$y - [$part yMin]}] $x [expr {[$part yMin] - [$master getHeight]}]] \
        [list [expr {[$part yMax] - $y}] $x [$part yMax]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    while {[$block findInst "eco_clock_far_$number"] ne "NULL" || [$block findNet "eco_clock_far_net_$number"] ne "NULL"} {
      incr number
    }
    set buffer [odb::dbInst_create $block $master "eco_clock_far_$number"]
    set buffer_net [odb::dbNet_create $block "eco_clock_far_net_$number"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "ECO: %d clock pins of %s over %.0f um from its driver, first %s/CLK, get %s at (%.1f, %.1f) um" \
      [llength $far] [$net getName] $far_um [[[lindex $far 0 0] getInst] getName] [$buffer getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts "ECO: [llength $groups] clock nets with far register clock pins get a buffer"
  return [llength $groups]
}

# MARKERS OF THE INPUT
# With ECO_FROM_DRC, the nets named in the input's last route report (its markers) are routed again: a
# trunk along a comb drawn anew, any other net from the incremental global route.
set ::marker_nets {}
if {[info exists ::env(ECO_FROM_DRC)] && $::env(ECO_FROM_DRC) ne ""} {
  set channel [open $::env(ECO_FROM_DRC)]
  set report [read $channel]
  close $channel
  set markers [regexp -all {violation type:} $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    if {$name ni {VDD VSS} && $name ni $::marker_nets} { lappend ::marker_nets $name }
  }
  if {$markers && ![llength $::marker_nets]} { error "ECO: $markers markers in $::env(ECO_FROM_DRC) name no signal net" }
  puts "ECO: $markers markers in the input's route on [llength $::marker_nets] signal nets: $::marker_nets"
}

# TIMING REPAIR
# With ECO_SPEF (the top), setup and hold are repaired first, on the routed database's extracted
# parasitics and the cell policy of the flow. Hold may use the HB delay cells here, which the flow bars:
# a BUFx2 gives about 20 ps at FF, and a miss of 90 ps on hundreds of endpoints would otherwise take
# the hold buffers past their area limit. Every instance whose master changes has its nets routed again.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
if {[info exists ::env(ECO_SPEF)]} {
  set_dont_use $::env(DONT_USE_CELLS)
  eco_refresh
  report_worst_slack -max
  report_worst_slack -min
  if {$trunks} {
    set ::trunk_nets [trunk_slow_nets]
    puts "ECO: [dict size $::trunk_nets] slow nets get trunks over the partitions"
    # A trunk that the input's route left markers on is drawn again (flow/trunk.tcl keeps its spine
    # off the partitions).
    foreach name $::marker_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $::trunk_nets $name]} continue
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M7"} {
          dict set ::trunk_nets $name 0.0
          puts "ECO: trunk net $name has markers in the input's route, drawn again"
          break
        }
      }
    }
    eco_refresh
    report_worst_slack -max
    report_worst_slack -min
  }
  if {[info exists ::env(ECO_SHIFT_LATE_PS)] && $::env(ECO_SHIFT_LATE_PS) ne ""} {
    source $::env(MPE_FLOW_DIR)/clock_shift.tcl
    subtree_shift $::env(ECO_SHIFT_LATE_PS) $::env(ECO_SHIFT_EARLY_PS) $::env(ECO_SHIFT_ROUNDS)
  }
  # With ECO_LEAF_EARLY_PS, the early leaves get delay cells (flow/clock_shift.tcl), all but those of
  # port registers.
  if {[info exists ::env(ECO_LEAF_EARLY_PS)] && $::env(ECO_LEAF_EARLY_PS) ne ""} {
    source $::env(MPE_FLOW_DIR)/clock_shift.tcl
    set port_leaves [dict create]
    foreach pin [port_register_pins] {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} { dict set port_leaves [[$driver getInst] getName] 1 }
    }
    if {[early_leaves_delay $::env(ECO_LEAF_EARLY_PS) $::env(ECO_SHIFT_LATE_PS) $port_leaves]} { eco_refresh }
  }
  set flop_bound [expr {[info exists ::env(ECO_FLOP_LATE_PS)] ? $::env(ECO_FLOP_LATE_PS) : ""}]
  set port_window [expr {[info exists ::env(ECO_PORT_WINDOW_PS)] ? $::env(ECO_PORT_WINDOW_PS) : ""}]
  if {$flop_bound ne "" || $port_window ne ""} {
    flops_to_near_leaves $flop_bound $::env(ECO_FLOP_EARLY_PS) $::env(ECO_FLOP_RADIUS_UM) $::env(ECO_FLOP_PER_LEAF) $port_window
  }
  if {[info exists ::env(ECO_PORT_WINDOW_PS)] && $::env(ECO_PORT_WINDOW_PS) ne ""} {
    port_registers_in_window $::env(ECO_PORT_WINDOW_PS)
  }
  if {[info exists ::env(ECO_PARTITION_PINS)] && $::env(ECO_PARTITION_PINS)} {
    partition_pins_on_budget
  }
  if {[info exists ::env(ECO_CLOCK_FAR_UM)] && $::env(ECO_CLOCK_FAR_UM) ne ""} {
    if {[far_clock_sinks $::env(ECO_CLOCK_FAR_UM) $::env(ECO_CLOCK_FAR_CELL)]} { eco_refresh }
  }
  if {$::eco_clock_first} {
    upsize_slow_drivers clock
    # Edits made through odb leave the estimator's nets stale, which the resizer refuses (EST-0104).
    eco_refresh
    report_worst_slack -max
    report_worst_slack -min
  }
  # Slew and capacitance on the routed parasitics first, with the margin that the flow's own repair
  # left out at the top (long wires between repair buffers at up to 706 ps on the third pass's top).
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  # With ECO_TRUNK_NEW_UM, the long nets that the repairs so far made or changed get trunks as well
  # (flow/trunk.tcl), and are estimated on M7 for the timing repairs.
  if {[info exists ::env(ECO_TRUNK_NEW_UM)] && $::env(ECO_TRUNK_NEW_UM) ne ""} {
    if {!$trunks} { error "ECO: ECO_TRUNK_NEW_UM needs the trunks (ECO_TRUNK_MIN_UM)" }
    set ::trunk_nets [trunk_new_nets $::trunk_nets $::old_pins]
    eco_refresh
    report_worst_slack -max
    report_worst_slack -min
  }
  if {$trunks && [info exists ::env(ECO_TRUNK_MIN_DRIVE)] && $::env(ECO_TRUNK_MIN_DRIVE) ne ""} {
    if {[trunk_driver_floor $::trunk_nets $::env(ECO_TRUNK_MIN_DRIVE)]} { eco_refresh }
  }
  # Setup is repaired by sizing and pin swaps alone: a buffer move builds its tree from global routes,
  # which the incremental global route does not hold for routed nets (RSZ-0074 on a cloned gate's net).
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_buffering
  report_worst_slack -max
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  # With ECO_PARTITION_HOLD_DERATE, hold is repaired with the partitions' arcs derated early by that
  # factor in place of the constraints' 0.95: flat timing reads paths that a partition launches faster
  # than the partition's view does (on the fifth round u_agg3/rb_data into u_readback/vec_sums held
  # -1.58 ps at FF in shift flat, +5.7 ps at sign-off with the views), so these paths get that much more
  # margin. The constraints' derate comes back before anything is written.
  set partition_derate [expr {[info exists ::env(ECO_PARTITION_HOLD_DERATE)] && $::env(ECO_PARTITION_HOLD_DERATE) ne ""}]
  if {$partition_derate} {
    set_timing_derate -early $::env(ECO_PARTITION_HOLD_DERATE) -cell_delay [get_lib_cells */mpe_agg]
    report_worst_slack -min
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
  if {$partition_derate} {
    report_worst_slack -min
    set_timing_derate -early 0.95 -cell_delay [get_lib_cells */mpe_agg]
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  report_worst_slack -max
  report_worst_slack -min
  upsize_slow_drivers [expr {$::eco_clock_first ? "data" : "all"}]
}

# SCAN CONTROL
# A level built before the flow buffered its scan control gets it here.
source $::env(MPE_FLOW_DIR)/scan_control.tcl
set touched [buffer_scan_outputs]
repair_scan_enable $::env(ECO_FROM)/6_final.sdc
# Its slew repair runs on placement estimates and splits long data nets too: on the fifteenth pass's
# top two register block nets that it made (under u_regs/wire12799) were routed round a partition at
# 0.350 and 0.368 ns against 0.32 ns at SS. With ECO_TRUNK_SCAN_NETS (and ECO_TRUNK_NEW_UM), the new
# long nets get trunks here as well.
if {[info exists ::env(ECO_TRUNK_SCAN_NETS)] && $::env(ECO_TRUNK_SCAN_NETS) && [info exists ::env(ECO_SPEF)]} {
  if {![info exists ::env(ECO_TRUNK_NEW_UM)] || $::env(ECO_TRUNK_NEW_UM) eq ""} { error "ECO: ECO_TRUNK_SCAN_NETS needs ECO_TRUNK_NEW_UM" }
  set ::trunk_nets [trunk_new_nets $::trunk_nets $::old_pins]
  if {[info exists ::env(ECO_TRUNK_MIN_DRIVE)] && $::env(ECO_TRUNK_MIN_DRIVE) ne ""} {
    trunk_driver_floor $::trunk_nets $::env(ECO_TRUNK_MIN_DRIVE)
  }
}
foreach name $::marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name of the input's markers is gone" }
  if {![dict exists $::trunk_nets $name]} { lappend touched $net }
}

# PLACE AND ROUTE THE NEW CELLS
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} { incr new_cells }
}
puts "ECO: $new_cells new cells"
# A re-mastered cell keeps its place but may now overlap its neighbour: it is legalized with the new
# cells, and its nets are routed again like theirs.
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Pin access picks each cell's access points together with its row neighbours, so a new or resized cell
# can move a neighbour's access points off the wires that reach it (DRT-1231 on the first top ECO, at an
# unchanged register next to a resized one). The nets of every cell within a micron of a new or
# re-mastered cell in its row are routed again with the cell's own.
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {![dict exists $old_names $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set reach [expr {[$block getDbUnitsPerMicron] * 1}]
set reroute [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} { dict set reroute $other 1 }
  }
}
puts "ECO: [llength $changed] new or re-mastered cells, nets of [dict size $reroute] cells routed again"
foreach inst [dict keys $reroute] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
  }
}
set pin_changes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    lappend touched $net
    incr pin_changes
  }
}
puts "ECO: $pin_changes nets are new or have other pins"
# Each trunk net along its comb (flow/trunk.tcl), in place of its guides and wires.
proc draw_trunks {} {
  if {![dict size $::trunk_nets]} return
  set block [ord::get_db_block]
  trunk_grid
  set combs 0
  foreach name [dict keys $::trunk_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ECO: trunk net $name is gone after the repairs"
      continue
    }
    if {[trunk_comb $net]} { incr combs } else { puts "ECO: trunk net $name has its pins in one cell" }
  }
  puts "ECO: $combs nets routed along trunks over the partitions"
}
if {$whole} {
  # WHOLE ROUTE
  global_route -end_incremental
  # Every signal net loses its wires and guides, and the level is routed again from a new global route
  # with the flow's settings. An incremental route on the routed top took 40 minutes a pass and left
  # 17,720 markers after its first, against 29 minutes and 803 markers for the same top routed whole, and
  # each pin left without an access point (DRT-1231) lost the call's routes.
  # With ECO_KEEP_CLOCK_WIRES and the grid unchanged, a clock net keeps its wires unless its pins, its
  # cells or their row neighbours changed: each whole route of the top rewired every clock net, and the
  # port skew at SS went from 99.5 ps before the first round to 130.6 ps after it (110.4 ps after the
  # second).
  set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)}]
  if {$keep_clock && !$::eco_grid_same} {
    puts "ECO: the grid changed, so the clock nets are routed again too"
    set keep_clock 0
  }
  set keep_guides [expr {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)}]
  if {$keep_guides && $keep_clock} { error "ECO: ECO_KEEP_GUIDES and ECO_KEEP_CLOCK_WIRES exclude each other" }
  if {[dict size $::trunk_nets] && !$keep_guides} { error "ECO: trunks are drawn only along kept guides (ECO_KEEP_GUIDES)" }
  set routed_again [dict create]
  foreach net $touched { dict set routed_again [$net getName] 1 }
  set cleared 0
  set kept_clock {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {$keep_clock && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" &&
        ![dict exists $routed_again [$net getName]]} {
      lappend kept_clock $net
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
    if {!$keep_guides} { $net clearGuides }
  }
  set ::kept_guides [dict create]
  puts "ECO: $cleared nets lose their wires, the level is routed whole; [llength $kept_clock] clock nets keep theirs"
  if {$keep_guides} {
    # With ECO_KEEP_GUIDES, each net keeps the guides that it has: those of the level's last global route,
    # or, for a net that the repairs touched, those of the incremental global route above. The detailed
    # router then lays the wires of an unchanged net, clock nets among them, along its old path.
    set unguided {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getGuides]]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lappend unguided [$net getName]
    }
    if {[llength $unguided]} {
      error "ECO: [llength $unguided] nets have no guides to keep, first [lrange $unguided 0 4]"
    }
    puts "ECO: every net keeps its guides, no new global route"
    draw_trunks
  } else {
    if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} { source $::env(FASTROUTE_TCL) }
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
      source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) :
      "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
    pin_access
    global_route {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    # A net that keeps its wires loses the guides that the global route gave it, so that the detailed router
    # leaves it as it is; the guides are kept aside for a retry that removes its wires.
    foreach net $kept_clock {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      }
      dict set ::kept_guides [$net getName] $guides
      $net clearGuides
    }
  }
} else {
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  # Trunks take their combs in place of the incremental global route's guides and lose their wires.
  draw_trunks

  # GUIDES FOR THE NETS TO ROUTE ONLY
  # The router keeps the wires of a net that has them and routes its first three passes around them, but
  # it assigns tracks to every net that has guides, and the routed database holds the guides of the full
  # route: the third pass's partition ECO was routed as a whole (6,034 markers after the first pass, 2 h
  # 25 min). A net that keeps its wires loses its guides here; they are kept aside for a net whose wires
  # a later retry removes.
  # A net whose guides on M1 to M3 cross a new or re-mastered cell, or the cell next to it, is routed again
  # as well. Its kept wires over the cell left the tenth round's incremental route stalled at about 3,200
  # markers, most of them M1 and M2 spacing, since the router can neither move them nor route past them.
  set step [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set crowded [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $step - 1}]} {$row <= [$box yMax] / $step + 1} {incr row} {
      for {set column [expr {[$box xMin] / $step - 1}]} {$column <= [$box xMax] / $step + 1} {incr column} {
        dict lappend crowded $row $column
      }
    }
  }
  dict for {row columns} $crowded { dict set crowded $row [lsort -integer -unique $columns] }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
      set box [$guide getBox]
      set low [expr {[$box xMin] / $step}]
      set high [expr {([$box xMax] - 1) / $step}]
      for {set row [expr {[$box yMin] / $step}]} {$row <= ([$box yMax] - 1) / $step} {incr row} {
        if {![dict exists $crowded $row]} continue
        set columns [dict get $crowded $row]
        set index [lsearch -integer -bisect $columns $high]
        if {$index >= 0 && [lindex $columns $index] >= $low} { set hit 1; break }
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr crossing
    }
  }
  puts "ECO: $crossing more nets cross a new or re-mastered cell and are routed again"
  set ::kept_guides [dict create]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set ::kept_guides [$net getName] $guides
    $net clearGuides
    incr cleared
  }
  set to_route 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { incr to_route }
  }
  puts "ECO: $cleared nets keep their wires, $to_route nets to route"
  # Access points again for every cell, since new and resized cells change their neighbours'.
  pin_access
}

# DETAILED ROUTE
# Should a pin still be left without an access point (DRT-1231), the signal nets of its cell lose their
# wires and the router runs again, at most eight times. On the tenth round such pins were scan inputs and
# enables of unchanged flops, a different one in each attempt, each met in the router's third pass.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1} message]} break
  if {$attempt >= 8 || ![string match *DRT-1231* $message]} { error $message }
  # The pin's name is only in the log.
  set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {![llength $pins]} { error "ECO: DRT-1231 without a pin name in the log: $message" }
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "ECO: no instance for pin $pin_name: $message" }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
  }
  puts "ECO: $pin_name has no access point, [llength $nets] nets of its cell routed again (attempt $attempt)"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength [$net getGuides]] && [dict exists $::kept_guides [$net getName]]} {
      foreach guide [dict get $::kept_guides [$net getName]] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
