# CLOCK SUBTREES
# Sourced by the ECO stage. Flat skew takes every flop of the tile, the partitions' too, whose own tree
# spreads them over 60 ps behind their pin. On the fifth round's top the top's own flops spread from
# 381.0 to 537.1 ps at SS in flat timing (156.1 ps against 100 ps), and the latest were the register
# block's tree (clk_regs), which the tree builder fed through seven delay buffers and whose far leaves
# came behind long clock wires routed round the partitions on M2 to M5 (62 ps of wire before
# clkbuf_leaf_77_clk_regs alone).

# Each leaf (a buffer or clock gate that drives top flops of clk, SRAMs and partitions left out) with the
# earliest and latest late arrival of its flops against the top flops' mean, and the clock nets above it
# up to the clock port. Returns a dict: leaf name -> {low high nets}.
proc clock_leaf_offsets {mean} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {mpe_agg fakeregfile_128x64 fakeram7_128x64}} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set offset [expr {$late - $mean}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [[$driver getInst] getName]
    if {[dict exists $leaves $leaf]} {
      dict with leaves $leaf {
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
      }
      continue
    }
    set nets {}
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
      lappend nets [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict set leaves $leaf [dict create low $offset high $offset nets $nets]
  }
  return $leaves
}

# The earliest and latest flop below each clock net: net name -> {low high}.
proc clock_net_offsets {leaves} {
  set nets [dict create]
  dict for {leaf data} $leaves {
    set low [dict get $data low]
    set high [dict get $data high]
    foreach name [dict get $data nets] {
      if {[dict exists $nets $name]} {
        lassign [dict get $nets $name] other_low other_high
        dict set nets $name [list [expr {min($low, $other_low)}] [expr {max($high, $other_high)}]]
      } else {
        dict set nets $name [list $low $high]
      }
    }
  }
  return $nets
}

# SUBTREE SHIFT
# With ECO_SHIFT_LATE_PS, a subtree whose latest flop comes more than that after the top flops' mean at
# the slow corner, and which hangs below a chain of the tree builder's delay buffers (delaybuf_*), loses
# the last of them, so that all its flops come one buffer earlier; each of its leaves whose earliest
# flop then comes more than ECO_SHIFT_EARLY_PS before the mean gets that many delay cells (the partition
# pins' cell, about ECO_PORT_DELAY_STEP_PS each) at its input as bring it back, within the late bound.
# One buffer a round, up to ECO_SHIFT_ROUNDS rounds. Returns the number of buffers taken out.
proc subtree_shift {late_bound early_bound rounds} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [clock_leaf_offsets [top_flop_mean]]
    set nets [clock_net_offsets $leaves]
    # The latest subtree below a delay buffer whose input is no delay buffer's output (the chain's last).
    set best ""
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ![dict exists $nets [$output getName]]} continue
      set next_delay 0
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst && [string match delaybuf_* [[$iterm getInst] getName]]} { set next_delay 1 }
      }
      if {$next_delay} continue
      lassign [dict get $nets [$output getName]] low high
      if {$high <= $late_bound} continue
      if {$best eq "" || $high > $best_high} {
        set best $inst
        set best_high $high
        set best_low $low
      }
    }
    if {$best eq ""} break
    set name [$best getName]
    set output [[$best findITerm Y] getNet]
    set output_name [$output getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set input [[$best findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $best} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output
    incr removed
    puts [format "ECO: subtree at %+.1f to %+.1f ps, %s (%.1f ps) taken out" $best_low $best_high $name $delay]
    # Leaves of that subtree pushed past the early bound get delay cells back.
    dict for {leaf data} $leaves {
      if {$output_name ni [dict get $data nets]} continue
      set low [expr {[dict get $data low] - $delay}]
      set high [expr {[dict get $data high] - $delay}]
      if {$low >= -$early_bound} continue
      leaf_delay_cells $leaf $low $high $early_bound $late_bound
    }
    eco_refresh
  }
  return $removed
}

