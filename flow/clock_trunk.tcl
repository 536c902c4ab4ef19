# THE TOP'S CLOCK TRUNK IN THE ROUTING STAGES
# The tree stage routes the root net (clock_root_buffer's output) and the
# partition trunk (partition_clock_buffer's output) alone, globally and in
# detail, before the other nets. Its database has kept neither net's wires
# (the twelfth pass: the tree-route database written in the stage has
# them, the stage's last database has no wired net), and the global-route
# stage's fresh route of every net then took the trunk round again:
# setup -1,110.3 ps at SS, a tap's input at 706.2 ps of slew at TT. So the
# global-route stage routes the trunk alone again on the same FIRM cells
# before the other nets, and the trunk keeps the guides of its own route,
# so that the route stage's detailed router finds its wires inside guides.
# The global router skips nets that have wires; a net with wires has no
# global route, so the estimates leave the trunk without parasitics until
# the ECO stage extracts it.

proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name {clock_root_buffer partition_clock_buffer} {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "clock trunk buffer $name not found"
    }
    set net [[$inst findITerm Y] getNet]
    if {$net == "NULL"} {
      error "clock trunk buffer $name drives no net"
    }
    lappend nets $net
  }
  return $nets
}

proc report_trunk_wires {step} {
  set wired 0
  foreach net [clock_trunk_nets] {
    if {[$net getWire] != "NULL"} {
      incr wired
    }
  }
  puts "clock trunk nets with wires $step: $wired of 2"
  return $wired
}

# The guides of a list of nets (net_guides and restore_guides are in
# flow/changed_nets.tcl, which the calling stage sources).
proc guides_of {nets} {
  set kept [dict create]
  foreach net $nets {
    dict set kept [$net getName] [net_guides $net]
  }
  return $kept
}

# Routes the trunk alone, globally and in detail, stops the stage on any
# router violation on it, finds pin access again with the partitions read
# as core cells (see flow/routing_layers.tcl), and hands every net without
# wires to the next global route, since the global router keeps the nets
# that it was last told to route. Returns the trunk's guides.
proc route_clock_trunk {drc_report} {
  set block [ord::get_db_block]
  set nets [clock_trunk_nets]
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  as_core_cells pin_access
  route_globally -verbose
  # The detailed router routes every net that has guides, so no other net
  # may keep any from an earlier route.
  foreach net [$block getNets] {
    if {$net ni $nets} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
  }
  set guides [guides_of $nets]
  detailed_route -droute_end_iter 5 -output_drc $drc_report -verbose 1
  foreach net $nets {
    if {[$net getWire] == "NULL"} {
      error "the clock trunk net [$net getName] has no wire after its detailed route"
    }
  }
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [llength [regexp -all -inline -line {^\s*srcs:} [read $channel]]]
    close $channel
  }
  puts "clock trunk routed alone: [llength $nets] nets, $violations router violations"
  if {$violations > 0} {
    error "$violations router violations on the clock trunk"
  }
  as_core_cells pin_access
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"} {
      grt::add_net_to_route $net
    }
  }
  return $guides
}
