read_db $::env(BUILD_DIR)/6_route.odb
source flow/backend_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]

# FILL
# Plain fillers only. The kit's decap cells carry M1 shapes that can come
# too close to wires already routed.
# The placer asks for a filler of each threshold flavour's implant (LVTN
# stops it with DPL-0050 when only RVT fillers are given).
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CHECKS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted signal nets have no routed wire"
}

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage "final database, extracted"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $build_dir/logs/6_final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $build_dir/logs/6_final_paths.rpt
