read_db $::env(BUILD_DIR)/6_global.odb
source flow/backend_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source flow/routing_layers.tcl
source flow/changed_nets.tcl

# GLOBAL ROUTE AGAIN
# Every net is routed afresh over the repaired netlist, and the stage stops
# on any overflow.
# The signature partition's fresh route kept 164 overflow at the bottom
# edge of its macros after 30 rounds of rip-up where the first route had
# none, so this one gets 60.
# The top's clock trunk keeps the wires and guides of its own route from
# the global-route stage, or is routed alone again here if it lost them
# (flow/clock_trunk.tcl).
if {$level == "ddf_top"} {
  source flow/clock_trunk.tcl
  if {[report_trunk_wires "in the global-route stage's database"] == 2} {
    set trunk_guides [guides_of [clock_trunk_nets]]
    as_core_cells pin_access
  } else {
    set trunk_guides [route_clock_trunk $build_dir/logs/6_route_trunk_drc.rpt]
  }
} else {
  as_core_cells pin_access
}
checked_global_route 60 $build_dir/logs/6_congestion_final.rpt
if {$level == "ddf_top"} {
  restore_guides $trunk_guides
}
estimate_parasitics -global_routing
report_stage "global routes over the repaired netlist"

# LAST REPAIR
# The fresh routes differ from those the previous stage repaired on, and
# the bank's hold at FF fell from +10.6 to -14.2 ps. The nets changed here
# are routed incrementally.
# Slew and capacitance are repaired here too, with a margin: the first
# routed signature partition had 52 pins over the slew limit at SS, none
# of them seen on the previous stage's routes. The hold margin is 15 ps:
# extraction took the signature partition's 5 ps and 2.9 ps more, and
# flat timing reads hold inside a block some 5 ps worse than the block
# alone.
# The top is not repaired here: its setup is repaired in the global-route
# stage and its hold in the ECO stage. Its incremental router stopped the
# repair in earlier passes (GRT-0116, then [ERROR GRT-0228] Horizontal
# edge usage exceeds the maximum allowed, usage=65535), a second full
# global route lost much of the repair (fourth pass: -51.3 ps of setup at
# SS on the first route, -308.7 ps on the second), and once the trunk is
# routed alone in a session the global router routes only the nets that
# it was given before the repair.
set gated [dict get {ddf_bank 1 ddf_sig 1 ddf_top 0} $level]
# A second round follows when the first leaves a miss: on the signature
# partition the first round's 910 hold buffers moved cells up to 44 um in
# legalization, which left 10 pins over the slew limit and hold at
# -0.4 ps.
set hold_floor 15e-12
for {set round 0} {$round < 2} {incr round} {
  set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "pins over their slew or capacitance limit before round $round of the last repair: $design_misses"
  if {!$gated || ([sta::worst_slack_scene [sta::find_scene ss] max] >= 0
      && [sta::worst_slack_scene [sta::find_scene ff] min] >= $hold_floor && $design_misses == 0)} {
    break
  }
  route_globally -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 15 -max_buffer_percent 10
  detailed_placement
  check_placement -verbose
  route_globally -end_incremental -congestion_report_file $build_dir/logs/6_congestion_last.rpt
  estimate_parasitics -global_routing
  report_stage "after the last repair, round $round"
  set hold_floor 0.0
}

# GATE TO DETAILED ROUTING
# Detailed routing takes most of the stage, so it starts only when the
# global routes meet setup within 20 ps and hold within 5 ps. The top's
# fresh global route read -438 ps of setup where the previous stage's
# routes had been repaired to -19 ps. Its first full pass is routed as it
# stands, so that the top reaches its GDS and a sign-off run, and the
# misses are listed.
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
if {$setup_wns < -20.0 || $hold_wns < -5.0} {
  set message [format "timing on global routes is too far off for detailed routing: setup %.1f ps, hold %.1f ps" \
    $setup_wns $hold_wns]
  if {$gated} {
    error $message
  }
  puts "WARNING: $message"
}

# DETAILED ROUTE
# The top's passes ran 18 to 25 minutes each on 8 threads (34,388, 16,850
# and 9,187 violations after the first three), so its first full passes
# ended after the router's iteration 2, its third pass, and took what was
# left on to the GDS, where sign-off counts it (16,244 in the fourth
# pass). The passes after the third rip up only near violations: on the
# fourth pass's routed top, the router's iteration 3 took 22 minutes on 8
# threads and left 9,893 of 15,766. The top now stops after its seventh
# pass (iteration 6).
# The signature partition's second-pass route, with the 1,052 buffers of
# the last repair (986 for hold; its worst hold endpoints were the profile
# macros' write-data pins, whose hold time is 50 ps), had 3 violations left from its
# 36th pass on, and passes 37 to 47 took up to 36 minutes each on one
# thread without removing any. It stops after its 40th pass (the
# router's iteration 39), and what is left goes on to the GDS.
set passes [dict get {ddf_bank 64 ddf_sig 39 ddf_top 6} $level]
detailed_route -output_drc $build_dir/logs/6_route_drc.rpt -output_maze $build_dir/logs/6_route_maze.log \
  -droute_end_iter $passes -verbose 1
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

# A database with violations left goes on to the GDS, where the sign-off
# run counts them.
write_db $build_dir/6_route.odb
if {$violations > 0} {
  puts "WARNING: $violations violations remain after detailed routing"
}
