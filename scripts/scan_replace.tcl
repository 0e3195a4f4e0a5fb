set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set skip_patterns $::env(SCAN_SKIP)

# SCAN FLOPS
# SDFH has two pins more than DFFHQN, so odb can't swap the master in place. Each flop is rebuilt under
# its own name with the same D, CLK and QN nets; SI stays open until the chains are stitched.
set replaced 0
set kept {}
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> drive flavor]} continue
  set name [$flop getName]
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr replaced
}

# CLOCK GATE TEST ENABLES
# Synthesis ties SE low; here it joins scan_en, so shift clocks every flop behind a gate.
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICGx* [[$gate getMaster] getName]]} continue
  set test_enable [$gate findITerm SE]
  set tie [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie eq "NULL" || [llength [$tie getITerms]] != 1 || [llength [$tie getBTerms]] != 0} continue
  set driver [[lindex [$tie getITerms] 0] getInst]
  if {[string match TIELO* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

puts "Scan: $replaced flops replaced, [llength $kept] kept out, $gates clock gates on scan_en"
foreach name $kept {
  puts "Scan: $name stays out of the chains"
}
if {$replaced == 0} {
  error "Scan: no flop was replaced"
}
