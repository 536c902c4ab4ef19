source flow/common.tcl
read_verilog $::env(NETLIST)
link_design $level
source flow/scan_swap.tcl

# OUTLINE
# The die is built from the partitions' abstracts. The signature partition
# runs along the west edge and the four banks sit in two rows east of it,
# with a channel between every two partitions and along every edge.
# Partition origins snap to 0.432 um in x (sites and M4 to M5 pitches) and
# to 2.16 um in y (rows and the M4 pitch), so their pins land on tracks.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sig_master [$db findMaster ddf_sig]
set bank_master [$db findMaster ddf_bank]
set sig_width [expr {[$sig_master getWidth] / double($dbu)}]
set sig_height [expr {[$sig_master getHeight] / double($dbu)}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set grid_x 0.432
set grid_y 2.16
# With 6 um edge channels the top placed at 66%, and after 800 hold
# buffers the legalizer spread the south channel's cells over 90 um, which
# cost 450 ps of setup. At 8.64 um (6.48 um north of the banks) the global
# route filled M4 and M6 along the north and south channels and M3 in the
# channel east of the signature partition, and sent nets around the die:
# a 47 um clock net took 400 um of route. The edge channels are 10.8 um,
# a multiple of both grids.
set edge_channel 10.8
set inner_channel [expr {floor(12.0 / $grid_x) * $grid_x}]
# Each position is rounded up onto the grid from one step short of the
# channel, so no channel grows past its width.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set sig_x $edge_channel
set bank_west_x [snap [expr {$sig_x + $sig_width + $inner_channel - $grid_x}] $grid_x]
# The east banks are mirrored in x, and the bank's width is no multiple of
# the M5 pitch, so one site more puts their M5 pins back on tracks. Off by
# 6 nm, a pin under a channel strap was left with no access point.
set bank_east_x [expr {[snap [expr {$bank_west_x + $bank_width + $inner_channel - $grid_x}] $grid_x] + 0.054}]
set die_width [snap [expr {$bank_east_x + $bank_width + $inner_channel - $grid_x}] $grid_x]

set bank_south_y [snap $edge_channel $grid_y]
set bank_north_y [snap [expr {$bank_south_y + $bank_height + $inner_channel - $grid_y}] $grid_y]
set die_height [snap [expr {max($bank_north_y + $bank_height, $sig_height + $edge_channel) + $edge_channel - $grid_y}] $grid_y]
set sig_y [snap [expr {($die_height - $sig_height) / 2.0 - $grid_y}] $grid_y]
puts [format "top outline: die %.3f x %.3f um" $die_width $die_height]

# FLOORPLAN
# The core margin is a multiple of the site, of the row and of three M7
# pitches, so the reserved M7 tracks keep their phase inside the core.
set margin_x 1.728
set margin_y 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# Every bank is turned so that its port corner (south-east in R0) faces the
# crossing of the two central channels.
set placements [list \
  u_sig R0 $sig_x $sig_y \
  u_bank0 R0 $bank_west_x $bank_north_y \
  u_bank1 MY $bank_east_x $bank_north_y \
  u_bank2 MX $bank_west_x $bank_south_y \
  u_bank3 R180 $bank_east_x $bank_south_y]
foreach {name orientation x y} $placements {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# TAPS AND KEEP-OUTS
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Header pins sit exactly west of the signature partition's own, so each
# crosses the edge channel on one straight M4 wire. Clock, reset and scan
# come in at the north end of the central channel, where the clock root
# and the reset synchronizer are, and the timebase at its south end.
set sig [$block findInst u_sig]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "hdr_*" $name]} {
    continue
  }
  set box [[$sig findITerm $name] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set height [expr {[$box dy] / double($dbu)}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list 0.084 $height] -force_to_die_boundary
}

set centre_x [expr {$bank_east_x - $inner_channel / 2.0}]
set centre_start [expr {$centre_x - 30.0}]
set centre_end [expr {$centre_x + 30.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] -region top:$centre_start-$centre_end
set_io_pin_constraint -pin_names [get_ports {tb_clk tb_rst_n}] -region bottom:$centre_start-$centre_end
set_io_pin_constraint -pin_names [get_ports vrd_*] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SETTINGS KEPT FOR THE CHECKS
odb::dbDoubleProperty_create $block halo $halo

write_db $build_dir/2_floorplan.odb
