# CHANGED CELLS AND NETS, KEPT GUIDES
# Procedures shared by the top's route stage and its ECO stage: what a
# repair changed, legalization of the changed cells only, and a global
# route whose results are taken only for the changed nets.

# Each cell's footprint, location and orientation. A cell's three
# threshold flavours have the same size, pins and obstructions in the
# kit's LEF but for their implant layers (compared for all 424 cells that
# have twins), so a threshold swap changes no route and the footprint is
# the master's name without its flavour.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

proc cell_state {inst} {
  return [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# The pins on a net.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_pin_sets {} {
  set sets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set sets [$net getName] [net_pins $net]
  }
  return $sets
}

# Cells that the repair left alone are locked, so that only new and
# resized cells move.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [footprint $inst]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a cell that is new, resized or moved, and every net whose
# pins are not those it had before (pin swaps, removed buffers, cloned
# drivers), as a dictionary from name to net.
proc changed_nets {cells_before pins_before} {
  set block [ord::get_db_block]
  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_state $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set repinned 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net]} {
      dict set nets $name $net
      incr repinned
    }
  }
  puts "cells new, resized or moved (threshold swaps aside): $changed; nets with other pins on unchanged cells: $repinned; changed nets: [dict size $nets]"
  return $nets
}

# A net's guides, in the form that restore_guides puts back.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

# The guides of every signal net outside a set of nets.
proc save_guides {skip} {
  set kept [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skip [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set kept [$net getName] [net_guides $net]
  }
  return $kept
}

# Puts saved guides back in place of a later global route's.
proc restore_guides {kept} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name guides} $kept {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach saved $guides {
      lassign $saved layer via_layer x0 y0 x1 y1 congested on_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $on_term
      $guide setIsJumper $jumper
      incr restored
    }
  }
  return $restored
}

# Stops the stage when a changed net with two pins or more has no guide.
proc check_guided {nets} {
  set unguided 0
  dict for {name net} $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "$unguided changed nets have no guides after the global route"
  }
}

# A global route that stops the stage on overflow unless told to allow
# it; the congestion report goes to the file named. Returns the overflow.
proc checked_global_route {iterations report {allow_overflow 0}} {
  tee -variable global_log [list route_globally -congestion_iterations $iterations -allow_congestion \
    -congestion_report_file $report -verbose]
  set overflow [lindex [regexp -all -inline -line {^Total\s.*\s([0-9]+)\s*$} $global_log] end]
  if {$overflow == ""} {
    error "no overflow figure found in the global router's report"
  }
  puts "global route overflow: $overflow"
  if {$overflow > 0 && !$allow_overflow} {
    error "global routing left $overflow overflow, see $report"
  }
  return $overflow
}
