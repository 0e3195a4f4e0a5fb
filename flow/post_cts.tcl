# SRAM CLOCK PINS ON THE REGISTER TREE
# Every register sits behind a clock gate or a balancing buffer, so a leaf of the root's own tree clocks
# an SRAM well ahead of the flops. Each SRAM gets a leaf buffer of its own, a twin of the nearest leaf
# buffer that drives flops and reaches the root through buffers alone, fed from the same net, so that
# it is clocked with those flops and their leaf keeps its load.
proc ungated_from {net root_name} {
  while {[$net getName] ne $root_name} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

set block [ord::get_db_block]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_pins $inst_name [list $pin_name $root_name]
}

foreach inst_name [dict keys $sram_pins] {
  set sram [$block findInst $inst_name]
  set pins [dict get $sram_pins $inst_name]
  set root_name [lindex $pins 0 1]
  set pin_box [[$sram findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  foreach net [$block getNets] {
    if {![string match *net_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$sink getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {!$flops} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![ungated_from $net $root_name]} continue
    set best [$driver getInst]
    set best_distance $distance
  }
  if {$best eq ""} { error "CTS: no ungated leaf of $root_name for $inst_name" }

  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_[llength [$block getInsts]]"]
  set net [odb::dbNet_create $block "clknet_sram_[$buffer getName]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$sram findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "CTS: $inst_name on [$buffer getName], a twin of [$best getName] [expr {$best_distance / 1000.0}] um away"
}
detailed_placement
global_connect
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts "CTS: [$inst getName] placed at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# PARTITION CLOCK PINS ON THE BUDGET
# The tree builder balances the partitions' clock pins, with the insertion delay of their view, against
# the register tree's own sinks, which are mostly clock gates and not the flops behind them, so on the
# first routed top the pins arrived 72 to 92 ps before their budget at SS. With PARTITION_CLOCK_VIEW set,
# each partition pin gets delay buffers, one at a time, until its late arrival is within half a buffer
# of the top flops' mean late arrival less the partition's insertion delay.
source $::env(MPE_FLOW_DIR)/clock_delay.tcl

if {[env_var_exists_and_non_empty PARTITION_CLOCK_VIEW]} {
  source $::env(MPE_FLOW_DIR)/../scripts/agg_insertion.tcl
  # The mid-point of the view's maximum and minimum clock tree paths, so that the partition's flops lie
  # about the target (see the clock checks).
  set agg_insertion [expr {([agg_clock_insertion_ps $::env(PARTITION_CLOCK_VIEW)] + \
    [agg_clock_insertion_ps $::env(PARTITION_CLOCK_VIEW) min_clock_tree_path]) / 2.0}]
  set pin_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DELAY_CELL)]
  if {$pin_master eq "NULL"} { error "CTS: no delay cell $::env(PARTITION_CLOCK_DELAY_CELL)" }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mpe_agg"} { lappend partitions [$inst getName] }
  }
  if {![llength $partitions]} { error "CTS: PARTITION_CLOCK_VIEW is set but no partition is placed" }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # PARTITION BRANCH
  # With the partition pins held off the tree (PARTITION_CLOCK_BRANCH), one buffer at the centre of the
  # pins, fed from the clock root, drives a buffer at each pin; the delay buffers below then bring each
  # pin to its budget.
  if {[llength $::partition_clock_pins]} {
    set root_net [$block findNet [lindex $::partition_clock_pins 0 1]]
    if {$root_net eq "NULL"} { error "CTS: no clock root net [lindex $::partition_clock_pins 0 1]" }
    set branch_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BRANCH_CELL)]
    if {$branch_master eq "NULL"} { error "CTS: no branch cell $::env(PARTITION_CLOCK_BRANCH_CELL)" }
    set sum_x 0
    set sum_y 0
    foreach entry $::partition_clock_pins {
      set box [[[$block findInst [lindex $entry 0]] findITerm clk] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set count [llength $::partition_clock_pins]
    set branch [odb::dbInst_create $block $branch_master clkbuf_partitions]
    set branch_net [odb::dbNet_create $block clknet_partitions]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net
    $branch setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $branch setPlacementStatus PLACED
    foreach entry $::partition_clock_pins {
      set name [lindex $entry 0]
      set iterm [[$block findInst $name] findITerm clk]
      set base [string map {[ _ ] {} / _} $name]
      set leaf [odb::dbInst_create $block $branch_master "clkbuf_partition_$base"]
      set leaf_net [odb::dbNet_create $block "clknet_partition_$base"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $branch_net
      [$leaf findITerm Y] connect $leaf_net
      $iterm connect $leaf_net
      set box [$iterm getBBox]
      $leaf setLocation [$box xMin] [$box yMin]
      $leaf setPlacementStatus PLACED
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "CTS: partition branch from %s, %d pins" [$root_net getName] $count]
  }

  set mean [top_flop_mean]
  puts [format "CTS: top flops' mean late arrival %.1f ps, partition insertion %.1f ps" $mean $agg_insertion]

  # PARTITION PINS
  set budget [expr {$mean - $agg_insertion}]
  foreach name $partitions {
    set iterm [[$block findInst $name] findITerm clk]
    set base [string map {[ _ ] {} / _} $name]
    set step 20.0
    for {set k 0} {$k < 12} {incr k} {
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      if {$budget - $arrival < $step / 2} break
      clock_delay_before $iterm $pin_master "clkdelay_${base}_$k"
      estimate_parasitics -placement
      set step [expr {max(5.0, [get_property [get_pins $name/clk] arrival_max_rise] - $arrival)}]
    }
    puts [format "CTS: %s/clk at %.1f ps after %d delay buffers, budget %.1f ps" $name \
      [get_property [get_pins $name/clk] arrival_max_rise] $k $budget]
  }

  # SRAM PINS
  # A twin copies a leaf that reaches the root through buffers alone, and such leaves came latest on the
  # first routed top (register files 43 to 73 ps after the mean at FF). A late twin is fed from one level
  # further up its branch, an early one gets a delay buffer at its input, until its SRAM pins are within
  # half a step of the top flops' mean.
  foreach twin [$block getInsts] {
    if {![string match clkbuf_sram_* [$twin getName]]} continue
    set sram_pin ""
    foreach iterm [[[$twin findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$sram_pin eq ""} { error "CTS: [$twin getName] drives no SRAM clock pin" }
    set step 20.0
    set moves {}
    for {set k 0} {$k < 8} {incr k} {
      set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
      set late [expr {$arrival - $mean}]
      if {abs($late) < $step / 2} break
      if {$late > 0} {
        set driver [[[$twin findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set up [[[$driver getInst] findITerm A] getNet]
        [$twin findITerm A] disconnect
        [$twin findITerm A] connect $up
        estimate_parasitics -placement
        lappend moves up
      } else {
        clock_delay_before [$twin findITerm A] $pin_master "clkdelay_[$twin getName]_$k"
        estimate_parasitics -placement
        lappend moves delay
      }
      set step [expr {max(5.0, abs([get_property [get_pins $sram_pin] arrival_max_rise] - $arrival))}]
    }
    puts [format "CTS: %s at %.1f ps (mean %.1f ps) after %s" $sram_pin \
      [get_property [get_pins $sram_pin] arrival_max_rise] $mean [expr {[llength $moves] ? [join $moves ,] : "no change"}]]
  }
  detailed_placement
  global_connect
}

# SCAN CONTROL
# Buffered here, ahead of timing repair and routing, so that no ECO on the routed level is needed for it.
source $::env(MPE_FLOW_DIR)/scan_control.tcl
buffer_scan_outputs
repair_scan_enable $::env(MPE_SDC)
detailed_placement
global_connect

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the level's own SDC is read again before timing repair (the flow's copy of it is flattened).
set ::clock_tree_built 1
read_sdc $::env(MPE_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# The top's hold repair needs more buffers than the default fifth of its instances.
set repair_args {}
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args
detailed_placement
global_connect
check_placement -verbose
