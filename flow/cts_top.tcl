read_db $::env(BUILD_DIR)/4_place.odb
source flow/backend_setup.tcl
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# insert_buffer appends a number to the names that it is given, so every
# new buffer is found through the pins that it drives.
proc pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc mark_clock {iterm} {
  set net [$iterm getNet]
  $net setSigType CLOCK
  return $net
}

proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# location in um, 2 um out from the partition edge that holds the pin
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges [list \
    [list [expr {abs([$box xMin] - [$outline xMin])}] -2.0 0.0] \
    [list [expr {abs([$box xMax] - [$outline xMax])}] 2.0 0.0] \
    [list [expr {abs([$box yMin] - [$outline yMin])}] 0.0 -2.0] \
    [list [expr {abs([$box yMax] - [$outline yMax])}] 0.0 2.0]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap step_x step_y
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $step_x}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $step_y}]]
}

proc clock_flop_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match "SDFH*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# PARTITION CLOCK PINS
# The tree builder would balance the partitions as plain sinks. Their pins
# are taken off here and get a branch of their own once the register tree
# is built.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
  }
}

# CLOCK GATE COPIES
# The registers behind one gate can lie far apart (a stash entry spans the
# north channel end to end). The builder then gives the gate a tree four
# levels deep and clocks the gate over 200 ps ahead of the registers that
# launch its enable, which missed by up to 305 ps. The gate is copied for
# every 40 um square that holds its registers, and each copy stands at the
# centre of its own registers.
set gate_square [expr {round(40.0 * $dbu)}]
set gate_copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match "ICG*" [$master getName]]} {
    continue
  }
  set squares {}
  foreach iterm [input_pins [[$gate findITerm GCLK] getNet]] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares [list [expr {$x / $gate_square}] [expr {$y / $gate_square}]] $iterm
  }
  set first 1
  foreach sinks [dict values $squares] {
    lassign [centre $sinks] x y
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block $master [$gate getName]_copy_$gate_copies]
    foreach name {CLK ENA SE} {
      [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
    }
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_copy_$gate_copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gate copies: $gate_copies"

# The enables now reach several copies across the die, so their nets are
# buffered before the tree is built.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# REGISTER TREES
# Both clocks get a tree of their own, with the partitions' settings.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The builder moves branch points off the partitions, and a branch then
# drove leaf buffers 50 um away with 150 ps of slew. Clock wires are
# broken every 60 um, which brought every clock pin under 60 ps at TT.
repair_clock_nets -max_wire_length 60

# ROOT BUFFER
set root_term [$block findBTerm clk]
set root_box [$root_term getBBox]
set root_location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
insert_buffer -net [[$root_term getNet] getName] -buffer_cell BUFx12_ASAP7_75t_L -location $root_location \
  -buffer_name clock_root -net_name clock_root
set root_buffer [[lindex [[$root_term getNet] getITerms] 0] getInst]
set root_net [mark_clock [$root_buffer findITerm Y]]

# PARTITION BRANCH
# One buffer at the crossing of the central channels drives a tap buffer in
# the channel beside each partition's clock pin.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "ddf_bank"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set crossing_x [expr {([tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]] \
  + [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]) / 2.0 / $dbu}]
set crossing_y [expr {([tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]] \
  + [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]) / 2.0 / $dbu}]

foreach pin $partition_pins {
  $pin connect $root_net
}
insert_buffer -net [$root_net getName] -load_pins [get_pins [lmap pin $partition_pins {pin_name $pin}]] \
  -buffer_cell BUFx12_ASAP7_75t_L -location [list $crossing_x $crossing_y] -buffer_name partition_clock \
  -net_name partition_clock
set trunk_net [mark_clock [lindex $partition_pins 0]]
set trunk_buffer [[$trunk_net getFirstOutput] getInst]

set tap_buffers {}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  insert_buffer -load_pins [get_pins [pin_name $pin]] -buffer_cell BUFx8_ASAP7_75t_L \
    -location [beside_pin $pin] -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap
  set tap_net [mark_clock $pin]
  lappend tap_buffers [[$tap_net getFirstOutput] getInst]
}

