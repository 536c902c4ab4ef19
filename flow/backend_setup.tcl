set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBERTY BY CORNER
# Setup is repaired at SS and hold at FF in the same session. TT is loaded
# only to read the clock-pin slew at the corner where it is limited.
define_corners ss tt ff
suppress_message STA 1212
foreach corner {ss tt ff} {
  foreach lib [concat $::env([string toupper $corner]_PLAIN_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# PARASITIC ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
# Any message that reading the SDC prints stops the stage.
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

# PARTITION CLOCK INSERTION
# Each partition's tree is built to this mean insertion delay at SS, and
# the top taps the partition's clock pin that much earlier than its own
# registers.
set partition_insertion {ddf_bank 250 ddf_sig 270}

# CLOCK SLEW
# The builder can hang leaf buffers 50 to 80 um apart on one BUFx12 (the
# bank's t3 and near trees, the signature partition's register tree), and
# their inputs read 70 to 110 ps at TT against the limit of 60. A tree
# buffer whose loads see more than the limit is upsized, and one already at
# the largest size hands its slow loads to a new buffer at their centre.
# Repeaters halfway to far loads were tried in the bank and did not
# converge, because the halfway point often lies over a macro.
proc pin_slew {name} {
  tee -quiet -variable slews [list report_slews -scenes tt $name]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $slews] "\n"] end]] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# A macro's clock pin can lie 40 um from the macro's origin, so positions
# are taken at the pins.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repair_clock_slew {limit estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set split [llength [get_cells -quiet clock_split_*]]
  # insert_buffer legalizes through the detailed placer, which crashes in
  # pointOffMacro (signal 8) until it has run once in the session.
  detailed_placement
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      set size [lsearch $clock_sizes [[$inst getMaster] getName]]
      if {$size < 0} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output == "NULL" || [$output getSigType] != "CLOCK"} {
        continue
      }
      set slow_pins {}
      set xs {}
      set ys {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [pin_slew [$iterm getName]] > $limit} {
          lappend slow_pins [$iterm getName]
          lassign [pin_centre $iterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $slow_pins] == 0} {
        continue
      }
      if {$size < [llength $clock_sizes] - 1} {
        replace_cell [$inst getName] [lindex $clock_sizes [expr {$size + 1}]]
      } else {
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
          [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
        insert_buffer -net [$output getName] -load_pins [get_pins $slow_pins] -buffer_cell BUFx12_ASAP7_75t_L \
          -location $centre -buffer_name clock_split_$split
        incr split
      }
      incr changed
    }
    detailed_placement
    estimate_parasitics $estimate
    puts "clock buffers upsized or split for slew, pass $pass: $changed"
    if {$changed == 0} {
      return
    }
  }
}

# CLOCK FIGURES
# Insertion is the mean arrival at the flops. SS figures are late arrivals
# and FF figures early ones, each with the SDC's derates.
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "SDFH*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_insertion {} {
  set total 0.0
  set pins [flop_clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts "== $stage"
  puts [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
    [expr {min(0.0, [sta::worst_slack_scene $ss max]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
  puts [format "hold at FF: WNS %.1f ps, TNS %.1f ps" \
    [expr {[sta::worst_slack_scene $ff min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]
  puts [format "hold at SS: WNS %.1f ps" [expr {[sta::worst_slack_scene $ss min] * 1e12}]]
  puts [format "pins over their limit: slew %d, capacitance %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  # latency and skew over every flop, then over the flops on port paths
  set flops [flop_clock_pins]
  set port_flops {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] {
    lappend port_flops [get_full_name $pin]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    lappend port_flops [get_full_name $pin]
  }
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set all {}
    set at_ports {}
    foreach pin $flops {
      set arrival [get_property $pin $property]
      lappend all $arrival
      if {[get_full_name [get_cells -of_objects $pin]] in $port_flops} {
        lappend at_ports $arrival
      }
    }
    lassign [spread $all] low high mean
    puts [format "clock at %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d flops" \
      $corner $low $high $mean [expr {$high - $low}] [llength $all]]
    if {[llength $at_ports] > 0} {
      lassign [spread $at_ports] port_low port_high
      puts [format "port flops at %s: %d, from %.1f to %+.1f ps of the mean" \
        $corner [llength $at_ports] [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
    }
  }

  # slew at every pin on a clock net, read at TT where it is limited
  set worst 0.0
  set worst_pin ""
  set clock_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [$iterm getName]
      tee -quiet -variable slews [list report_slews -scenes tt $name]
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $slews] "\n"] end]] {
        if {$value > $worst} {
          set worst $value
          set worst_pin $name
        }
      }
      incr clock_pins
    }
  }
  puts [format "clock-pin slew at TT: worst %.1f ps at %s over %d pins" $worst $worst_pin $clock_pins]
}
