read_db $::env(BUILD_DIR)/6_route.odb
source flow/backend_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source flow/routing_layers.tcl
source flow/changed_nets.tcl

# HOLD AND SE-PIN SLEW ECO ON THE ROUTED TOP
# The top's global-route stage repairs setup on global routes, and its
# detailed routes read differently once extracted: on the sixth pass's
# routed top the final stage read hold at FF of -36.8 ps, where the route
# stage's last global route had read -30.3 ps within its 15 ps margin.
# Hold is repaired in this stage alone, on extracted wires. Most endpoints
# below zero there have over 600 ps of setup slack at SS (the response
# registers behind the banks' outputs). This stage repairs hold, and the
# slew of the nets to the clock gates' SE pins, on the extracted wires,
# legalizes only the cells it adds or changes and routes the changed
# nets; the final stage reads its database.
# - No setup or general slew repair: in the fifth pass this stage also
#   repaired slew on every net, resized drivers and repaired setup, and
#   the router laid those 2,664 changed nets far around their guides in
#   the north channel (-1,853.7 ps at SS in the final stage). A hold
#   buffer's detour only adds to its delay, and the SE nets carry a
#   constant in functional mode.
# - With the hold repair alone (6ad5a7e), on the sixth pass's routed top,
#   647 hold buffers took hold at FF to +10.1 ps in the final stage's
#   extraction, with setup at SS unchanged (-404.1 ps before the final
#   stage's swaps, -404.2 ps before this stage).

# NET NAMES
# insert_buffer can give a buffer and its output net the same name (the
# clock taps and delay buffers). Extraction then writes the net's inner
# nodes as NAME:N, which the parasitics reader takes for pins of the
# instance: the fourth pass's final stage warned on 1,001 of them and left
# those clock nets without their wires. Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# EXTRACTION
# Extraction alters the wires in the database (it drops the router's
# patches), and the router's first pass on such a database read over
# 1.6 million violations. So the stage runs this script twice: the first
# session (ECO_STEP extract) only extracts, and the second reads its
# parasitics. Placement estimates stand for the nets that the repair
# creates or changes; every other net keeps its extracted wires.
if {$::env(ECO_STEP) == "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build_dir/6_eco_routed.spef
  exit
}
estimate_parasitics -placement
foreach scene {ss tt ff} {
  read_spef -corner $scene $build_dir/6_eco_routed.spef
}
report_stage "routed, extracted"

# REPAIR
# The incremental global router stopped the first trial's setup repair
# with [ERROR GRT-0703] No segment was found in the routing that connects
# to the pin position, so the repairs run without it, and the changed nets
# are routed globally afresh below.
set before [cell_states]
# The pins on each net, so that a net whose pins change on cells that stay
# as they were (pin swaps, removed buffers, cloned drivers) is routed again.
set pins_before [net_pin_sets]
legalize_changed $before

# SLEW ON THE CLOCK GATES' SE PINS
# The tree stage copies clock gates next to their registers, and each
# copy's SE pin joins the scan_en net of its original, which placement
# had buffered for the original's place: on the sixth pass's routed top
# 161 of the 357 pins over the slew limit were such SE pins (up to
# 848 ps). Functional mode holds scan_en by case analysis, and the repair
# passes over a constant net, so scan_en is free while the repair runs,
# and every net that reaches no clock gate's SE pin is held by dont_touch.
# In a scratch run on the sixth pass's routed top this inserted 18
# buffers and resized 4 on the 24 such nets (40 changed nets), and took
# the pins over the limit from 355 to 189, with setup unchanged.
set se_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set se_nets [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $se_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held [$net getName]
  }
}
puts "nets on clock-gate SE pins: [dict size $se_nets]"
set_dont_touch [get_nets $held]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [get_nets $held]
report_stage "after the slew repair on the SE nets"

# HOLD
# The margin covers the final stage's threshold swaps and the difference
# between this extraction and sign-off's. Setup may fall below zero on a
# hold-repaired path, since the final stage's swaps still follow; the
# scratch run's setup was unchanged. The top's hold is repaired here
# alone (the earlier stages repair setup only), and its tree stage left
# 5,259 endpoints below the margin at FF in the twelfth pass, so the
# repair may add buffers up to 10% of the cells.
# Most hold misses are scan hops between flops on different leaves (3,200
# of 3,450 endpoints in the tree stage of an earlier pass), so the kit's
# delay cells are freed for hold, as in the bank.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -allow_setup_violations
report_stage "after the hold repair"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build_dir/logs/6_eco_electrical.rpt

legalize_changed $before
check_placement -verbose

# CHANGED NETS
# Every net on a cell that is new, resized or moved, and every net whose
# pins are not those it had before the repair, loses its wires and is
# routed again.
set nets [changed_nets $before $pins_before]

# PINS WITHOUT ACCESS POINTS
# On the clean build's routed top, the router's second pass stopped with
# [ERROR DRT-1231] Pin u_stash.g_entry\[13\].entry_sig\[25\]$_DFF_P_/SE does
# not have access point. The pin's net (14 scan-enable loads) was not one
# that this stage changed, and no cell beside the flop had moved. As the
# kit's notes advise, such a net loses its wires too and is routed again:
# the routing below writes the net of each such pin to this file and
# stops, and make then runs the stage again (flow/backend_top.mk).
set no_access_file $build_dir/6_eco_no_access.txt
set no_access 0
if {[file exists $no_access_file]} {
  set stream [open $no_access_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "net $name of a pin without access point not found"
    }
    dict set nets $name $net
    incr no_access
  }
  close $stream
}
puts "nets routed again for pins without access points: $no_access"
dict for {name net} $nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# GLOBAL ROUTE
# Every net that keeps its wires keeps the guides that they were routed
# in; the changed nets take the guides of a global route.
# - The global router routes only the nets without wires, and it clears
#   the guides of every other net.
# - The incremental router, started after the repair, left 834 of the
#   2,592 changed nets without guides, although each had one pin taken off
#   and put back while it ran.
set kept_guides [save_guides $nets]
as_core_cells pin_access
checked_global_route 60 $build_dir/logs/6_eco_congestion.rpt 1
puts "guides kept on nets with wires: [restore_guides $kept_guides]"
check_guided $nets

# DETAILED ROUTE
# On a routed database the router's first three passes route only nets
# without wires; the passes after them repair violations on every net.
# The top stops after those three: a fourth pass on the fourth pass's
# routed top took 22 minutes on 8 threads and took its violations from
# 15,766 to 9,893.
set passes [dict get {ddf_top 2} $level]
set route_log ""
if {[catch {tee -variable route_log \
    [list detailed_route -output_drc $build_dir/logs/6_eco_drc.rpt -droute_end_iter $passes -verbose 1]} message]} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $no_access_file a]
  foreach {line pin_name} $pins {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last "/" $pin_name] - 1}]]]
    if {$inst == "NULL"} {
      error "no instance for the pin $pin_name without access point"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {[string last "/" $pin_name] + 1}] end]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "no net on the pin $pin_name without access point"
    }
    puts $stream [[$iterm getNet] getName]
  }
  close $stream
  error "router stopped on [expr {[llength $pins] / 2}] pin without access point; its net is routed again in the next run"
}
set violations 0
if {[file exists $build_dir/logs/6_eco_drc.rpt]} {
  set report [open $build_dir/logs/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"
write_db $build_dir/6_eco.odb
if {$violations > 0} {
  puts "WARNING: $violations violations remain after the ECO's detailed routing"
}
