set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# PHYSICAL VIEWS
# A stage that starts from a database already carries them.
if {[[ord::get_db] getTech] == "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[info exists ::env(PARTITION_LEFS)]} {
    foreach lef $::env(PARTITION_LEFS) {
      read_lef $lef
    }
  }
}

# LIBERTY
# The kit's sequential views raise STA-1212 on an output timing group.
suppress_message STA 1212
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat $::env(${corner}_PLAIN_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach lib $::env(PARTITION_LIBS) {
    read_liberty $lib
  }
}

# CONSTRAINTS
# Any message that reading the SDC prints is taken as a fault, so a
# constraint that matches nothing stops the stage.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log]
  if {[llength $faults] > 0} {
    foreach line $faults {
      puts "SDC FAULT: $line"
    }
    error "[llength $faults] messages while reading $sdc"
  }
}

# PARASITIC ESTIMATES
# Only a linked design takes them, so the floorplan stage, which starts
# from the netlist, goes without.
if {[ord::get_db_block] != "NULL"} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform has no resistance on M8 and M9, which stops any drop
  # analysis with PSM-0021. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# MACRO PINS OFF THE M5 TRACKS
# An M5 track that crosses a macro's M4 signal pins draws the router to a
# via inside the pin, and on the bank's westernmost macro every such pin
# then failed with DRT-0255. Moved 24 nm, the macro routed. A placed macro
# is therefore nudged by the smallest step that leaves 2 nm clear between
# its pins and every M5 track, within the core and clear of the macros
# already placed. The signature partition's pins are 36 nm wide on a 48 nm
# pitch, which leaves few positions.
#
# The pins must also sit on the M4 tracks. With the bank's band 0.81 um
# deeper, the tracks ran along the pins' top edges and one pin of the
# fourth macro was left unconnected (DRT-0206). So the macro first moves
# down, by less than one M4 pitch, until its first pin's centre lies on a
# track; the pins repeat at a multiple of that pitch.
proc clear_pin_tracks {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  set rows [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      break
    }
  }
  set drop 0
  foreach row $rows {
    if {$row <= $centre && $centre - $row < 48} {
      set drop [expr {$centre - $row}]
    }
  }
  if {[[$inst getBBox] yMin] - $drop < [$core yMin]} {
    error "[$inst getName] cannot move down $drop nm onto the M4 tracks"
  }
  set y [expr {$y - $drop}]
  $inst setLocation $x $y
  set box [$inst getBBox]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set low [expr {min($low, [$pin xMin] - $x)}]
      set high [expr {max($high, [$pin xMax] - $x)}]
    }
  }
  set steps {0}
  for {set step 2} {$step < 48} {incr step 2} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    if {[$box xMin] + $step < [$core xMin] || [$box xMax] + $step > [$core xMax]} {
      continue
    }
    set overlap 0
    foreach other [$block getInsts] {
      if {$other != $inst && [[$other getMaster] isBlock] && [$other getPlacementStatus] == "FIRM"} {
        set other_box [$other getBBox]
        if {[$box xMin] + $step < [$other_box xMax] && [$box xMax] + $step > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
          set overlap 1
        }
      }
    }
    if {$overlap} {
      continue
    }
    set clear 1
    foreach track $tracks {
      if {$track >= $x + $step + $low - 2 && $track <= $x + $step + $high + 2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setLocation [expr {$x + $step}] $y
      return [list $step [expr {-$drop}]]
    }
  }
  error "no position within 46 nm keeps [$inst getName]'s pins off the M5 tracks"
}
