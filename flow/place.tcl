read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/common.tcl
read_constraints $::env(SDC)
set block [ord::get_db_block]

# LEVEL SETTINGS
# Partitions route on M1 to M6 and the top on M1 to M7. Each chain is
# {clock scan_in scan_out}, and its flops are those of that clock.
set max_routing_layer [dict get {ddf_bank M6 ddf_sig M6 ddf_top M7} $level]
set scan_chains [dict get {
  ddf_bank {{clk scan_in scan_out}}
  ddf_sig {{clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]}}
  ddf_top {{clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]} {tb_clk scan_in[2] scan_out[2]}}
} $level]
set asynchronous_ports [dict get {ddf_bank {} ddf_sig {} ddf_top {rst_n tb_rst_n}} $level]
set placement_density [dict get {ddf_bank 0.62 ddf_sig 0.56 ddf_top 0.50} $level]

# REVISION B HOOKS
# The kept buffers and their nets must reach the routed database as they
# are, because the metal-only respin reconnects them. Repair would
# otherwise remove or resize them.
set hooks [get_cells -quiet *u_keep_*.u_keep]
if {$level == "ddf_top" && [llength $hooks] != 3} {
  error "expected the three revision B hook buffers, found [llength $hooks]"
}
foreach hook $hooks {
  set_dont_touch $hook
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $hook -filter "direction == output"]]
}

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# PORT BUFFERS
# Sign-off wants a buffer between every digital port and the logic. Hold
# and design repair had left some inputs without one (the signature
# partition's hdr_last and hdr_valid, the top's resets and vrd_ready), so
# every input gets a buffer at its pin here. buffer_ports leaves out
# clocks and inputs under case analysis (scan_en, which repair_design
# buffers below), and the scan stitch buffers the chains' own inputs.
buffer_ports -inputs

# SPARES AND CHAINS
source flow/spares.tcl
source flow/scan_stitch.tcl
estimate_parasitics -placement

# EARLY CHECKS
# These hold in CI too, which stops here.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_log] != ""} {
  puts $setup_log
  error "check_setup found unconstrained or unclocked logic"
}

set macro_faults {}
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
if {[llength $macro_faults] > 0} {
  error "illegal macro placement: [join $macro_faults {, }]"
}

global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

# REPAIR
# CI stops before repair and only legalizes. SLVT is kept out of the first
# pass and allowed only for what is left, so it goes where a path needs it.
set stage 4_place
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) == "global"} {
  set stage 3_global
} else {
  # The SDC holds scan_en constant, and repair_design then left its net of
  # some 700 scan enables unbuffered (8.8 ns of slew at sign-off), so the
  # case analysis is lifted while the design rules are repaired.
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement
  set_dont_use $slvt_cells
  repair_timing -setup -repair_tns 100
  unset_dont_use $slvt_cells
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -repair_tns 100
  }
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

# REPORT
# The floorplan check reads this file against the targets.
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_boxes {}
set macro_entries {}
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
set spare_area 0.0
set cell_count 0
set flop_count 0
set slvt_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_boxes $box
    lappend macro_entries [format {{"name": %s, "master": %s, "orient": %s, "box": [%.3f, %.3f, %.3f, %.3f]}} \
      [quoted [$inst getName]] [quoted [$master getName]] [quoted [$inst getOrient]] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] != "CORE"} {
    continue
  }
  incr cell_count
  if {[string match "spare_*" [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
  if {[string match "SDFH*" [$master getName]]} {
    incr flop_count
  }
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_count
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# keep-outs: the least gap between a standard cell and a macro
set clearance 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    set gap_x [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
    set gap_y [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
    set clearance [expr {min($clearance, max($gap_x, $gap_y) / double($dbu))}]
  }
}

# pins and the die edge each one sits on
set pin_entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edges [list \
    [list west [expr {$x - [$die xMin] / double($dbu)}]] \
    [list east [expr {[$die xMax] / double($dbu) - $x}]] \
    [list south [expr {$y - [$die yMin] / double($dbu)}]] \
    [list north [expr {[$die yMax] / double($dbu) - $y}]]]
  set side [lindex [lsort -real -index 1 $edges] 0 0]
  lappend pin_entries [format {{"name": %s, "side": "%s", "x": %.3f, "y": %.3f}} [quoted [$bterm getName]] $side $x $y]
}

# spares: the farthest row position from the nearest cluster
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
  }
}
set centres [lmap {cluster points} $clusters {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / double([llength $points]) / $dbu}] [expr {$sum_y / double([llength $points]) / $dbu}]
}]
set spare_reach 0.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] / $row_height % 4 != 0} {
    continue
  }
  set y [expr {[$box yMin] / double($dbu)}]
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    set spare_reach [expr {max($spare_reach, $nearest)}]
  }
}

