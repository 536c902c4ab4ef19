set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set faults {}

# INPUTS
# A file that is named and missing stops the run, because a check that
# cannot run must fail.
set parasitics $::env(PARASITICS)
set own_reports [expr {[info exists ::env(OWN_REPORTS)] ? $::env(OWN_REPORTS) : {}}]
set inputs [concat $::env(LIBERTY) $::env(NETLISTS) [dict values $parasitics] [dict values $own_reports] $::env(SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT TIMING FAIL: $file is missing"
    exit 1
  }
}

# DESIGN
# The kit's sequential views raise STA-1212 on an output timing group.
suppress_msg 1212
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design ddf_top

set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $parasitics $master] && $master != "ddf_top"} {
    dict lappend partitions $master [get_full_name $cell]
  }
}
foreach level [dict keys $parasitics] {
  if {$level != "ddf_top" && ![dict exists $partitions $level]} {
    lappend faults "no instance of $level in ddf_top"
  }
}

# PARASITICS
# The top's file covers its own nets, and each partition's file is read
# once for every copy, under that instance. A file written from a layout
# with slashes in its names declares another divider, which the reader
# must use while that file is read.
proc spef_divider {file} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0 && ![string match "*D_NET*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  return $divider
}

proc read_parasitics {file path log} {
  sta::set_path_divider [spef_divider $file]
  if {$path == ""} {
    set status [read_spef $file > $log]
  } else {
    set status [read_spef -path $path $file > $log]
  }
  sta::set_path_divider /
  set stream [open $log]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} [read $stream]]
  close $stream
  return [list $status $warnings]
}

set spef_reads [list [list ddf_top "" [dict get $parasitics ddf_top]]]
dict for {level instances} $partitions {
  foreach instance $instances {
    lappend spef_reads [list $level $instance [dict get $parasitics $level]]
  }
}

proc read_all_parasitics {spef_reads out} {
  set faults {}
  foreach entry $spef_reads {
    lassign $entry level instance file
    set name [expr {$instance == "" ? $level : $instance}]
    lassign [read_parasitics $file $instance $out/spef_$name.log] status warnings
    if {!$status} {
      lappend faults "$file was not read for $name"
    } elseif {[llength $warnings] > 0} {
      lappend faults "[llength $warnings] messages while reading $file for $name, first: [lindex $warnings 0]"
    }
  }
  return $faults
}
set faults [concat $faults [read_all_parasitics $spef_reads $out]]

# CONSTRAINTS
# The top's SDC counts its port budgets from the mean clock arrival, which
# it measures only on a built tree, so the flag that the flow scripts set
# after clock tree synthesis is set here too.
set ::clock_tree_built 1
read_sdc $::env(SDC) > $out/sdc.log
set stream [open $out/sdc.log]
set sdc_messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $stream]]
close $stream
if {[llength $sdc_messages] > 0} {
  lappend faults "[llength $sdc_messages] messages while reading $::env(SDC), first: [lindex $sdc_messages 0]"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SRAMs have only typical views, so they carry 10% as in the
# partitions' own SDCs. The top's SDC has no SRAM of its own to name.
foreach macro {fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# The SDC's set_load comes after the first read, and a net's reduced model
# does not see a later load, so every file is read again. Its messages
# would only repeat those of the first read.
read_all_parasitics $spef_reads $out

# ANNOTATION
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp -line {^Found \d+ unannotated drivers\.$} $annotation]
    || ![regexp -line {^Found \d+ partially unannotated drivers\.$} $annotation]} {
  lappend faults "the annotation report in $out/annotation.rpt could not be read"
}

# Spare outputs and the revision B hook that nothing reads yet drive no
# net, so only drivers with a load count.
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
set unannotated_limit $::env(UNANNOTATED_LIMIT)
puts "flat $corner: [llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated] > $unannotated_limit} {
  lappend faults "[llength $unannotated] loaded drivers lack parasitics, more than $unannotated_limit, first [lindex $unannotated 0]"
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
  lappend faults "check_setup found unconstrained or unclocked logic (see $out/check_setup.rpt)"
}

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "flat %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
  [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] [expr {$hold_tns * 1e12}]]
if {$setup_wns < 0} {
  lappend faults [format "setup slack %.1f ps" [expr {$setup_wns * 1e12}]]
}
if {$hold_wns < 0} {
  lappend faults [format "hold slack %.1f ps" [expr {$hold_wns * 1e12}]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $out/hold.rpt

# HOLD INSIDE PARTITIONS
# Each copy's worst hold endpoint, beside the figure of the partition's own
# run at this corner. A copy reads a few ps worse flat than alone.
set worst_hold {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance == $name} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    continue
  }
  if {![dict exists $worst_hold $instance] || $slack < [dict get $worst_hold $instance]} {
    dict set worst_hold $instance $slack
  }
}
dict for {level instances} $partitions {
  set own "no own run given"
  if {[dict exists $own_reports $level]} {
    set stream [open [dict get $own_reports $level]]
    set report [read $stream]
    close $stream
    if {[regexp "\"hold_slack_func_${corner}_ns\": *(-?\[0-9.eE+-\]+)" $report -> own_ns]} {
      set own [format "own run %.1f ps" [expr {$own_ns * 1e3}]]
    } else {
      set own "own run has no hold figure at $corner"
    }
  }
  foreach instance $instances {
    if {[dict exists $worst_hold $instance]} {
      # get_property gives slack in ps, where worst_slack_cmd gives seconds
      puts [format "hold inside %s (%s) at %s: %.1f ps flat, %s" $instance $level $corner [dict get $worst_hold $instance] $own]
    } else {
      lappend faults "no timed endpoint inside $instance"
    }
  }
}

# VERDICT
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FLAT TIMING FAIL ($corner): $fault"
  }
  exit 1
}
puts "FLAT TIMING PASS ($corner)"
exit 0
