# Floorplan and scan target check

source flow/scripts/load.tcl
set placed_odb $build_dir/10_place.odb

set swapped_odb $build_dir/7_scan_swap.odb
if {[info exists ::env(CHECK_PLACED_ODB)]} {
  set placed_odb $::env(CHECK_PLACED_ODB)
}

# Take every size of the scan flop, since placement may size them
set scan_flops [regsub {x[0-9]+_} $scan_flop {x*_}]
set failures 0

# Read the listed misses: a failure that starts with a listed text is reported
# as a miss and not counted, and a listed miss that no failure matches fails
set misses {}
set miss_file tests/flow/misses
if {[info exists ::env(CHECK_MISSES)]} {
  set miss_file $::env(CHECK_MISSES)
}
if {[file exists $miss_file]} {
  set handle [open $miss_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend misses [string trim [lindex [split $line "|"] 0]]
  }
  close $handle
}
set misses_seen {}

proc fail {message} {
  global failures misses misses_seen
  set text [string map {\\\[ \[ \\\] \]} $message]
  foreach miss $misses {
    if {[string first $miss $text] == 0} {
      lappend misses_seen $miss
      puts "MISS (listed) $text"
      return
    }
  }
  incr failures
  puts "FAIL $text"
}

# Convert database units, 1000 to the micron in this kit
proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Check utilization on the swapped netlist and macros, before any buffers
puts "Checking utilization at floorplan in $swapped_odb"
set swapped_db [odb::dbDatabase_create]
odb::read_db $swapped_db $swapped_odb
set swapped_block [[$swapped_db getChip] getBlock]
set area 0.0
foreach inst [$swapped_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [$inst getName] eq "scan_tie"} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [box_microns [$swapped_block getCoreArea]] x0 y0 x1 y1
set utilization [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
puts [format "  %.1f%% of a %.2f x %.2f um core" [expr {100 * $utilization}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
if {abs($utilization - $core_utilization) > 0.015} {
  fail [format "utilization %.1f%% is not near %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {abs(($y1 - $y0) / ($x1 - $x0) - 0.5) > 0.05} {
  fail "core is not a 2:1 rectangle with long edges north and south"
}

# Read the placed design
puts "Checking the placed design in $placed_odb"
read_db $placed_odb
source flow/scripts/read_sdc.tcl
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Check that every port is on its planned edge
puts "Checking pin edges"
set edge_of {
  tx_* south rx_* south sb_* south clk_rx south clk_sb south
  lp_* north pl_* north clk_core north rst_* north
  scan_* west test_mode west
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {pattern edge} $edge_of {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
  set actual [expr {$py0 <= $die_y0 ? "south" : $py1 >= $die_y1 ? "north" : $px0 <= $die_x0 ? "west" : $px1 >= $die_x1 ? "east" : "inside"}]
  if {$actual ne $planned} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin $name is on the $actual edge, planned $planned"
    }
  }
}
puts "  [llength [$block getBTerms]] pins, $misplaced off their edge"

# Check the south lane order and each logical lane's RDI bytes over its physical lane
proc pin_x {name} {
  set name [string map {[ \\[ ] \\]} $name]
  lassign [box_microns [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}
set centre [pin_x clk_rx]
for {set lane 0} {$lane < 34} {incr lane} {
  set low [pin_x "tx_data\[[expr {16 * $lane}]\]"]
  set high [pin_x "tx_lane_en\[$lane\]"]
  if {$lane > 0 && $low <= $previous_high} {
    fail "lane $lane pins are not east of lane [expr {$lane - 1}]"
  }
  if {($lane <= 16) != ($high < $centre)} {
    fail "lane $lane is on the wrong side of the centre group"
  }
  set lane_span($lane) [list $low $high]
  set previous_high $high
}
for {set logical 0} {$logical < 32} {incr logical} {
  set physical [expr {$logical < 16 ? $logical : $logical + 2}]
  lassign $lane_span($physical) low high
  foreach name [list "lp_data\[[expr {8 * $logical}]\]" "pl_data\[[expr {8 * ($logical + 32) + 7}]\]"] {
    set x [pin_x $name]
    if {$x < $low - 0.1 || $x > $high + 0.1} {
      fail "$name is not over physical lane $physical"
    }
  }
}

# Check macro keep-outs, grid and the side that the pins face
puts "Checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_boxes {}
foreach macro $macros {
  lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
  lappend halo_boxes [list [expr {$mx0 - $macro_halo}] [expr {$my0 - $macro_halo}] [expr {$mx1 + $macro_halo}] [expr {$my1 + $macro_halo}]]
  set box [$macro getBBox]
  if {[$box xMin] % round($macro_grid * 1000) || [$box yMin] % round($macro_grid * 1000)} {
    fail "[$macro getName] is off the $macro_grid um grid"
  }
  if {$mx0 < $core_x0 || $my0 < $core_y0 || $mx1 > $core_x1 || $my1 > $core_y1} {
    fail "[$macro getName] is outside the core"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach halo $halo_boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {$cx0 < $hx1 - 1e-3 && $cx1 > $hx0 + 1e-3 && $cy0 < $hy1 - 1e-3 && $cy1 > $hy0 + 1e-3} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in a macro keep-out"
      }
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    lassign [box_microns [[lindex $macros $first] getBBox]] ax0 ay0 ax1 ay1
    lassign [lindex $halo_boxes $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0} {
      fail "[[lindex $macros $first] getName] overlaps the keep-out of [[lindex $macros $second] getName]"
    }
  }
}

# Find the edge that a macro's signal pins sit on
proc pin_side {macro} {
  lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
  set sides {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    dict set sides [expr {$px0 <= $mx0 + 0.05 ? "west" : $px1 >= $mx1 - 0.05 ? "east" : $py0 <= $my0 + 0.05 ? "south" : "north"}] 1
  }
  return [dict keys $sides]
}

# Count the standard cells in the channel that a macro's pins face
proc cells_facing {macro side} {
  lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
  set reach 6.0
  set window [expr {$side eq "west" ? [list [expr {$mx0 - $reach}] $my0 $mx0 $my1] : [list $mx1 $my0 [expr {$mx1 + $reach}] $my1]}]
  lassign $window wx0 wy0 wx1 wy1
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $wx1 && $cx1 > $wx0 && $cy0 < $wy1 && $cy1 > $wy0} {
      incr count
    }
  }
  return $count
}

# Count a macro's read capture registers, reached from its outputs through at most
# one gate, on each side of it
proc capture_sides {macro} {
  global scan_flops
  lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
  set sides {west 0 east 0}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flops {}
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match $scan_flops [[[$load getInst] getMaster] getName]]} {
        lappend flops [$load getInst]
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            if {[string match $scan_flops [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
              lappend flops [$next getInst]
            }
          }
        }
      }
    }
    foreach flop $flops {
      lassign [box_microns [$flop getBBox]] fx0 fy0 fx1 fy1
      dict incr sides [expr {$fx1 <= $mx0 + 0.01 ? "west" : "east"}]
    }
  }
  return $sides
}