# REGISTER HEAD
# The register trees hang on one head buffer beside the root, and every
# later change to them (balancing, padding) is made below it. The root net
# then feeds only that head and the partition trunk, and it keeps its pins,
# as the trunk does, so both can be routed ahead of the other nets (below).
set loads {}
foreach iterm [input_pins $root_net] {
  if {[$iterm getInst] != $trunk_buffer} {
    lappend loads [pin_name $iterm]
  }
}
insert_buffer -net [$root_net getName] -load_pins [get_pins $loads] -buffer_cell BUFx12_ASAP7_75t_L \
  -location $root_location -buffer_name register_clock_head -net_name register_clock_head
set head_buffer ""
foreach iterm [input_pins $root_net] {
  if {[$iterm getInst] != $trunk_buffer} {
    set head_buffer [$iterm getInst]
  }
}
if {$head_buffer == "" || [llength [input_pins $root_net]] != 2} {
  error "the root net should feed the register head and the partition trunk alone"
}
set register_root [mark_clock [$head_buffer findITerm Y]]
# repair_clock_nets can break the clock port's long net with repeaters, which
# then hang alone below the head; the branches start below the last one.
while {[llength [input_pins $register_root]] == 1} {
  set repeater [[lindex [input_pins $register_root] 0] getInst]
  if {![string match "BUF*" [[$repeater getMaster] getName]]} {
    break
  }
  set register_root [mark_clock [$repeater findITerm Y]]
}
puts "register trees below [$register_root getName]: [llength [input_pins $register_root]] loads"
estimate_parasitics -placement

# TRUNK BUFFER NAMES
# insert_buffer gives a buffer and its net the same name, and the SPEF
# reader then took the net's nodes (clock_root6312:90) for pins of the
# buffer and dropped them, so the trunk's two buffers are renamed for the
# extraction below. That is done here, before the router first reads the
# design for pin access: renamed after the trunk's detailed route, the
# router still held the old names, and the setup repair stopped in a
# parasitic update ([ERROR DRT-0297] inst partition_clock6313 not found in
# db); renamed after pin access, the detailed route itself stopped so.
$root_buffer rename clock_root_buffer
$trunk_buffer rename partition_clock_buffer

# TREE TIMED ON GLOBAL ROUTES
# On placement estimates the tree builder's two trees looked balanced, but
# on a global route of the same tree the registers behind clock gates came
# out 146 ps after the free ones at SS (means 594 and 448 ps; 542.6 ps
# over all flops against 472.8 on placement estimates), and the partition
# pins, which hang on short branches, kept their arrivals. The third
# pass's hold misses at FF between the partitions and the top's registers
# came from that gap. So the tree is legalized and routed globally here,
# and every step below balances and repairs on those routes; new buffers'
# nets are estimated from placement until the next stage routes them.
detailed_placement -max_displacement {2000 400}
source flow/routing_layers.tcl
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}
as_core_cells pin_access

