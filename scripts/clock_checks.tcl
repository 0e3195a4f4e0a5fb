# INPUTS
# Sourced by flat_timing.tcl once the flat tile is linked, annotated and constrained.
if {$mode ne "func"} { error "clock checks: run in mode func, not $mode" }
set insertion_limit 595.0
set skew_limit 100.0
set budget_tolerance 30.0

set budget_file $::env(MPE_CLOCK_BUDGET)
set channel [open $budget_file]
set rows [split [string trim [read $channel]] "\n"]
close $channel
if {[string trim [lindex $rows 0]] ne "corner,target_ps"} {
  error "clock checks: $budget_file does not begin with the header corner,target_ps"
}
set target ""
foreach row [lrange $rows 1 end] {
  set fields [split [string trim $row] ,]
  if {[llength $fields] != 2} { error "clock checks: $budget_file: cannot parse '$row'" }
  lassign $fields name value
  if {$name ne $corner} continue
  if {$target ne ""} { error "clock checks: $budget_file lists corner $corner twice" }
  if {![string is double -strict $value] || $value <= 0} {
    error "clock checks: $budget_file: target '$value' for $corner is not a positive number"
  }
  set target $value
}
if {$target eq ""} { error "clock checks: $budget_file has no target for corner $corner" }

# PARTITION INSERTION DELAY
set view $::env(MPE_AGG_LIB_DIR)/mpe_agg_$corner.lib
source [file join [file dirname [info script]] agg_insertion.tcl]
# A partition pin's budget places the partition's flops about the target: the target less the mid-point
# of the view's maximum and minimum clock tree paths (the partition's flops spread over 71 ps at SS).
set agg_insertion_max [agg_clock_insertion_ps $view]
set agg_insertion_min [agg_clock_insertion_ps $view min_clock_tree_path]
set agg_insertion [expr {($agg_insertion_max + $agg_insertion_min) / 2.0}]

# SINKS
set srams {}
foreach master {fakeram* fakeregfile*} {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name=~$master"] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { lappend srams $pin }
    }
  }
}
set sram_names {}
foreach pin $srams { dict set sram_names [get_full_name $pin] 1 }
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $sram_names [get_full_name $pin]]} { lappend flops $pin }
}
if {![llength $srams]} { error "clock checks: found no SRAM clock pins" }
if {![llength $flops]} { error "clock checks: found no flop clock pins" }

# ARRIVALS
# The late arrival of the rising edge is held to the insertion limit. Skew and budgets use the mean of
# early and late, in which the 5% derates cancel, as in the SDC's mean clock arrival.
set arrivals {}
set unmeasured {}
foreach pin [concat $srams $flops] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unmeasured "$name ([llength $clocks] clocks, late '$late', early '$early')"
    continue
  }
  dict set arrivals $name [list [get_property $clocks name] $late [expr {($late + $early) / 2.0}]]
}
if {[llength $unmeasured]} {
  error "clock checks: [llength $unmeasured] clock pins have no single propagated clock, first [lrange $unmeasured 0 2]"
}

# Each partition pin is timed at the first cells behind it, because a boundary pin of a flat netlist has
# no arrival of its own. The wire between the two is also in the partition's view, a ps or so.
set partition_arrivals {}
foreach partition {u_agg0 u_agg1 u_agg2 u_agg3} {
  set net [get_nets -quiet $partition/clk]
  if {![llength $net]} { error "clock checks: no clock net inside $partition" }
  set means {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
      lappend means [expr {($late + $early) / 2.0}]
    }
  }
  if {![llength $means]} { error "clock checks: no clock arrives behind $partition/clk" }
  dict set partition_arrivals $partition/clk [tcl::mathfunc::min {*}$means]
}

# LIMITS
set misses {}
set lines {}
lappend lines "Clock targets of mpe_tile, corner $corner, mode $mode"
lappend lines [format "Target %s ps from %s; partition insertion %.1f ps (mid-point of %.1f and %.1f ps) from %s" \
  $target $budget_file $agg_insertion $agg_insertion_min $agg_insertion_max $view]
lappend lines "Sinks: [llength $flops] flop and [llength $srams] SRAM clock pins"
lappend lines ""
lappend lines [format "%-16s %10s %10s  %-6s %s" check "figure ps" "limit ps" result pin]

