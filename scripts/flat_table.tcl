# SESSIONS
# Each argument is a session folder (slow-func and so on) written by flat_timing.tcl. A missing file
# or a summary that does not parse is an error. A negative slack, or a register that is not timed, is a
# timing miss and is only reported.
set problems {}
set rows {}
foreach folder $argv {
  set session [file tail $folder]
  lassign [split $session -] corner mode
  set summary $folder/summary.txt
  set report $folder/timing.rpt
  if {![file readable $summary]} {
    lappend problems "$session: no summary $summary"
    continue
  }
  if {![file readable $report] || [file size $report] == 0} {
    lappend problems "$session: no report $report"
    continue
  }
  set channel [open $summary]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] != 1} {
    lappend problems "$session: cannot parse $summary, [llength $lines] lines instead of one"
    continue
  }

  set line [lindex $lines 0]
  set fields {}
  set parsed 1
  foreach token [split $line] {
    if {![regexp {^([a-z_]+)=(\S+)$} $token -> key value]} { set parsed 0; break }
    dict set fields $key $value
  }
  set sides [expr {$corner eq "slow" ? "setup hold" : "hold"}]
  set numbers {untimed_registers load_seconds seconds}
  foreach side $sides { lappend numbers ${side}_wns_ps ${side}_tns_ps ${side}_violators }
  foreach key $numbers {
    if {!$parsed || ![dict exists $fields $key] || ![string is double -strict [dict get $fields $key]]} { set parsed 0 }
  }
  if {!$parsed || ![dict exists $fields corner] || ![dict exists $fields mode]
      || [dict get $fields corner] ne $corner || [dict get $fields mode] ne $mode} {
    lappend problems "$session: cannot parse '$line'"
    continue
  }
  lappend rows [list $session $sides $fields]
}

# TABLE
set columns "%-11s %10s %13s %9s %10s %13s %9s %10s %8s"
puts [format $columns session "setup WNS" "setup TNS" "setup" "hold WNS" "hold TNS" "hold" untimed seconds]
puts [format $columns "" ps ps violators ps ps violators registers ""]
set misses {}
foreach row $rows {
  lassign $row session sides fields
  set cells {}
  foreach side {setup hold} {
    if {$side ni $sides} {
      lappend cells - - -
      continue
    }
    set worst [dict get $fields ${side}_wns_ps]
    lappend cells $worst [dict get $fields ${side}_tns_ps] [dict get $fields ${side}_violators]
    if {$worst < 0} { lappend misses "$side $session $worst ps" }
  }
  set untimed [dict get $fields untimed_registers]
  if {$untimed > 0} { lappend misses "$session $untimed registers untimed" }
  puts [format $columns $session {*}$cells [dict get $fields untimed_registers] [dict get $fields seconds]]
}

# RESULT
puts ""
if {[llength $misses]} {
  puts "RESULT flat timing slack: FAIL ([join $misses {, }])"
} elseif {[llength $rows]} {
  puts "RESULT flat timing slack: PASS"
}
foreach problem $problems { puts "ERROR $problem" }
if {[llength $problems] || ![llength $rows]} {
  puts "RESULT flat timing run: FAIL, [llength $problems] of [llength $argv] sessions missing or unparsed"
  exit 1
}
puts "RESULT flat timing run: complete, [llength $rows] sessions"
# A slack miss fails the check as well, with a status of its own.
if {[llength $misses]} { exit 2 }