set lane_buffers {}
foreach macro $macros {
  set side [pin_side $macro]
  if {[llength $side] != 1 || $side ni {west east}} {
    fail "[$macro getName] has its pins on $side"
    continue
  }
  set facing [cells_facing $macro $side]
  if {$facing < 20} {
    fail "[$macro getName] faces $side toward only $facing cells"
  }
  set captures [capture_sides $macro]
  set total [expr {[dict get $captures west] + [dict get $captures east]}]
  if {$total > 0} {
    puts [format "  %s faces %s: %d of %d read capture registers, %.1f%%" [$macro getName] $side [dict get $captures $side] $total [expr {100.0 * [dict get $captures $side] / $total}]]
  }
  if {$total == 0 || [dict get $captures $side] < 0.9 * $total} {
    fail "[$macro getName] faces $side, but [dict get $captures $side] of its $total read capture registers lie there"
  }
  if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
    lappend lane_buffers [list [lindex [box_microns [$macro getBBox]] 0] $macro $side]
  }
}
set lane_buffers [lsort -real -index 0 $lane_buffers]
if {[llength $lane_buffers] != 9} {
  fail "found [llength $lane_buffers] lane buffers instead of 9"
} else {
  set rows_y {}
  foreach entry $lane_buffers {
    lappend rows_y [lindex [[lindex $entry 1] getLocation] 1]
  }
  if {[llength [lsort -unique $rows_y]] != 1} {
    fail "the lane buffers are not in one row"
  }
  lassign [lindex $lane_buffers end] x ninth side
  if {$side ne "west" || [lindex [box_microns [$ninth getBBox]] 2] < $core_x1 - $macro_halo} {
    fail "the ninth lane buffer is not at the east end with its pins facing west"
  }
}
puts "  [llength $macros] macros, $intruders cells in keep-outs"