# Delay cells (the partition pins' cell, about ECO_PORT_DELAY_STEP_PS each) at the input of LEAF, whose
# flops lie from LOW to HIGH against the mean: as many as bring LOW within EARLY_BOUND before the mean
# while HIGH stays within LATE_BOUND after it. Returns the number of cells.
proc leaf_delay_cells {leaf low high early_bound late_bound {below 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DELAY_CELL)]
  if {$master eq "NULL"} { error "ECO: no delay cell $::env(PARTITION_CLOCK_DELAY_CELL)" }
  set step $::env(ECO_PORT_DELAY_STEP_PS)
  set count [expr {min(int(ceil((-$early_bound - $low) / $step)), int(floor(($late_bound - $high) / $step)))}]
  if {$count <= 0} {
    puts [format "ECO: leaf %s at %+.1f to %+.1f ps has no room for a delay cell" $leaf $low $high]
    return 0
  }
  set leaf_inst [$block findInst $leaf]
  # With BELOW, the cells go between a buffer leaf and its flops, so that the net above the leaf keeps
  # its pins, and each is a copy of the leaf's own cell, since it drives the leaf's whole load. In a
  # probe of round eco14's session, BUFx4 cells there (then also on the subtree shift's leaves) made the
  # shift's next round find a subtree up to +75.7 ps after the mean (+48.9 ps with the cells at the
  # leaves' inputs), take out a further clock buffer and give 30 more leaves cells, and setup stood at
  # -13.3 ps before the repairs. A clock gate leaf keeps its cells at its input.
  set below [expr {$below && [string match BUF* [[$leaf_inst getMaster] getName]]}]
  if {$below} {
    set master [$leaf_inst getMaster]
    set iterm [$leaf_inst findITerm Y]
    if {$iterm eq "NULL"} { set iterm [$leaf_inst findITerm GCLK] }
  } else {
    set iterm [$leaf_inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$leaf_inst findITerm CLK] }
  }
  if {$iterm eq "NULL"} { error "ECO: leaf $leaf has no clock pin to delay" }
  set number 0
  for {set k 0} {$k < $count} {incr k} {
    while {[$block findInst "eco_shift_delay_$number"] ne "NULL" ||
           [$block findNet "eco_shift_delay_${number}_net"] ne "NULL"} { incr number }
    if {$below} {
      clock_delay_after $iterm $master "eco_shift_delay_$number"
    } else {
      clock_delay_before $iterm $master "eco_shift_delay_$number"
    }
  }
  puts [format "ECO: leaf %s at %+.1f to %+.1f ps gets %d delay cells" $leaf $low $high $count]
  return $count
}

# EARLY LEAVES
# With ECO_LEAF_EARLY_PS, every leaf whose earliest flop comes more than that before the top flops' mean
# at the slow corner gets delay cells at its input (leaf_delay_cells, within ECO_SHIFT_LATE_PS after the
# mean), or with ECO_LEAF_DELAY_BELOW between the leaf and its flops, except the leaves in SKIP (a dict of leaf names: those of port registers, which the port step
# judges at both corners). On the fourteenth pass's top the flat tile's skew was 104.7 ps at SS, from
# ten read-back node registers (u_readback/vec_node) at 385.2 to 386.5 ps, 13 ps before the next
# earliest top flop, to the update lanes' product registers at 489.8 ps. Returns the number of cells.
proc early_leaves_delay {early_bound late_bound skip} {
  # On the sixteenth pass's round eco13 a cell at the input of a read-back leaf changed the pins of its
  # 14-leaf parent net, whose new global route took the long way, and the leaves behind it came up to
  # 93 ps later at FF (hold -5.1 ps at sign-off).
  set below [expr {[info exists ::env(ECO_LEAF_DELAY_BELOW)] && $::env(ECO_LEAF_DELAY_BELOW)}]
  set leaves [clock_leaf_offsets [top_flop_mean]]
  set added 0
  dict for {leaf data} $leaves {
    if {[dict get $data low] >= -$early_bound || [dict exists $skip $leaf]} continue
    incr added [leaf_delay_cells $leaf [dict get $data low] [dict get $data high] $early_bound $late_bound $below]
  }
  puts "ECO: $added delay cells on early leaves"
  return $added
}
