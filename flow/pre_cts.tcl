# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um against 19 on M5, where the tree is routed, which
# would lengthen the tree and its latency.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks an SRAM well ahead of the flops around
# it and costs hold buffers at its inputs. Its clock pins leave the net here and join the register tree's
# nearest leaf after the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# PARTITION CLOCK PINS
# Balanced against the partitions' insertion delay, the tree builder hung the partition pins five to
# seven buffers deep (266 to 297 ps after the tile pin, at the top's placement) and delayed the whole
# register tree to match them plus their insertion, to 547 to 752 ps. With PARTITION_CLOCK_BRANCH set, the
# partition pins leave the net here; the tree is built for the top's own registers, and the tree stage
# gives the partitions a branch of their own from the clock root, delayed to the registers' budget.
set ::partition_clock_pins {}
if {[env_var_exists_and_non_empty PARTITION_CLOCK_BRANCH]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mpe_agg"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "CTS: [$inst getName]/clk is on no net" }
    lappend ::partition_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "CTS: [llength $::partition_clock_pins] partition clock pins held off the tree"
}
