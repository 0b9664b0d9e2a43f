# Macro placement

source flow/scripts/load.tcl
read_db $build_dir/3_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Find the macros by master
set lane_buffers {}
set sideband_queues {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      lappend lane_buffers $inst
    }
    fakeregfile_32x46 {
      lappend sideband_queues [$inst getName]
    }
  }
}
set sideband_queues [lsort -dictionary $sideband_queues]
if {[llength $lane_buffers] != 9 || [llength $sideband_queues] != 6} {
  error "expected 9 lane buffers and 6 sideband queues, found [llength $lane_buffers] and [llength $sideband_queues]"
}

# Find the lowest rx_data bit that reaches a pin through a few cells, capture registers included
proc first_lane_bit {iterm} {
  set nets [list [$iterm getNet]]
  set bits {}
  for {set depth 0} {$depth < 6 && [llength $nets] && ![llength $bits]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^rx_data\\?\[([0-9]+)\\?\]$} [$bterm getName] -> bit]} {
          lappend bits $bit
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {CLK SE SI}} {
            lappend next_nets [$input getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  if {![llength $bits]} {
    return -1
  }
  return [tcl::mathfunc::min {*}$bits]
}

# Order the lane buffers by the physical lanes that they hold, traced from wdata_in[0]
set ordered {}
foreach inst $lane_buffers {
  set bit [first_lane_bit [$inst findITerm {wdata_in[0]}]]
  if {$bit < 0} {
    error "[$inst getName] holds no lane that traces to rx_data"
  }
  lappend ordered [list $bit [$inst getName]]
}
set ordered [lsort -integer -index 0 $ordered]
set lane_buffers {}
foreach entry $ordered {
  lappend lane_buffers [lindex $entry 1]
}

# Keep macro origins on the manufacturing grid and the M4 and M5 tracks
proc on_grid {value} {
  global macro_grid
  return [expr {floor($value / $macro_grid + 1e-6) * $macro_grid}]
}

proc size_of {name} {
  global dbu
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place the lane buffers in one row above the south strip, pins (west edge) toward
# their read capture registers. Buffer k fills the east end of its ninth of the lane
# region, and the ninth is flush with the east edge.
set row_y [on_grid [expr {$core_y0 + $south_strip_height + $macro_halo}]]
set lane_x0 [expr {$core_x0 + $west_block_width}]
set slot [expr {($core_x1 - $lane_x0) / 9.0}]
set index 0
foreach name $lane_buffers {
  lassign [size_of $name] width height
  set x [on_grid [expr {$lane_x0 + ($index + 1) * $slot - $width - ($index < 8 ? $macro_halo : 0.0)}]]
  puts [format "Lane buffer %d %s at (%.3f, %.3f) R0, lanes from %d" $index $name $x $row_y [expr {[lindex $ordered $index 0] / 16}]]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  incr index
}

# Sort the sideband queues by the clock that writes them
set transmit {}
set receive {}
foreach name $sideband_queues {
  set clock_net [[[$block findInst $name] findITerm wclk] getNet]
  if {[$clock_net getName] eq "clk_core"} {
    lappend transmit $name
  } else {
    lappend receive $name
  }
}
if {[llength $transmit] != 3 || [llength $receive] != 3} {
  error "expected three sideband queue macros written on each clock"
}

# Place the sideband queues as a 2 x 3 array in the west block, transmit queue
# below, each macro with a channel on its pin side. The receive queue is mirrored,
# so that its pins face east toward the ring heads and the router.
lassign [size_of [lindex $transmit 0]] width height
set channel [expr {($west_block_width - 3 * $width) / 3.0}]
set row 0
foreach names [list $transmit $receive] orientation {R0 MY} {
  set y [on_grid [expr {$core_y0 + $south_strip_height + $macro_halo + $row * ($height + 2 * $macro_halo + 2.0)}]]
  set column 0
  foreach name $names {
    if {$orientation eq "R0"} {
      set x [on_grid [expr {$core_x0 + ($column + 1) * $channel + $column * $width}]]
    } else {
      set x [on_grid [expr {$core_x0 + $macro_halo + $column * ($channel + $width)}]]
    }
    puts [format "Sideband queue %s at (%.3f, %.3f) %s" $name $x $y $orientation]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr column
  }
  incr row
}

# Fix the macros and fail on one off the grid, outside the core or in another's keep-out
set grid [expr {round($macro_grid * $dbu)}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the $macro_grid um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] is outside the core"
  }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $halo && [$box xMax] + $halo > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] + $halo && [$box yMax] + $halo > [$other_box yMin]} {
      error "[$inst getName] overlaps the keep-out of [$other getName]"
    }
  }
  lappend placed $inst
}
puts "Placed [llength $placed] macros"

write_db $build_dir/4_macros.odb
