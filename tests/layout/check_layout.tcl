# Layout target check

source flow/settings.tcl
set layout_odb $build_dir/final.odb
if {[info exists ::env(LAYOUT_ODB)]} {
  set layout_odb $::env(LAYOUT_ODB)
}
if {![file exists $layout_odb]} {
  error "no database $layout_odb"
}
puts "Checking $layout_odb"
read_db $layout_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Sort the instances into logic, physical-only cells and macros
set logic {}
set physical 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr physical
  } else {
    lappend logic $inst
  }
}
puts "  [llength $logic] logic instances, [llength $macros] macros, $physical fill, decap and tap cells"
if {![llength $logic]} {
  error "no logic instances in $layout_odb"
}

# Check the SLVT share of the logic instances, by the flavour in the master name
puts "Checking the threshold voltage mix"
set flavours [dict create L 0 R 0 SL 0]
foreach inst $logic {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    fail "[$inst getName] has the master [[$inst getMaster] getName], of no known flavour"
  }
}
set slvt_share [expr {double([dict get $flavours SL]) / [llength $logic]}]
puts [format "  LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# Check utilization: logic cells and macros over the core
puts "Checking utilization"
set area 0.0
foreach inst [concat $logic $macros] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {$area / $core_area}]
puts [format "  %.0f um2 of cells and macros in %.0f um2 of core, %.1f%%" $area $core_area [expr {100 * $utilization}]]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Check that the rows are filled from end to end, with no site left open
puts "Checking row fill"
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
set open_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set edge [$box xMin]
  set spans {}
  if {[dict exists $row_cells [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $row_cells [$box yMin]]]
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $edge} {
      incr gaps
      incr open_sites [expr {($x0 - $edge) / [$row getSpacing]}]
      if {$gaps <= 5} {
        fail [format "row %s is open from x %.3f to %.3f um" [$row getName] [expr {double($edge) / $dbu}] [expr {double($x0) / $dbu}]]
      }
    }
    set edge [expr {max($edge, $x1)}]
  }
  if {$edge < [$box xMax]} {
    incr gaps
    incr open_sites [expr {([$box xMax] - $edge) / [$row getSpacing]}]
    if {$gaps <= 5} {
      fail [format "row %s is open from x %.3f um to its end" [$row getName] [expr {double($edge) / $dbu}]]
    }
  }
}
puts "  [llength [$block getRows]] rows, $gaps gaps, $open_sites open sites"
if {$gaps > 5} {
  fail "[expr {$gaps - 5}] more gaps in the rows"
}

# Measure the signal and clock wire on each layer, and fail on wire outside M2 to M7
puts "Checking wire length by layer"
set allowed {}
set routing_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend routing_layers [$layer getName]
  if {[$layer getName] eq [lindex $signal_layers 0]} {
    set inside 1
  }
  if {$inside} {
    lappend allowed [$layer getName]
  }
  if {[$layer getName] eq [lindex $signal_layers 1]} {
    set inside 0
  }
}

# Add the centre line of each wire segment to its layer, walking the paths point by point.
# This OpenROAD's Tcl has no dbWireShapeItr, so the path iterator supplies the points.
set length [dict create]
set unrouted 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if {![[$path_shape cget -shape] isVia]} {
        dict incr length [[$path_shape cget -layer] getName] [expr {abs($next_x - $x) + abs($next_y - $y)}]
      }
      set x $next_x
      set y $next_y
    }
  }
}
set total 0
dict for {layer value} $length {
  incr total $value
}
if {$total == 0} {
  fail "no routed signal wire"
} else {
  foreach layer $routing_layers {
    if {![dict exists $length $layer]} {
      continue
    }
    set value [dict get $length $layer]
    puts [format "  %-3s %9.0f um %5.1f%%" $layer [expr {double($value) / $dbu}] [expr {100.0 * $value / $total}]]
    if {$layer ni $allowed} {
      fail [format "%.1f um of signal wire on %s, outside %s" [expr {double($value) / $dbu}] $layer [join $signal_layers -]]
    }
  }
}
if {$unrouted} {
  fail "$unrouted nets with more than one pin have no wire"
}

if {$failures} {
  puts "Layout check: $failures failures"
  exit 1
}
puts "Layout check passed"
