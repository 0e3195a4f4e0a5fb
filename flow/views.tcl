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
set lef_path $::env(RESULTS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# OBSTRUCTIONS
# The bloated obstructions span the shapes of each occupied layer, and so change from stage to stage (the
# routed partition adds layers and reaches closer to the die edge). The partition's abstract covers the
# whole die on each layer of VIEWS_OBS_LAYERS instead, so that the one written after the floorplan, with
# which the top can start, equals the final one. The top's abstract, written from its final stage alone,
# keeps the bloated obstructions.
proc replace_obstructions {lef_path layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set obs [list "  OBS"]
  foreach layer $layers {
    lappend obs "    LAYER $layer ;" "     $rect"
  }
  lappend obs "  END"
  set file [open $lef_path]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set inside 0
  set replaced 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      if {$replaced} { error "Views: $lef_path has more than one OBS block" }
      set inside 1
      set replaced 1
      lappend out {*}$obs
    } elseif {$inside} {
      if {$line eq "  END"} { set inside 0 }
    } else {
      lappend out $line
    }
  }
  if {!$replaced || $inside} { error "Views: no complete OBS block in $lef_path" }
  set file [open $lef_path w]
  puts -nonewline $file [join $out "\n"]
  close $file
}
if {[info exists ::env(VIEWS_OBS_LAYERS)] && $::env(VIEWS_OBS_LAYERS) ne ""} {
  replace_obstructions $lef_path $::env(VIEWS_OBS_LAYERS)
}
