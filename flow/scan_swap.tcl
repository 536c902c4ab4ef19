set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "no scan_en net in $level"
}

# FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold flavour. odb
# refuses swapMaster between masters with different pin lists, so each flop
# is rebuilt under its own name with its nets carried over. SI stays open
# until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master == "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# SCAN OUTPUTS
# The RTL ties them low, through buffers after synthesis. The constant
# cells that drive nothing else are removed, and each port keeps an
# undriven net so that its pin is still placed. The stitch moves the port
# onto the last flop of its chain.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match "scan_out*" [$bterm getName]] || $net == "NULL"} {
    continue
  }
  set path {}
  set source $net
  while {$source != "NULL" && [$source getFirstOutput] != "NULL"} {
    set driver [[$source getFirstOutput] getInst]
    lappend path $driver
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if {[llength $path] == 0 || ![string match "TIE*" [[[lindex $path end] getMaster] getName]]} {
    continue
  }

  if {[load_count $net] > 1} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block "[$bterm getName]_scan"]
    continue
  }
  foreach inst $path {
    set output [[$inst getFirstOutput] getNet]
    if {$output != $net && [load_count $output] > 0} {
      break
    }
    [$inst getFirstOutput] disconnect
    odb::dbInst_destroy $inst
    if {$output != $net} {
      odb::dbNet_destroy $output
    }
  }
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops now SDFH"
