read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
source flow/common.tcl
read_constraints $::env(SDC)
estimate_parasitics -placement

# TIMING VIEW
# Each corner is written in a session of its own.
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $build_dir/views/${level}_$corner.lib

# ABSTRACT
# The slow session writes it. The top's straps reach the supply pins on M6.
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
