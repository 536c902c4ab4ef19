set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port reached backwards from its CLK pin,
# through clock gates and buffers.
proc clock_source {net} {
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
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin == "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Through buffers and inverters only, so a logic cone ends the search.
proc data_source {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain_of [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop fed from an asynchronous port or from a flop of another domain is
# the first stage of a synchronizer, and no chain may end on it.
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind == "port" && $source in $asynchronous_ports} {
    lappend first_stages $name
  }
  if {$kind == "flop" && [dict get $domain_of $source] != [dict get $domain_of $name]} {
    lappend first_stages $name
  }
}

# ORDER
# A snake through bands 5.4 um high, then one contiguous piece per chain.
# The sort is stable, so ordering by x and then by band gives the snake.
set band [expr {round(5.4 * $dbu)}]

set chain_report {}
set chain_domains [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]
foreach domain $chain_domains {
  set members {}
  foreach inst $flops {
    if {[dict get $domain_of [$inst getName]] == $domain} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend members [list $row $x $inst]
    }
  }
  set members [lsort -integer -index 1 $members]
  set members [lmap entry [lsort -integer -index 0 $members] {lindex $entry 2}]

  set domain_chains [lsearch -all -inline -index 0 $scan_chains $domain]
  set count [llength $domain_chains]
  set length [expr {int(ceil([llength $members] / double($count)))}]
  set start 0
  foreach chain $domain_chains {
    lassign $chain clock_name scan_in_name scan_out_name
    set piece [lrange $members $start [expr {$start + $length - 1}]]
    incr start $length

    # never end on a synchronizer's first stage
    while {[[lindex $piece end] getName] in $first_stages} {
      set piece [linsert [lrange $piece 0 end-1] end-1 [lindex $piece end]]
    }

    # STITCH
    set scan_in [$block findBTerm $scan_in_name]
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block $scan_in_name]
      $scan_in connect $previous
    }
    # The scan input gets a buffer at its pin too, as every other input
    # has. One that the port buffering left on the net is used.
    set port_loads [$previous getITerms]
    if {[llength $port_loads] == 1 && [string match "BUF*" [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
      set previous [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_port_[llength $chain_report]"]
        [[[lindex $port_loads 0] getInst] findITerm Y] connect $previous
      }
    } elseif {[llength $port_loads] == 0} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
        "scan_in_buffer_[llength $chain_report]"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_port_[llength $chain_report]"]
      [$buffer findITerm Y] connect $previous
      set pin_box [$scan_in getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
    } else {
      error "$scan_in_name already drives [llength $port_loads] pins before the stitch"
    }
    foreach inst $piece {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The floorplan stage left the scan output on an undriven net of its own.
    set scan_out [$block findBTerm $scan_out_name]
    set undriven [$scan_out getNet]
    if {$undriven != "NULL" && [$undriven getFirstOutput] != "NULL"} {
      error "$scan_out_name is still driven"
    }
    $scan_out disconnect
    if {$undriven != "NULL" && [llength [$undriven getITerms]] == 0 && [llength [$undriven getBTerms]] == 0} {
      odb::dbNet_destroy $undriven
    }
    # The port gets a buffer of its own, as every other output has, placed
    # at the pin and legalized with the rest.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
      "scan_out_buffer_[llength $chain_report]"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_port_[llength $chain_report]"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend chain_report [list $scan_in_name $scan_out_name $domain [llength $piece]]
  }
}

set unchained [llength [lmap inst $flops {
  if {[[$inst findITerm SI] getNet] != "NULL"} continue
  set inst
}]]
puts "scan stitch: [llength $flops] flops, $unchained left off, chains $chain_report"