set worst_name ""
set worst_late -1e30
set over 0
dict for {name entry} $arrivals {
  lassign $entry clock late mean
  if {$late > $insertion_limit} { incr over }
  if {$late > $worst_late} { set worst_late $late; set worst_name $name }
}
# The plan's target at each corner is the mean arrival of the top's own flops of clk; it is reported
# here so that the budget file can follow the routed tile.
set top_means {}
dict for {name entry} $arrivals {
  if {[lindex $entry 0] eq "clk" && ![string match u_agg* $name] && ![dict exists $sram_names $name]} {
    lappend top_means [lindex $entry 2]
  }
}
if {![llength $top_means]} { error "clock checks: no top flop of clk was measured" }
set top_mean [expr {[tcl::mathop::+ 0.0 {*}$top_means] / [llength $top_means]}]
set top_summary [format "Top flops of clk: %d, mean %.1f ps, %.1f to %.1f ps" [llength $top_means] $top_mean \
  [tcl::mathfunc::min {*}$top_means] [tcl::mathfunc::max {*}$top_means]]
set lines [linsert $lines 3 $top_summary]

set result [expr {$over ? "FAIL" : "pass"}]
lappend lines [format "%-16s %10.1f %10.1f  %-6s %s" insertion $worst_late $insertion_limit $result $worst_name]
if {$over} { lappend misses "insertion delay over $insertion_limit ps at $over clock pins, worst $worst_name" }

set skews {}
foreach clock {clk reg_clk} {
  set means {}
  dict for {name entry} $arrivals {
    if {[lindex $entry 0] eq $clock} { lappend means [lindex $entry 2] }
  }
  if {![llength $means]} { error "clock checks: clock $clock reaches no flop or SRAM clock pin" }
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  dict set skews $clock $skew
  set result [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
  lappend lines [format "%-16s %10.1f %10.1f  %-6s %d pins" "skew $clock" $skew $skew_limit $result [llength $means]]
  if {$result eq "FAIL"} { lappend misses "skew of $clock [format %.1f $skew] ps over $skew_limit ps" }
}

# BUDGETS
lappend lines ""
lappend lines [format "%-44s %10s %10s %10s  %s" pin "arrival ps" "budget ps" difference result]
set budget_rows {}
dict for {name arrival} $partition_arrivals {
  lappend budget_rows [list partition $name $arrival [expr {$target - $agg_insertion}]]
}
foreach pin $srams {
  set name [get_full_name $pin]
  lassign [dict get $arrivals $name] clock late mean
  if {$clock ne "clk"} { error "clock checks: SRAM pin $name is clocked by $clock, not clk" }
  lappend budget_rows [list sram $name $mean $target]
}
foreach row $budget_rows {
  lassign $row kind name arrival budget
  set difference [expr {$arrival - $budget}]
  set result [expr {abs($difference) > $budget_tolerance ? "FAIL" : "pass"}]
  lappend lines [format "%-44s %10.1f %10.1f %10.1f  %s" $name $arrival $budget $difference $result]
  if {$result eq "FAIL"} {
    lappend misses [format "%s pin %s arrives at %.1f ps, budget %.1f ps, %+.1f ps" $kind $name $arrival $budget $difference]
  }
}

# RESULT
lappend lines ""
foreach miss $misses { lappend lines "FAIL $miss" }
set result [expr {[llength $misses] ? "FAIL" : "PASS"}]
set seconds [expr {[clock seconds] - $started}]
lappend lines "Session time $seconds s"
lappend lines "RESULT clock checks $corner: $result ([llength $misses] misses)"
set channel [open $out/clocks.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

set channel [open $out/clock_summary.txt w]
puts $channel [format "corner=%s insertion_ps=%.1f skew_clk_ps=%.1f skew_reg_clk_ps=%.1f target_ps=%.1f agg_insertion_ps=%.1f misses=%d seconds=%d" \
  $corner $worst_late [dict get $skews clk] [dict get $skews reg_clk] $target $agg_insertion [llength $misses] $seconds]
close $channel
if {[llength $misses]} { error "clock checks: [llength $misses] misses at the $corner corner" }