# scan chains as stitched, and whether any ends on a synchronizer's first stage
set chain_entries {}
foreach chain $chain_report {
  lassign $chain scan_in_name scan_out_name domain length
  set port_buffer [[[[$block findBTerm $scan_out_name] getNet] getFirstOutput] getInst]
  set last [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
  lappend chain_entries [format {{"scan_in": %s, "scan_out": %s, "clock": "%s", "length": %d, "ends_on_first_stage": %s}} \
    [quoted $scan_in_name] [quoted $scan_out_name] $domain $length \
    [expr {[$last getName] in $first_stages ? "true" : "false"}]]
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL"} {
    incr unchained
  }
}

# worst paths, with the cells between the launching and capturing registers
set path_entries {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set launch [lsearch -regexp [lmap pin $pins {get_full_name $pin}] {/(CLK|clk)$}]
  if {$launch < 0} {
    set launch [expr {[llength $pins] - 1}]
  }
  set start [get_full_name [lindex $pins $launch]]
  set depth [expr {[string first / $start] < 0 ? 0 : -1}]
  foreach pin [lrange $pins 0 [expr {$launch - 1}]] {
    if {[get_property $pin direction] == "output"} {
      incr depth
    }
  }
  lappend path_entries [format {{"start": %s, "end": %s, "slack_ps": %.1f, "depth": %d}} \
    [quoted $start] [quoted [get_full_name [lindex $pins 0]]] [expr {[$path_end slack] * 1e12}] $depth]
}

set report [open $build_dir/$stage.json w]
puts $report "{"
puts $report "  \"level\": \"$level\", \"stage\": \"$stage\","
puts $report [format {  "die_um": [%.3f, %.3f, %.3f, %.3f],} {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
puts $report [format {  "core_um": [%.3f, %.3f, %.3f, %.3f],} {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]]
puts $report "  \"settings\": {"
foreach name {target_utilization halo planned_cell_area} {
  set property [odb::dbDoubleProperty_find $block $name]
  puts $report [format {    "%s": %s,} $name [expr {$property == "NULL" ? "null" : [$property getValue]}]]
}
puts $report "    \"max_routing_layer\": \"$max_routing_layer\", \"planned_chains\": [llength $scan_chains]"
puts $report "  },"
puts $report [format {  "utilization_pct": %.2f, "core_area_um2": %.1f, "macro_area_um2": %.1f, "cell_area_um2": %.1f,} \
  $utilization $core_area $macro_area $cell_area]
puts $report [format {  "cells": %d, "flops": %d, "slvt_cells": %d, "slvt_pct": %.2f,} \
  $cell_count $flop_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format {  "spares": {"clusters": %d, "cells": %d, "area_um2": %.2f, "logic_area_um2": %.1f, "area_pct": %.2f, "reach_um": %.2f},} \
  [dict size $clusters] $spare_count $spare_area $logic_area [expr {100.0 * $spare_area / $logic_area}] $spare_reach]
puts $report [format {  "macro_clearance_um": %.3f,} $clearance]
puts $report "  \"macros\": \[\n    [join $macro_entries ",\n    "]\n  \],"
puts $report "  \"pins\": \[\n    [join $pin_entries ",\n    "]\n  \],"
puts $report [format {  "scan": {"flops": %d, "unchained": %d, "chains": [%s]},} $flop_count $unchained [join $chain_entries ", "]]
puts $report [format {  "timing": {"wns_ps": %.1f, "tns_ps": %.1f, "paths": [%s]}} \
  [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  "\n    [join $path_entries ",\n    "]\n  "]
puts $report "}"
close $report

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $build_dir/logs/${stage}_paths.rpt
