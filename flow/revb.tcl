read_db $::env(REVB_START)
source flow/backend_setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
source flow/routing_layers.tcl
source flow/changed_nets.tcl

# REGISTERS AND COPIES OF THEIR VALUES
# Yosys names a flop after any one of the nets that it drives, so a
# register is looked for under each of its names.
proc find_register {aliases} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
    if {$name in $aliases} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] flops carry [lindex $aliases 0]"
  }
  return [lindex $found 0]
}

# The nets that carry a net's value through buffers and inverters, each
# with 1 where it is inverted. Kept and spare cells are dont_touch and are
# not followed, since the respin changes what they carry.
proc copies {net inverted} {
  set found [list [list $net $inverted]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] current polarity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        lappend found [list [$output getNet] [expr {$polarity ^ ($kind == "INV")}]]
      }
    }
  }
  return $found
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The copy of a register's value, or of its inverse, with a pin nearest a
# point. The flops have only QN.
proc nearest_copy {flop inverted point} {
  set best ""
  set best_distance ""
  foreach copy [copies [[$flop findITerm QN] getNet] 1] {
    lassign $copy net polarity
    if {$polarity != $inverted} {
      continue
    }
    foreach iterm [$net getITerms] {
      set reach [distance [centre $iterm] $point]
      if {$best == "" || $reach < $best_distance} {
        set best $net
        set best_distance $reach
      }
    }
  }
  if {$best == ""} {
    error "no copy of [$flop getName] with polarity $inverted"
  }
  return $best
}

# SPARES
# A spare is free while every input is on its cluster's tie net and, for
# a gate, its output is open. The flops keep their scan input and output.
set taken {}

proc take_spare {kind point} {
  global taken
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\[0-9\]+)_$kind\$" $name -> cluster] || $name in $taken} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI QN} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] ? $net != "NULL" : $net == "NULL" || [$net getName] != "spare_${cluster}_low"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set reach [distance [centre $inst] $point]
    if {$best == "" || $reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  if {$best == ""} {
    error "no free spare $kind left"
  }
  lappend taken [$best getName]
  puts [format "spare %s for %s, %.1f um from its anchor" [$best getName] $kind [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# Spare and kept cells are dont_touch, and odb refuses to connect their
# pins (ODB-0369). The flag is lifted around each change and set again.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object != "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] != "NULL" || [$block findInst $name] != "NULL"} {
    error "the name $name is taken"
  }
  return [odb::dbNet_create $block $name]
}

# The global router follows every connection from here on, and routes the
# nets that change once their wires are gone.
set pins_before [net_pin_sets]
set cells_before [cell_states]
route_globally -start_incremental -allow_congestion

# DROP FROM 12 ENTRIES
# The count never passes 16, so level >= 12 is level[4] | level[3] &
# level[2]. The drop buffer's input already carries level[4]. The level
# flops have only QN, so a NOR of the inverted bits 3 and 2 gives their
# AND. The spare AO22 takes each term on both inputs of one pair, which
# makes it a two-input OR.
set drop_buffer [$block findInst u_stash.u_keep_full.u_keep]
set drop_point [centre $drop_buffer]
set level_high [[$drop_buffer findITerm A] getNet]
set level_3 [find_register {u_stash.level[3] stash_level[3]}]
set level_2 [find_register {u_stash.level[2] stash_level[2]}]

set level_pair_gate [take_spare nor $drop_point]
set level_pair [new_net revb_level_3_and_2]
hook $level_pair_gate A [nearest_copy $level_3 1 [centre $level_pair_gate]]
hook $level_pair_gate B [nearest_copy $level_2 1 [centre $level_pair_gate]]
hook $level_pair_gate Y $level_pair

set drop_gate [take_spare mux $drop_point]
set drop [new_net revb_level_from_12]
hook $drop_gate A1 $level_high
hook $drop_gate A2 $level_high
hook $drop_gate B1 $level_pair
hook $drop_gate B2 $level_pair
hook $drop_gate Y $drop
hook $drop_buffer A $drop

# STICKY CHAIN LIMIT
# The spare flop next to the status read strobe holds STATUS bit 2. Its
# next state is reset & (chain_limit | bit & ~read), where the set wins
# over the read's clear. A spare flop has only QN, so bit & ~read is a NOR
# of QN and the strobe, and an inverter gives the bit for the read-back.
set read_strobe_buffer [$block findInst u_regs.u_keep_status_read.u_keep]
set read_strobe [[$read_strobe_buffer findITerm Y] getNet]
set chain_limit [[[$block findInst u_engine.u_keep_chain_limit.u_keep] findITerm Y] getNet]
set reset [find_register {u_reset_tree.rst_core_n rst_core_n}]

set sticky [take_spare flop [centre $read_strobe_buffer]]
set sticky_point [centre $sticky]
set sticky_inverted [[$sticky findITerm QN] getNet]

set hold_gate [take_spare nor $sticky_point]
set sticky_held [new_net revb_chain_limit_held]
hook $hold_gate A $sticky_inverted
hook $hold_gate B $read_strobe
hook $hold_gate Y $sticky_held

set next_gate [take_spare mux $sticky_point]
set sticky_next [new_net revb_chain_limit_next]
set reset_copy [nearest_copy $reset 0 [centre $next_gate]]
hook $next_gate A1 $reset_copy
hook $next_gate A2 $chain_limit
hook $next_gate B1 $reset_copy
hook $next_gate B2 $sticky_held
hook $next_gate Y $sticky_next
hook $sticky D $sticky_next

set bit_gate [take_spare inv $sticky_point]
set sticky_bit [new_net revb_chain_limit_status]
hook $bit_gate A $sticky_inverted
hook $bit_gate Y $sticky_bit

# READ-BACK
# access_rdata[2] takes read_value[2] | status_read & bit, from an AOI21
# and an inverter at the register's D pin, with the data on the AOI21's
# fastest input. An AO22 ahead of the bit's hold buffers missed setup at
# SS by 12.1 ps in a trial on the clean build's top, and this form met it
# by 17.9 ps.
set data_flop [find_register {access_rdata[2] u_regs.access_rdata[2]}]
set read_value [[$data_flop findITerm D] getNet]

set read_gate [take_spare aoi [centre $data_flop]]
set read_bit_inverted [new_net revb_read_data_2_inverted]
hook $read_gate A1 $read_strobe
hook $read_gate A2 $sticky_bit
hook $read_gate B $read_value
hook $read_gate Y $read_bit_inverted

set read_inverter [take_spare inv [centre $read_gate]]
set read_bit [new_net revb_read_data_2]
hook $read_inverter A $read_bit_inverted
hook $read_inverter Y $read_bit
hook $data_flop D $read_bit

# CHANGED NETS
# Every net with other pins than before, the spares' tie nets among them,
# loses its wires and is routed again. No cell may have changed.
set nets [changed_nets $cells_before $pins_before]
dict for {name net} $nets {
  puts "changed net $name: [llength [net_pins $net]] pins"
}
foreach name [dict keys $cells_before] {
  if {[dict get $cells_before $name] != [cell_state [$block findInst $name]]} {
    error "cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "the respin added cells"
}

# PINS WITHOUT ACCESS POINTS
# The router can stop with DRT-1231 on a pin of a net that this stage did
# not change. Such a net is written to this file, and make runs the stage
# again with the net's wires removed too.
set no_access_file $build_dir/6_revb_no_access.txt
if {[file exists $no_access_file]} {
  set stream [open $no_access_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "net $name of a pin without access point not found"
    }
    dict set nets $name $net
    puts "routed again for a pin without access point: $name"
  }
  close $stream
}

dict for {name net} $nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# GLOBAL ROUTE
route_globally -end_incremental -allow_congestion -congestion_report_file $build_dir/logs/6_revb_congestion.rpt
check_guided $nets

# PIN ACCESS
# A's database keeps the access points that its last detailed route chose,
# and the final stage has swapped masters since. Every stored point goes,
# as after a global route, once the global route above has used them, and
# pin access is then found with the partitions read as core cells, as in
# A's route and ECO stages (flow/routing_layers.tcl). Without these steps
# the router's write-back can stop on a preferred point that the new pin
# access does not hold (DRT-0300).
set preferred_terminals 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[llength [$iterm getPrefAccessPoints]] > 0} {
      $iterm clearPrefAccessPoints
      incr preferred_terminals
    }
  }
}
set stored_points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr stored_points
}
puts "stored access points cleared: $stored_points, preferred ones on $preferred_terminals terminals"
as_core_cells pin_access

