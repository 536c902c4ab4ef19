read_db $::env(BUILD_DIR)/5_cts.odb
source flow/backend_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source flow/routing_layers.tcl

# CLOCK SPACING RULE
# The tree's double-spacing rule overflowed the bank's pin channels, and
# the router then dropped it one net per round of 30 iterations. It is
# taken off every net before routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# A congested result is kept for inspection and then stops the stage.
# The top's clock trunk is routed alone first (flow/clock_trunk.tcl), and
# keeps the guides of that route.
if {$level == "ddf_top"} {
  source flow/changed_nets.tcl
  source flow/clock_trunk.tcl
  report_trunk_wires "in the tree stage's database"
  set trunk_guides [route_clock_trunk $build_dir/logs/6_global_trunk_drc.rpt]
} else {
  as_core_cells pin_access
}
tee -variable global_log [list route_globally -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build_dir/logs/6_congestion.rpt -verbose]
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s([0-9]+)\s*$} $global_log] end]
if {$overflow == ""} {
  error "no overflow figure found in the global router's report"
}
puts "global route overflow: $overflow"
if {$level == "ddf_top"} {
  restore_guides $trunk_guides
}
if {$overflow > 0} {
  write_db $build_dir/6_global.odb
  error "global routing left $overflow overflow, see $build_dir/logs/6_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage "after global routing"

# CLOCK SLEW ON ROUTED WIRES
# On the top, one tree buffer resized and legalized here left repair_design
# to stop with EST-0104 (inconsistent parasitics state), with the router in
# incremental mode too, so the top leaves its tree as it is. Its worst
# clock pins sit behind one buffer that feeds all five partition taps.
if {$level != "ddf_top"} {
  repair_clock_slew 55.0 -global_routing
}

# REPAIR ON ROUTED WIRES
# Setup and hold again on the global routes. The incremental router did
# not finish in 20 minutes after the signature partition's repair, so the
# changed nets are left for the next stage, which routes every net afresh.
# The detailed routes run longer than these, and the signature partition's
# sign-off run found 52 pins over the slew limit at SS where this stage had
# left none, so slew and capacitance keep a margin of 20%.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
# The bank's hold at FF read 18 ps worse once extracted than on its global
# routes (-8.7 ps against +9.2), so it keeps 20 ps in hand here.
# The top's hold is repaired in its ECO stage alone, on extracted wires:
# under global-route estimates every hold buffer made the estimator route
# its nets again over the whole grid, and the twelfth pass's tree stage
# inserted 35 buffers for 5,259 endpoints in about 50 minutes.
if {$level != "ddf_top"} {
  set hold_margin [dict get {ddf_bank 20 ddf_sig 10} $level]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
}
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
report_stage "after repair on global routes, changed nets estimated from their old routes"
if {$level == "ddf_top"} {
  report_trunk_wires "after the repair"
}
write_db $build_dir/6_global.odb

