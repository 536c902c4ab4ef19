# ROUTING LAYERS
# Partitions route on M2 to M6 and leave M7 to the top. The tree was
# built on M5 estimates, and on M2 and M3 the signature partition's tree
# came out 30 ps later with 75 ps of skew. On M4 a bank trunk then read
# 104 ps of slew at TT where its estimate read under 45, so clock nets use
# M5 and up. With 0.35 on M2 and 0.30 on M3 the bank's pin corner kept its
# overflow through 60 rounds of rip-up, so less is held back.
set max_routing_layer [dict get {ddf_bank M6 ddf_sig M6 ddf_top M7} $level]
set_routing_layers -signal M2-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10

# The signature partition's escape band fills M3 and M5 at the bottom edge
# of its macros, and its second global route kept 169 overflow there while
# M5 and M6 were 18% and 13% used overall. Nothing is held back on them.
# The bank's band, once scan_en was buffered, overflowed by 120 (99 on M6)
# where it meets the east pin channel, with M6 31% used overall.
if {$level in {ddf_sig ddf_bank}} {
  set_global_routing_layer_adjustment M5-M6 0.0
}

# The top's channels are rows of cells whose pins take most of M2 and much
# of M3, and with nothing held back the eighth pass's global route showed
# no overflow where its detailed route then left 7,418 violations, 1,618 of
# them M2 shorts. Its global route is held back further on M2 and M3.
# With 0.50 on M2, 0.30 on M3 and 0.10 above, the tree route overflowed by
# 815 after 30 rounds, and nets took the south edge or crossed the banks in
# cells of no horizontal capacity to get past the central channel, where
# every bank's pins sit (a 79 um net took 589 um of route, a 47 um clock
# net 529 um), and setup read -1.36 ns at SS on those routes. A global
# route of the same placed top with 0.30, 0.20 and 0.05 ended with no
# overflow after 12 rounds and 418,617 um of wire.
if {$level == "ddf_top"} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4-M7 0.05
}

# The top's clock nets may use M4 as well. On M5 to M7 their horizontal
# runs had M6 alone, and the tenth pass's first tree route overflowed by
# 1,841, 1,505 of it on M6; the signature partition's clock pin is on M4.
if {$level == "ddf_top"} {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}

# HARDENED PARTITIONS IN THE GLOBAL ROUTE
# This OpenROAD's global router counts no M7 over a hardened block, though
# the partitions' abstracts stop at M6: on the ninth pass's placed top it
# found 196,334 M7 resources, and 571,206 with the partitions read as core
# cells (M4 to M6 moved by under 1.1%). The router's overflow then lay
# over the west banks in cells of no capacity, while the detailed router
# can use M7 there and the plan crosses the partitions on M7 alone. So the
# top routes globally with the partitions read as core cells, whose M1 to
# M6 obstructions the router then takes shape by shape, and their class is
# restored as soon as the command returns. Pin access is found the same
# way: found on blocks, the signature partition's header pins fell in the
# routing cell inside its edge (x 10.83 to 11.40 um), which has no
# horizontal capacity, and the tenth pass's tree route took the header
# nets round over M7 to reach them; found on core cells, they fall in the
# channel's cell (x 10.26 to 10.83 um).
proc as_core_cells {args} {
  set masters {}
  if {$::level == "ddf_top"} {
    foreach name {ddf_bank ddf_sig} {
      set master [[ord::get_db] findMaster $name]
      if {$master == "NULL" || ![$master isBlock]} {
        error "partition $name is not a hardened block in this database"
      }
      $master setType CORE
      lappend masters $master
    }
  }
  set code [catch {uplevel 1 $args} result options]
  foreach master $masters {
    $master setType BLOCK
  }
  return -options $options $result
}

proc route_globally {args} {
  uplevel 1 [list as_core_cells global_route {*}$args]
}