# DETAILED ROUTE
# On a routed database the router's first three passes rip up only nets
# without wires, and later passes repair violations on any net, so the
# route stops after the third. A's own violations stay as they are.
set route_log ""
if {[catch {tee -variable route_log \
    [list detailed_route -output_drc $build_dir/logs/6_revb_drc.rpt -droute_end_iter 2 -verbose 1]} message]} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $no_access_file a]
  foreach {line pin_name} $pins {
    set slash [string last "/" $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst == "NULL"} {
      error "no instance for the pin $pin_name without access point"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "no net on the pin $pin_name without access point"
    }
    puts $stream [[$iterm getNet] getName]
  }
  close $stream
  error "router stopped on a pin without access point; its net is routed again in the next run"
}

# VIOLATIONS ON THE CHANGED NETS
# The report writes net names with their escapes, as odb does.
set report [open $build_dir/logs/6_revb_drc.rpt]
set violations 0
set own 0
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $report]] {
  incr violations
  foreach source $sources {
    if {[string match "net:*" $source] && [dict exists $nets [string range $source 4 end]]} {
      incr own
      break
    }
  }
}
close $report
puts "router violations: $violations, on the changed nets: $own"
if {$own > 0} {
  puts "WARNING: $own violations on the changed nets"
}

# TOP ROUTING RULES
# The same rules as A's final stage: a wire on a reserved M7 track stops it.
source flow/top_wire_rules.tcl
check_top_wire_rules $block $build_dir/6_final_failed.odb

# DATABASE
# Written before extraction, which drops the router's patches.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v

# TIMING OF THE CHANGED PATHS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach scene {ss tt ff} {
  read_spef -corner $scene $build_dir/6_final.spef
}
report_stage "revision B, extracted"
set paths $build_dir/logs/6_revb_paths.rpt
set stream [open $paths w]
close $stream
foreach net [list $drop $sticky_next $read_bit $chain_limit] {
  foreach {delay scene} {max ss min ff} {
    tee -quiet -append -file $paths [list report_checks -path_delay $delay -scenes $scene -through [get_nets [$net getName]] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1]
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build_dir/logs/6_revb_electrical.rpt
