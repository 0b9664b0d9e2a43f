# Pin placement

source flow/scripts/load.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Snap to the pin layers' tracks
set vertical_pitch 0.048
set vertical_offset 0.012
set horizontal_pitch 0.048
set horizontal_offset 0.012
set vertical_size {0.024 0.240}
set horizontal_size {0.240 0.024}
set inset 0.120

proc on_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread a list of pins evenly over an interval of an edge
proc spread {names edge low high} {
  global vertical_pitch vertical_offset horizontal_pitch horizontal_offset vertical_size horizontal_size
  global pin_layer_north_south pin_layer_west_east die_y1 inset pin_x
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    incr index
    switch $edge {
      south {
        set x [on_track $position $vertical_pitch $vertical_offset]
        place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $inset] -pin_size $vertical_size -force_to_die_boundary
        set pin_x($name) $x
      }
      north {
        set x [on_track $position $vertical_pitch $vertical_offset]
        place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x [expr {$die_y1 - $inset}]] -pin_size $vertical_size -force_to_die_boundary
      }
      west {
        set y [on_track $position $horizontal_pitch $horizontal_offset]
        place_pin -pin_name $name -layer $pin_layer_west_east -location [list $inset $y] -pin_size $horizontal_size -force_to_die_boundary
      }
    }
  }
}

# Order the south pins as the electrical PHY's bumps
proc lane_pins {lane} {
  return [concat [bits tx_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [bits rx_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] [list "tx_lane_en\[$lane\]"]]
}
set south {}
for {set lane 0} {$lane <= 16} {incr lane} {
  lappend south {*}[lane_pins $lane]
}
lappend south clk_rx tx_clk_en {*}[bits tx_valid 0 15] {*}[bits tx_rvalid 0 15] {*}[bits tx_track 0 15] \
  {*}[bits rx_valid 0 15] {*}[bits rx_rvalid 0 15]
for {set lane 17} {$lane <= 33} {incr lane} {
  lappend south {*}[lane_pins $lane]
}

# Place the sideband group in the west block and the lanes east of it
set lane_x0 [expr {$core_x0 + $west_block_width}]
set lane_x1 [expr {$core_x1 - 3.0}]
puts "Placing [llength $south] lane pins on the south edge"
spread {clk_sb sb_tx_data sb_tx_valid sb_rx_data sb_rx_valid} south [expr {$core_x0 + 2.0}] [expr {$lane_x0 - 10.0}]
spread $south south $lane_x0 $lane_x1

# Put each logical lane's RDI bytes over its default physical lane
puts "Placing RDI pins on the north edge"
for {set logical 0} {$logical < 32} {incr logical} {
  set physical [expr {$logical < 16 ? $logical : $logical + 2}]
  set first [lindex [lane_pins $physical] 0]
  set last [lindex [lane_pins $physical] end]
  set byte_low [expr {8 * $logical}]
  set byte_high [expr {8 * ($logical + 32)}]
  set names [concat [bits lp_data $byte_low [expr {$byte_low + 7}]] [bits lp_data $byte_high [expr {$byte_high + 7}]] \
    [bits pl_data $byte_low [expr {$byte_low + 7}]] [bits pl_data $byte_high [expr {$byte_high + 7}]]]
  spread $names north $pin_x($first) [expr {$pin_x($last) + 0.048}]
}

# Put RDI control and configuration at the west end, clock and resets at the east end
set control [list lp_irdy lp_valid pl_trdy pl_valid {*}[bits lp_state_req 0 3] {*}[bits pl_state_sts 0 3] \
  lp_linkerror pl_inband_pres pl_error pl_cerror pl_nferror pl_trainerror pl_phyinrecenter pl_stallreq lp_stallack \
  {*}[bits pl_speedmode 0 2] {*}[bits pl_lnk_cfg 0 2] pl_clk_req lp_clk_ack lp_wake_req pl_wake_ack \
  {*}[bits lp_cfg 0 31] lp_cfg_vld lp_cfg_crd {*}[bits pl_cfg 0 31] pl_cfg_vld pl_cfg_crd pl_cfg_rdy]
spread $control north [expr {$core_x0 + 1.0}] [expr {$lane_x0 - 1.0}]
spread {clk_core rst_core_n rst_rx_n rst_sb_n} north [expr {$lane_x1 + 0.5}] $core_x1

# Put scan and test pins on the west edge, each chain's pair together, clk_sb chain lowest
puts "Placing scan pins on the west edge"
set west {}
for {set chain 15} {$chain >= 0} {incr chain -1} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en test_mode
spread $west west 2.0 [expr {$die_y1 - 2.0}]

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place, first: [lindex $unplaced 0]"
}

write_db $build_dir/3_pins.odb
