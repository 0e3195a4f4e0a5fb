# CORNER AND SOURCE
# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} { error "Views: give CORNERS one corner, not '$view_corner'" }
set stage $::env(VIEWS_FROM)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# The level's own SDC, without driving cells, which write_timing_model would count into every arc.
set ::env(MPE_VIEWS) 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(MPE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set name $::env(DESIGN_NAME)
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $::env(RESULTS_DIR)/${name}_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