# CLOCK TRUNK ROUTED FIRST
# Amid the signal nets, the tenth pass's tree route took the partition
# trunk (138 um from the crossing to the five taps) round in 833 um of
# guides, and its partitions' pins came out about 185 ps later than the
# taps had been built for. Routed alone it took 163 um. So the root net
# and the trunk are routed alone here, globally and then in detail, and
# the global-route stage routes them alone again (flow/clock_trunk.tcl),
# since this stage's database has lost their wires by its end (which step
# drops them was not found). Their cells are fixed, and the nets and
# cells are not touched by repair. The global router keeps the nets it
# was last told to route, so the tree route below is given every other
# net by name.
# global_connect skips dont_touch cells, and the twelfth pass's trunk
# buffers were left with their supply pins on no net (the sign-off drop
# check stopped on them), so they are joined to the supplies first. The
# connection marks their nets' parasitics stale, and the first buffer
# inserted after the tree route then stopped the stage with [ERROR
# EST-0104] inconsistent parasitics state, twice, so the nets are
# estimated again at once, before the trunk has wires.
set trunk_nets [list $root_net $trunk_net]
global_connect
estimate_parasitics -placement
foreach inst [list $root_buffer $head_buffer $trunk_buffer {*}$tap_buffers] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "clock trunk buffer [$inst getName] has its supply pin [[$iterm getMTerm] getName] on no net"
    }
  }
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
  grt::add_net_to_route $net
}
route_globally -verbose
detailed_route -droute_end_iter 5 -output_drc $build_dir/logs/5_cts_trunk_drc.rpt -verbose 1
foreach net $trunk_nets {
  if {[$net getWire] == "NULL"} {
    error "the clock trunk net [$net getName] has no wire after its detailed route"
  }
}
set channel [open $build_dir/logs/5_cts_trunk_drc.rpt]
set trunk_violations [llength [regexp -all -inline -line {^\s*srcs:} [read $channel]]]
close $channel
puts "clock trunk routed first: [llength $trunk_nets] nets, $trunk_violations router violations"
if {$trunk_violations > 0} {
  write_db $build_dir/5_cts_failed.odb
  error "$trunk_violations router violations on the clock trunk"
}

# The detailed route found pin access again with the partitions read as
# blocks, which puts some of their pins in routing cells of no capacity
# (see flow/routing_layers.tcl): the first tree route after it overflowed
# by 815, 682 of it on M6 in cells of capacity 0 over the banks. So pin
# access is found again with the partitions read as core cells.
as_core_cells pin_access
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"} {
    grt::add_net_to_route $net
  }
}
tee -variable tree_route_log [list route_globally -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build_dir/logs/5_cts_congestion.rpt]
write_db $build_dir/5_cts_tree_route.odb
set tree_overflow [lindex [regexp -all -inline -line {^Total\s.*\s([0-9]+)\s*$} $tree_route_log] end]
if {$tree_overflow == ""} {
  error "no overflow figure found in the global router's report"
}
puts "global route of the tree: overflow $tree_overflow"
set tree_estimate -global_routing
estimate_parasitics $tree_estimate

# GATED AND FREE BRANCHES
# The tree builder hangs the free registers and the clock gates on two
# trees below the register head. The earlier of the two is delayed at its
# heads on the head's net, one BUFx12 at a time, until their mean arrivals
# at SS lie within half a buffer's delay of each other. The free branch
# was the earlier in the twelfth pass; on the thirteenth pass's placement
# the builder's own delay buffers made it the later (gated mean 530.1 ps,
# free 614.5 ps), which a delay on the free branch alone cannot mend.
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# the load on the head's net whose branch clocks the pin, through buffers
# and clock gates
proc root_branch {pin root_net} {
  set iterm [sta::sta_to_db_pin $pin]
  while {[$iterm getNet] != $root_net} {
    set driver [[$iterm getNet] getFirstOutput]
    set input NULL
    if {$driver != "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input == "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
    }
    if {$input == "NULL"} {
      error "[get_full_name $pin] is not clocked through the net [$root_net getName]"
    }
    set iterm $input
  }
  return $iterm
}