# Walk each chain from scan_in through SI and QN to scan_out
puts "Checking scan chains"
set clock_of {}
foreach clock [dict keys $scan_chains] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set expected {}
dict for {clock chains} $scan_chains {
  lappend expected {*}[lrepeat $chains $clock]
}
if {[llength $expected] != 16} {
  fail "the settings plan [llength $expected] chains instead of 16"
}

# Follow a net through buffers to the loads that are not buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Find the flops that a flop's QN reaches through at most four gates
proc flops_reached {first} {
  global scan_flops
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match $scan_flops [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$load getName]
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $expected $chain]
  set net [[$block findBTerm "scan_in\\\[$chain\\\]"] getNet]
  set flops {}
  set ended 0
  while {!$ended} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\\\[$chain\\\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  foreach name $flops {
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
      fail "chain $chain ($clock) holds $name"
      break
    }
    dict set chained $name $chain
  }
  set last [lindex $flops end]
  if {[regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  set position 0
  foreach name $flops {
    if {[regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} $name]} {
      set following [lindex $flops [expr {$position + 1}]]
      if {[lsearch -exact [flops_reached [$block findInst $name]] $following] < 0} {
        fail "chain $chain does not follow $name with its second stage"
      }
      if {$position == [llength $flops] - 2} {
        fail "chain $chain ends on the second stage of $name"
      }
    }
    incr position
  }
  utl::redirectStringBegin
  report_checks -path_delay max -from [get_ports "scan_in\[$chain\]"]
  set path [utl::redirectStringEnd]
  if {![regexp "input port clocked by $clock\\)" $path] || ![regexp "flip-flop clocked by $clock\\)" $path]} {
    fail "chain $chain is on $clock, but the constraints time scan_in\[$chain\] otherwise"
  }
  dict lappend lengths $clock [llength $flops]
  puts [format "  chain %2d on %s: %d flops" $chain $clock [llength $flops]]
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
    fail "chains on $clock are not balanced: $counts"
  }
}

# Every scan flop is in a chain with SE on scan_en, and no reset synchronizer is
set enable_loads [lmap iterm [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbBTerm* $iterm]} continue
  string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set enable_loads [lsort $enable_loads]
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_flops $master]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    if {[lsearch -exact -sorted $enable_loads [$inst getName]/SE] < 0} {
      fail "[$inst getName] SE is not on scan_en"
      break
    }
  } elseif {[string match DFF* $master] && ![string match *_reset.stage* [$inst getName]]} {
    fail "[$inst getName] is a $master, neither a scan flop nor a reset synchronizer"
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# Check the layer settings and the supply mesh
puts "Checking layers"
set tech [[ord::get_db] getTech]
if {$signal_layers ne {M2 M7} || $supply_layers ne {M8 M9}} {
  fail "signal layers $signal_layers and supply layers $supply_layers differ from M2-M7 and M8-M9"
}
if {[$block getMinRoutingLayer] != [[$tech findLayer M2] getRoutingLevel] ||
    [$block getMaxRoutingLayer] != [[$tech findLayer M7] getRoutingLevel]} {
  fail "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net has no $layer straps"
    }
  }
}

foreach miss $misses {
  if {$miss ni $misses_seen} {
    incr failures
    puts "FAIL listed miss no longer occurs: $miss"
  }
}

if {$failures} {
  puts "Floorplan check failed: $failures problems"
  exit 1
}
puts [format "Floorplan check passed with %d listed misses" [llength $misses_seen]]
