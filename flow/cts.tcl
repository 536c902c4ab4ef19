read_db $::env(BUILD_DIR)/4_place.odb
source flow/backend_setup.tcl
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree's
# trunks run on M5 at 19 ohm/um, so its estimate is taken from that layer.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked
# well ahead of the flops, and every macro input would then need hold
# buffers. Their clock pins are taken off here and hung on the register
# tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# TREE
# Leaf clusters of at most 12 flops within 20 um keep the clock-pin slew
# well under its limit once the leaves are routed on M2 and M3. Dummy loads stop the builder with CTS-0118 while three corners are
# loaded, so the tree is balanced with delay buffers alone.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# BUFFERS BESIDE THEIR LOADS
# The builder can leave a leaf buffer in one pin channel of the bank and
# its flops in the other, and those clock pins then see over 60 ps of
# slew. Every tree buffer driven by another buffer is moved to the centre
# of the pins it drives, leaves first, so the long wire goes to the
# trunk. Buffers after the port or a clock gate stay beside their weak
# driver.
set port_net [[$block findBTerm clk] getNet]
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output == "NULL" || [$output getSigType] != "CLOCK" || $input == $port_net} {
      continue
    }
    set source [$input getFirstOutput]
    if {$source == "NULL" || ![string match "BUF*" [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 10 * $dbu} {
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  puts "clock buffers moved beside their loads, pass $pass: $moved"
}
detailed_placement

# MACROS ON THE REGISTER TREE
# Each macro is hung on the branch of the ungated tree that feeds its
# nearest clock gate, about 150 ps ahead of the flops at SS. Its inputs then meet
# the macros' 50 ps hold without buffers, and the path from the request
# register to the macro, which has most of a period to spare, gives up
# that time. A buffer beside each clock pin keeps the long branch off the
# pin's slew.
# A macro whose nearest clock gate is farther than 50 um is hung on the
# tree's root net instead, through a BUFx12 halfway between the root
# buffer and the pin. The signature partition's profile macros lie 64 and
# 82 um from theirs: the global-route stage's slew repair split that long
# branch, and on the route stage's fresh routes the macros were clocked
# 46 ps after their write-data registers at FF, so hold at their 50 ps
# pins took 986 buffers (593 endpoints, -24.7 ps). Built this way in a
# scratch run from the same placement, the macros were clocked 28 to 30 ps
# ahead of the flops' mean at FF on those fresh routes, hold was +9.0 ps
# and setup met, with 43.2 ps of clock-pin slew at TT at worst.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set gate_branches {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![ungated $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_branches [list $net [[$iterm getInst] getLocation]]
    }
  }
}
if {[llength $gate_branches] == 0} {
  error "no ungated branch that feeds a clock gate was found"
}

# The port drives the tree's first buffer and, with balanced levels, the
# builder's delay buffers (delaybuf_*) ahead of the shorter branches.
proc root_buffer {block} {
  set buffers {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]
        && ![string match "delaybuf_*" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    error "the clock port drives [llength $buffers] tree buffers other than delay buffers, not one root buffer"
  }
  return [lindex $buffers 0]
}
set far_branch [expr {50.0 * $dbu}]

foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach branch $gate_branches {
    lassign $branch net location
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set far [expr {$nearest_distance > $far_branch}]
  if {$far} {
    set root_buffer [root_buffer $block]
    set nearest [[$root_buffer findITerm Y] getNet]
  }
  $pin connect $nearest
  set macro [[$pin getInst] getName]
  insert_buffer -net [$nearest getName] -load_pins [get_pins $macro/clk] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] -buffer_name ${macro}_clock
  if {$far} {
    lassign [$root_buffer getLocation] root_x root_y
    insert_buffer -net [$nearest getName] -load_pins [get_pins ${macro}_clock*/A] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {($root_x + $pin_x) / 2.0 / $dbu}] [expr {($root_y + $pin_y) / 2.0 / $dbu}]] \
      -buffer_name ${macro}_clock_feed
    puts [format "macro clock: %s on the root net %s through a feed buffer, %.1f um from its nearest clock gate" \
      $macro [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  } else {
    puts [format "macro clock: %s on %s, %.1f um from its clock gate" \
      $macro [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  }
}
estimate_parasitics -placement

set_propagated_clock [all_clocks]

# DRIVERS OF SLOW CLOCK NETS
# Routed clock wires came out slower than their placement estimates, so
# the tree is held to 45 ps here against the limit of 60.
repair_clock_slew 45.0 -placement

# INSERTION DELAY
# Each partition's tree is built to a fixed insertion delay, which the top
# allows for when it taps the partition's clock pin. The delay is the mean
# late arrival at the flops at SS, and a tree that comes out short is
# padded at its root.

# ROOT BUFFER
# The port's driver is a BUFx2, too weak for the wire to the tree's root
# in the middle of the partition, so a BUFx12 is placed at the pin first.
set root_net [[$block findBTerm clk] getNet]
set root_box [[$block findBTerm clk] getBBox]
set root_location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
insert_buffer -net [$root_net getName] -buffer_cell BUFx12_ASAP7_75t_L -location $root_location \
  -buffer_name clock_root
estimate_parasitics -placement

set target_insertion [dict get $partition_insertion $level]
set insertion_tolerance 10
# Each padding buffer takes the size that brings the mean nearest the
# target, since one BUFx12 alone overshot the bank's window by 3 ps.
set padding_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set padding 0
while {[mean_insertion] < $target_insertion - $insertion_tolerance} {
  insert_buffer -net [$root_net getName] -buffer_cell BUFx12_ASAP7_75t_L \
    -location $root_location -buffer_name clock_padding_$padding
  set name [get_full_name [get_cells clock_padding_${padding}*]]
  set best_size ""
  set best_error 1e9
  foreach size $padding_sizes {
    replace_cell $name $size
    estimate_parasitics -placement
    set error [expr {abs([mean_insertion] - $target_insertion)}]
    if {$error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell $name $best_size
  estimate_parasitics -placement
  incr padding
}
set insertion [mean_insertion]
puts [format "clock insertion at SS: %.1f ps against %d ps, %d padding buffers" $insertion $target_insertion $padding]
if {$insertion > $target_insertion + $insertion_tolerance} {
  error [format "the tree's insertion delay of %.1f ps exceeds the target of %d ps" $insertion $target_insertion]
}

# PORT BUDGETS ON THE BUILT TREE
# Read again, so that every port delay counts from the register nearest
# the mean arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS without SLVT first, as in placement. Hold is repaired at
# every loaded corner with 10 ps kept in hand, because the flat run of the
# whole design reads a partition's hold a few ps worse than its own run.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -repair_tns 100
unset_dont_use $slvt_cells
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -repair_tns 100
}
# In the bank the kit's delay cells are freed for hold, because one of
# them stands in for several BUFx2 in the crowded pin channels. The
# signature partition keeps BUFx2, since delay cells there landed on long
# header input nets, and their 700 ps edges cost 160 ps of setup once the
# nets were routed.
if {$level == "ddf_bank"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 60

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_dir/5_cts.odb

# REPORT
report_stage "after clock tree synthesis"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $build_dir/logs/5_cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $build_dir/logs/5_cts_paths.rpt