set free_pins {}
set gated_pins {}
set free_heads {}
set gated_heads {}
foreach pin [clock_flop_pins] {
  if {[behind_gate $pin]} {
    lappend gated_pins $pin
    dict set gated_heads [pin_name [root_branch $pin $register_root]] 1
  } else {
    lappend free_pins $pin
    dict set free_heads [pin_name [root_branch $pin $register_root]] 1
  }
}
if {[llength $free_pins] == 0 || [llength $gated_pins] == 0} {
  error "expected free and gated registers, found [llength $free_pins] and [llength $gated_pins]"
}
if {[dict size $free_heads] != 1} {
  error "the free registers hang on [dict size $free_heads] branches of the register head: [dict keys $free_heads]"
}
set free_head [lindex [dict keys $free_heads] 0]
if {[dict exists $gated_heads $free_head]} {
  error "the free registers' branch $free_head also clocks gated registers"
}
set free_location [[[sta::sta_to_db_pin [get_pins $free_head]] getInst] getLocation]
set gap [expr {[mean_arrival $gated_pins arrival_max_rise] - [mean_arrival $free_pins arrival_max_rise]}]
set step_delay 50.0
set balance_buffers 0
while {$gap > $step_delay / 2.0 && $balance_buffers < 12} {
  insert_buffer -load_pins [get_pins $free_head] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {[lindex $free_location 0] / double($dbu)}] [expr {[lindex $free_location 1] / double($dbu)}]] \
    -buffer_name free_branch_delay -net_name free_branch_delay
  mark_clock [sta::sta_to_db_pin [get_pins $free_head]]
  incr balance_buffers
  estimate_parasitics $tree_estimate
  set previous $gap
  set gap [expr {[mean_arrival $gated_pins arrival_max_rise] - [mean_arrival $free_pins arrival_max_rise]}]
  set step_delay [expr {$previous - $gap}]
}
set gated_location [[[$register_root getFirstOutput] getInst] getLocation]
set step_delay 50.0
set gated_buffers 0
while {$gap < -$step_delay / 2.0 && $gated_buffers < 12} {
  insert_buffer -load_pins [get_pins [dict keys $gated_heads]] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {[lindex $gated_location 0] / double($dbu)}] [expr {[lindex $gated_location 1] / double($dbu)}]] \
    -buffer_name gated_branch_delay -net_name gated_branch_delay
  mark_clock [sta::sta_to_db_pin [get_pins [lindex [dict keys $gated_heads] 0]]]
  incr gated_buffers
  estimate_parasitics $tree_estimate
  set previous $gap
  set gap [expr {[mean_arrival $gated_pins arrival_max_rise] - [mean_arrival $free_pins arrival_max_rise]}]
  set step_delay [expr {$gap - $previous}]
}
puts [format "gated and free registers at SS: %d and %d flops, gated mean %.1f ps, free mean %.1f ps, %d delay buffers on %s, %d on the %d gated heads" \
  [llength $gated_pins] [llength $free_pins] [mean_arrival $gated_pins arrival_max_rise] \
  [mean_arrival $free_pins arrival_max_rise] $balance_buffers $free_head $gated_buffers [dict size $gated_heads]]

# INSERTION AT THE TOP'S FLOPS
# The top's registers must see the clock each partition's insertion delay
# later than that partition's pin, so the register branch is padded until
# its mean arrival covers the latest partition pin plus its delay.
# The lead is the partition's own mean insertion at SS, measured on the
# database that its views were written from.
set measured_insertion {}
foreach lef $::env(PARTITION_LEFS) {
  set master [file rootname [file tail $lef]]
  set channel [open [file join [file dirname $lef] ${master}_insertion.txt]]
  dict set measured_insertion $master [string trim [read $channel]]
  close $channel
}

proc lead_of {pin} {
  return [dict get $::measured_insertion [[[$pin getInst] getMaster] getName]]
}

proc pin_arrival {pin property} {
  return [get_property [get_pins [pin_name $pin]] $property]
}

# ARRIVALS THROUGH THE TRUNK
# A net with wires has no global route, so the estimates leave the root net
# and the trunk without parasitics. Their extracted parasitics are read
# once, alone, and the arrivals at the register head's input and at each
# tap's input are taken from them; the estimates are then made again, and
# every later arrival at a partition pin or at the registers is moved by
# the difference at its tap's or the head's input. Nothing changes on the
# trunk after this point. The trunk's buffers were renamed before pin
# access (above), so that the SPEF reader can tell them from their
# nets. A bank trial that read the global router's guides back for every
# net left 1,361 drivers partly without parasitics, so the guides are not
# used for this.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef -nets [lmap net $trunk_nets {$net getName}] $build_dir/5_cts_trunk.spef
set trunk_inputs [list [$head_buffer findITerm A] {*}[lmap tap $tap_buffers {$tap findITerm A}]]
foreach scene {ss tt ff} {
  read_spef -corner $scene $build_dir/5_cts_trunk.spef
}
set extracted {}
foreach property {arrival_max_rise arrival_min_rise} {
  foreach iterm $trunk_inputs {
    dict set extracted $property [pin_name $iterm] [pin_arrival $iterm $property]
  }
}
estimate_parasitics $tree_estimate
set trunk_offset {}
foreach property {arrival_max_rise arrival_min_rise} {
  foreach iterm $trunk_inputs {
    set name [pin_name $iterm]
    dict set trunk_offset $property $name \
      [expr {[dict get $extracted $property $name] - [pin_arrival $iterm $property]}]
  }
}
puts [format "extracted trunk at SS: head input %+.1f ps, taps %s ps against the estimates" \
  [dict get $trunk_offset arrival_max_rise [pin_name [$head_buffer findITerm A]]] \
  [join [lmap tap $tap_buffers {format %+.1f [dict get $trunk_offset arrival_max_rise [pin_name [$tap findITerm A]]]}] " "]]

