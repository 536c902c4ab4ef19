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

# TOP ROUTING RULES
# The chip runs its buses on the reserved M7 tracks, and the partitions own
# M1 to M6 under their outlines. A wire of the top on either stops the
# stage. Wires may reach 0.5 um into a partition to land on its pins.
if {$level == "ddf_top"} {
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m7} {
      lappend reserved [list [$box xMin] [$box xMax]]
    }
  }
  set reserved [lsort -integer -index 0 $reserved]
  set reserved_starts [lmap span $reserved {lindex $span 0}]
  set partitions {}
  set inset [expr {round(0.5 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }

  set on_reserved 0
  set over_partitions 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {$layer == $m7} {
          set index [lsearch -integer -sorted -bisect $reserved_starts [$shape xMax]]
          if {$index >= 0 && [lindex $reserved $index 1] > [$shape xMin]} {
            incr on_reserved
          }
        } elseif {[$layer getRoutingLevel] > 0} {
          foreach box $partitions {
            lassign $box x0 y0 x1 y1
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
              incr over_partitions
              break
            }
          }
        }
      }
    }
  }
  puts "top wires on reserved M7 tracks: $on_reserved, below M7 over a partition: $over_partitions"
  if {$on_reserved > 0 || $over_partitions > 0} {
    error "the top's wires break its routing rules"
  }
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
