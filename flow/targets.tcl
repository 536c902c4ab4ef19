read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# CLOCK OF A SPARE FLOP
# Back from the clock pin through buffers and inverters to a port. A clock
# gate or any other cell on the way means the flop is not on an ungated
# leaf, and an empty name is returned.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# CELLS
# Fill is left out of every figure. Taps count towards utilization only.
set macro_area 0.0
set macro_entries {}
set cell_area 0.0
set logic_area 0.0
set spare_area 0.0
set cells 0
set slvt_cells 0
set spare_entries {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_entries [format {{"name": %s, "master": %s, "box": %s}} \
      [quoted [$inst getName]] [quoted [$master getName]] [box_um [$inst getBBox]]]
    continue
  }
  if {$type == "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type == "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
  if {![string match "spare_*" [$inst getName]]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set extra ""
  if {[$master findMTerm SI] != "NULL"} {
    set scan_in [expr {[[$inst findITerm SI] getNet] != "NULL"}]
    set scan_out [expr {[[$inst findITerm QN] getNet] != "NULL"}]
    set extra [format {, "clock": %s, "scan_in": %s, "scan_out": %s} [quoted [clock_port [$inst findITerm CLK]]] \
      [expr {$scan_in ? "true" : "false"}] [expr {$scan_out ? "true" : "false"}]]
  }
  lappend spare_entries [format {{"name": %s, "master": %s, "x": %.3f, "y": %.3f%s}} \
    [quoted [$inst getName]] [quoted [$master getName]] $x $y $extra]
}

# ROWS
set row_entries {}
foreach row [$block getRows] {
  lappend row_entries [box_um [$row getBBox]]
}

# REPORT
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $::env(OUT) w]
puts $report "{"
puts $report "  \"level\": [quoted $level], \"database\": [quoted $::env(ODB)],"
puts $report "  \"die_um\": [box_um [$block getDieArea]], \"core_um\": [box_um $core],"
puts $report [format {  "core_area_um2": %.3f, "macro_area_um2": %.3f, "cell_area_um2": %.3f, "logic_area_um2": %.3f, "spare_area_um2": %.3f,} \
  $core_area $macro_area $cell_area $logic_area $spare_area]
puts $report [format {  "cells": %d, "slvt_cells": %d,} $cells $slvt_cells]
puts $report "  \"macros\": \[\n    [join $macro_entries ",\n    "]\n  \],"
puts $report "  \"spares\": \[\n    [join $spare_entries ",\n    "]\n  \],"
puts $report "  \"rows\": \[\n    [join $row_entries ",\n    "]\n  \]"
puts $report "}"
close $report