# the tap that clocks a partition pin, through its delay buffers
proc tap_input {pin} {
  set iterm $pin
  while {[lsearch -exact $::tap_buffers [set driver [[[$iterm getNet] getFirstOutput] getInst]]] < 0} {
    set iterm [$driver findITerm A]
    if {$iterm == "NULL"} {
      error "[pin_name $pin] is not clocked through a partition tap"
    }
  }
  return [$driver findITerm A]
}

proc trunk_arrivals {pins property} {
  return [lmap pin $pins {expr {[pin_arrival $pin $property] \
    + [dict get $::trunk_offset $property [pin_name [tap_input $pin]]]}}]
}

proc root_delay {property} {
  return [dict get $::trunk_offset $property [pin_name [$::head_buffer findITerm A]]]
}

proc flop_arrival {pins property} {
  return [expr {[mean_arrival $pins $property] + [root_delay $property]}]
}

set flop_pins [clock_flop_pins]
set required 0.0
foreach pin $partition_pins arrival [trunk_arrivals $partition_pins arrival_max_rise] {
  set required [expr {max($required, $arrival + [lead_of $pin])}]
}
set padding 0
while {[flop_arrival $flop_pins arrival_max_rise] < $required} {
  set loads [lmap iterm [input_pins $register_root] {pin_name $iterm}]
  insert_buffer -net [$register_root getName] -load_pins [get_pins $loads] -buffer_cell BUFx12_ASAP7_75t_L \
    -location $root_location -buffer_name register_clock_padding -net_name register_clock_padding
  incr padding
  estimate_parasitics $tree_estimate
}
set flop_insertion [flop_arrival $flop_pins arrival_max_rise]
puts [format "register tree at SS: mean insertion %.1f ps against %.1f ps, %d padding buffers" \
  $flop_insertion $required $padding]

# PARTITION TAPS
# Each pin is then delayed beside its tap until it leads the flops by its
# partition's insertion. A delay buffer there adds 25 to 32 ps at SS, so a
# buffer goes in only while it brings the lead nearer, and the lead must
# end within 20 ps. At 15 ps the tenth pass's tree stopped with the
# signature partition's pin 15.0 ps early after one buffer, where that
# buffer's step of at least 30 ps left no count of buffers within 15 ps.
set lead_tolerance 20
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set step 0
  set step_delay [expr {2.0 * $lead_tolerance}]
  set excess [expr {$flop_insertion - [trunk_arrivals [list $pin] arrival_max_rise] - [lead_of $pin]}]
  while {$excess > $step_delay / 2.0} {
    insert_buffer -load_pins [get_pins [pin_name $pin]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [beside_pin $pin] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    mark_clock $pin
    incr step
    estimate_parasitics $tree_estimate
    set previous $excess
    set excess [expr {$flop_insertion - [trunk_arrivals [list $pin] arrival_max_rise] - [lead_of $pin]}]
    set step_delay [expr {$previous - $excess}]
  }
  set lead [expr {$flop_insertion - [trunk_arrivals [list $pin] arrival_max_rise]}]
  puts [format "partition clock at SS: %s leads the flops by %.1f ps against %.1f ps, %d delay buffers" \
    $name $lead [lead_of $pin] $step]
  if {abs($excess) > $lead_tolerance} {
    write_db $build_dir/5_cts_failed.odb
    error [format "%s leads the flops by %.1f ps against %.1f ps" $name $lead [lead_of $pin]]
  }
}

