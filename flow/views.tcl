read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
source flow/common.tcl

# A database past the clock tree is timed on its built tree, and a routed
# one on extracted wires.
set built [expr {$::env(VIEW_SOURCE) ni {3_global 4_place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
if {[string match "6_*" $::env(VIEW_SOURCE)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# Each corner is written in a session of its own.
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $build_dir/views/${level}_$corner.lib

# ABSTRACT
# The slow session writes it. The top's straps reach the supply pins on M6.
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
