source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ARRAYS AND REGISTER COPIES
# An array that is read whole (8 x 128) is regrouped by opt_mem_widen in the memory passes (into 2 x 512),
# and the netlist's element names then point at other elements of the RTL, so the equivalence check
# pairs the wrong registers. Arrays become flops here, ahead of those passes, and each flop keeps its
# element's name. SYNTH_KEEP_REGISTERS names registers that hold copies of one value (the partitions'
# reset flops), which wreduce would fold into one flop: they are split bit by bit and kept.
yosys proc
memory_collect
memory_map
foreach reg [env_var_or_empty SYNTH_KEEP_REGISTERS] {
  set flops "w:$reg %ci1:+\[Q\] w:$reg %d"
  simplemap {*}$flops
  setattr -set keep 1 {*}$flops
}

# COARSE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  if {[env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE]} {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# REGISTER NAMES
# Flops take the name of the register they hold, so that the scan script and the equivalence proof find them.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# CLOCK GATES
# Every enable of eight bits or more gets a test-enabled gate. SE is tied low here and joined to scan_en
# by the scan script, because the pin reaches no module below the top.
set icg_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
select -assert-none t:\$_DFF*
select -assert-none t:\$_SDFF*
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
