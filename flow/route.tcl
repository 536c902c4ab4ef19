read_db $::env(BUILD_DIR)/5_cts.odb
source flow/backend_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
# Partitions route on M2 to M6 and leave M7 to the top. The tree was
# built on M5 estimates, and on M2 and M3 the signature partition's tree
# came out 30 ps later with 75 ps of skew, so clock nets are held to M4
# and above. With 0.35 on M2 and 0.30 on M3 the bank's pin corner kept its
# overflow through 60 rounds of rip-up, so less is held back.
set max_routing_layer [dict get {ddf_bank M6 ddf_sig M6 ddf_top M7} $level]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10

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
pin_access
tee -variable global_log [list global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build_dir/logs/6_congestion.rpt -verbose]
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s([0-9]+)\s*$} $global_log] end]
if {$overflow == ""} {
  error "no overflow figure found in the global router's report"
}
puts "global route overflow: $overflow"
if {$overflow > 0} {
  write_db $build_dir/6_global.odb
  error "global routing left $overflow overflow, see $build_dir/logs/6_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage "after global routing"

# REPAIR ON ROUTED WIRES
# Setup and hold again on the global routes, with the changed nets
# rerouted incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/logs/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "after repair on global routes"
write_db $build_dir/6_global.odb

# GATE TO DETAILED ROUTING
# Detailed routing takes most of the stage, so it starts only when the
# global routes meet setup within 20 ps and hold within 5 ps.
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
if {$setup_wns < -20.0 || $hold_wns < -5.0} {
  error [format "timing on global routes is too far off for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_wns $hold_wns]
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/logs/6_route_drc.rpt -output_maze $build_dir/logs/6_route_maze.log \
  -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $build_dir/logs/6_route_drc.rpt]} {
  set report [open $build_dir/logs/6_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this reads the wires
# and finds nothing by construction.
check_antennas -report_file $build_dir/logs/6_route_antennas.rpt

write_db $build_dir/6_route.odb
if {$violations > 0} {
  error "$violations violations remain after detailed routing"
}