# PORT REGISTERS
# Sign-off holds the registers on port paths to within 5% of the period
# (42 ps) of the mean arrival. The verdict FIFO's read pointer came out
# 90 ps early at SS, so a leaf net that clocks port registers early is
# delayed at its driver, about 25 ps a buffer, until they lie within
# 15 ps of the mean.
set port_cells {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $pin] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $pin] 1
}
set flop_mean [mean_arrival [clock_flop_pins] arrival_max_rise]
set port_leaves {}
foreach pin [clock_flop_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $port_cells $cell]} {
    dict lappend port_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [get_property $pin arrival_max_rise]
  }
}
set delayed 0
dict for {name arrivals} $port_leaves {
  set lag [expr {$flop_mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$lag <= 15.0} {
    continue
  }
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set load [lindex [input_pins $net] 0]
  lassign [$driver getLocation] x y
  for {set step 0} {$step < round($lag / 25.0)} {incr step} {
    insert_buffer -net [[$load getNet] getName] -buffer_cell [expr {[string match "BUF*" $master] ? $master : "BUFx8_ASAP7_75t_L"}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_register_delay \
      -net_name port_register_delay
    mark_clock $load
    incr delayed
  }
}
estimate_parasitics $tree_estimate
puts "port registers: [dict size $port_leaves] leaf nets, $delayed delay buffers"

# Registers behind a clock gate hang two buffers below the gate, and the
# verdict outputs came out up to 49 ps after the mean. A gate whose
# registers on port paths are more than 30 ps late takes its clock from
# one level higher up the register tree.
set late_gates {}
foreach pin [clock_flop_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $port_cells $cell] || [get_property $pin arrival_max_rise] - $flop_mean <= 30.0} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      dict set late_gates [$inst getName] $inst
      break
    }
    if {![string match "BUF*" $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
set hoisted 0
dict for {name gate} $late_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf_driver [[$clock_pin getNet] getFirstOutput]
  if {$leaf_driver == "NULL" || ![string match "BUF*" [[[$leaf_driver getInst] getMaster] getName]]} {
    continue
  }
  set upper [[[$leaf_driver getInst] findITerm A] getNet]
  if {$upper in $trunk_nets} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  incr hoisted
}
# The pins are moved by direct database calls, which leave both nets'
# parasitics stale in a way that the global-route estimates do not clear:
# the next buffer stopped the stage with [ERROR EST-0104] inconsistent
# parasitics state (thirteenth pass, 4 gates moved; none had been
# before). A placement estimate clears it.
estimate_parasitics -placement
estimate_parasitics $tree_estimate
puts "port registers: $hoisted of [dict size $late_gates] late clock gates moved one level up"

# PARTITION OUTPUTS AT PORTS
# The partitions' last scan flops drive the top's scan ports over channel
# wires of up to 150 um. Neither end has a slew limit, so repair leaves
# such a net as it is, and the weak drive inside the partition missed the
# port budget by 63 ps. A buffer beside each partition pin drives the wire.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] == 0 || $driver == "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location [beside_pin $driver] \
    -buffer_name partition_output -net_name partition_output
}

# LEGALIZATION OF THE TREE
# Tree and wire buffers can stand over a partition, up to 45 um from the
# nearest channel, so the placer may move cells further than its default
# 27 um. With that default the final legalization failed on five flops.
detailed_placement -max_displacement {2000 400}

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics $tree_estimate

