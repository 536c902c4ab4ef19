read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
source flow/common.tcl

# A database past the clock tree is timed on its built tree, and a routed
# one on extracted wires.
set built [expr {$::env(VIEW_SOURCE) ni {3_global 4_place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
# extract_parasitics alone leaves the timer without the wires: on the
# bank's final database hold at FF read -19.9 ps after it, as with no
# parasitics at all, and +14.9 ps once its SPEF was read back.
if {[string match "6_*" $::env(VIEW_SOURCE)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build_dir/views/${level}_$corner.spef
  read_spef $build_dir/views/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# Each corner is written in a session of its own.
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $build_dir/views/${level}_$corner.lib

# ABSTRACT AND INSERTION
# The slow session writes them. The top's straps reach the supply pins on
# M6. The top taps the partition's clock pin earlier by the mean insertion
# of its flops at SS, measured here, since the routed tree came out up to
# 40 ps faster than the estimates that it was built to.
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
  set total 0.0
  set flops 0
  foreach pin [all_registers -clock_pins] {
    if {[string match "SDFH*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr flops
    }
  }
  if {$flops == 0} {
    error "no scan flop found to measure the clock insertion"
  }
  set insertion [open $build_dir/views/${level}_insertion.txt w]
  puts $insertion [format "%.1f" [expr {$total / $flops}]]
  close $insertion
}

# INPUT SLEW LIMIT
# The driving cell would move the clock's arrival, so the limit is measured
# after the insertion.
unset ::timing_views
read_constraints constraints/$level.func.sdc
source flow/input_slew_limit.tcl
limit_input_slew $build_dir/views/${level}_$corner.lib $corner {clk VDD VSS}
