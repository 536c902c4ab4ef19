read_db $::env(BUILD_DIR)/6_final.odb
source flow/backend_setup.tcl
set block [ord::get_db_block]

# THRESHOLD SWAPS
# Chosen by flow/final.tcl on extracted wires.
set swap_file [open $build_dir/6_final_swaps.txt]
set swapped 0
foreach line [split [string trim [read $swap_file]] "\n"] {
  if {$line == ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "threshold swap names no cell or master: $line"
  }
  $inst swapMaster $master
  incr swapped
}
close $swap_file
puts "threshold swaps applied: $swapped"

# NET NAMES
# insert_buffer can give a buffer and its output net the same name (the
# top's partition_output buffers), which the sign-off netlist reader
# refuses. Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v