# USEFUL SKEW
# The tree leaves gated and free branches up to 150 ps apart at SS, and a
# register clocked early can miss setup on a path that met with ideal
# clocks (the engine's candidate index: +34 ps ideal, -33 ps on the tree).
# A leaf net whose registers capture failing paths, while the paths that
# they launch have slack to spare, is delayed by one buffer of its
# driver's size. Leaves of port registers stay where they are. A leaf
# whose registers launch functional paths with less than 25 ps of hold
# slack is left too: such delays took the engine's victim registers to
# -38 ps of hold, against a setup margin that the hold repair could not
# cross. The scan inputs are taken out of timing for this step, since a
# hold buffer on a scan input costs no setup.
set scan_inputs [get_pins */SI]
set_disable_timing $scan_inputs
for {set pass 0} {$pass < 3} {incr pass} {
  set captures {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    set cell [get_cells -of_objects $pin]
    if {![string match "SDFH*" [get_property $cell ref_name]]} {
      continue
    }
    set leaf [[[sta::sta_to_db_pin [get_pins [get_full_name $cell]/CLK]] getNet] getName]
    if {[dict exists $port_leaves $leaf]} {
      continue
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $captures $leaf] || $slack < [dict get $captures $leaf]} {
      dict set captures $leaf $slack
    }
  }
  set delayed 0
  dict for {name capture} $captures {
    set net [$block findNet $name]
    set launch 1e9
    set launch_hold 1e9
    foreach iterm [input_pins $net] {
      set cell [get_full_name [get_cells -of_objects [get_pins [pin_name $iterm]]]]
      if {[llength [get_pins -quiet $cell/QN]] > 0} {
        set launch [expr {min($launch, [get_property [get_pins $cell/QN] slack_max])}]
        set launch_hold [expr {min($launch_hold, [get_property [get_pins $cell/QN] slack_min])}]
      }
    }
    if {$launch < 20.0 - $capture || $launch_hold < 25.0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set load [lindex [input_pins $net] 0]
    lassign [$driver getLocation] x y
    insert_buffer -net $name -buffer_cell [expr {[string match "BUF*" $master] ? $master : "BUFx8_ASAP7_75t_L"}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name useful_skew -net_name useful_skew
    mark_clock $load
    incr delayed
  }
  estimate_parasitics $tree_estimate
  puts [format "useful skew, pass %d: %d of %d leaf nets delayed, setup WNS %.1f ps, TNS %.1f ps" \
    $pass $delayed [dict size $captures] [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  if {$delayed == 0} {
    break
  }
}
unset_disable_timing $scan_inputs

# TIMING REPAIR
# Slew and capacitance first, on the tree route: on the eleventh pass's
# tree route 1,100 pins were over the 320 ps slew limit (up to 2.56 ns, on
# broadcast nets to the stash and the banks), placement having repaired
# on estimates, and the setup repair that started from there did not end
# in 100 minutes. Then, as in the partitions: setup at SS without SLVT
# first.
repair_design -slew_margin 20 -cap_margin 20
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -repair_tns 100
unset_dont_use $slvt_cells
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -repair_tns 100
}
# Hold is repaired in the ECO stage alone, on extracted wires: here each
# hold buffer made the estimator route its nets again over the whole grid
# (35 buffers for 5,259 endpoints in about 50 minutes in the twelfth
# pass), and the global-route stage's fresh route then read hold at FF
# 260 ps worse than this stage had left it.

# LEGALIZATION
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
estimate_parasitics $tree_estimate

write_db $build_dir/5_cts.odb

# REPORT
report_stage "after clock tree synthesis"
set flop_pins [clock_flop_pins]
# The registers' figures include the root net's extracted delay to the
# head, and the partitions' pins are timed through the extracted trunk.
foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
  set root [root_delay $property]
  set arrivals [lsort -real [lmap pin $flop_pins {expr {[get_property $pin $property] + $root}}]]
  set flops [expr {[mean_arrival $flop_pins $property] + $root}]
  puts [format "clk registers at %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d flops" \
    $corner [lindex $arrivals 0] [lindex $arrivals end] $flops [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [llength $arrivals]]
  foreach pin $partition_pins arrival [trunk_arrivals $partition_pins $property] {
    puts [format "partition clock at %s: %s pin at %.1f ps, flops at %.1f ps, %.1f ps ahead" \
      $corner [[$pin getInst] getName] $arrival $flops [expr {$flops - $arrival}]]
  }
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $build_dir/logs/5_cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $build_dir/logs/5_cts_paths.rpt
