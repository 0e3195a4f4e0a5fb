# PARTITION INSERTION DELAY
# The rising max_clock_tree_path arc (or another arc type) on pin clk of a partition timing view, in ps.
# Used by the clock checks, by the top's tree stage, which budgets the partition clock pins with it, and by
# the top's clock balance in the ECO stage.
proc agg_clock_insertion_ps {view {arc_type max_clock_tree_path}} {
  if {![file readable $view]} { error "partition insertion: no partition view $view" }
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> time_unit]} { error "partition insertion: $view has no time_unit" }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text pin_at]} { error "partition insertion: $view has no pin clk" }
  set pin_text [string range $text [lindex $pin_at 1] end]
  if {[regexp -indices {\n\s*(pin|bus)\s*\(} $pin_text next_pin]} {
    set pin_text [string range $pin_text 0 [lindex $next_pin 0]]
  }
  set insertion ""
  foreach arc [lrange [split [regsub -all {timing\s*\(\s*\)} $pin_text "\x01"] "\x01"] 1 end] {
    if {![regexp "timing_type\\s*:\\s*\"?$arc_type\"?\\s*;" $arc]} continue
    if {![regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)\s*"} $arc -> insertion]} {
      error "partition insertion: $view: $arc_type on pin clk has no scalar cell_rise"
    }
  }
  if {$insertion eq ""} { error "partition insertion: $view has no $arc_type arc on pin clk" }
  if {$time_unit eq "ns"} { set insertion [expr {$insertion * 1000.0}] }
  return $insertion
}
