# Router violation count

# Count the markers in a report of the detailed router; a missing report counts as
# a failure, because the router writes one on every run
proc count_violations {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Add a patch over each wire segment of a non-default rule that is wider than its
# layer's default, unless one is there already; return the count added. The router
# reads a routed wire back at its layer's default width whatever the net's rule, so a
# kept trunk wire of 96 nm looked 32 nm wide to the ECO's route and its checker, and
# the route left 64 nm beside it where the spacing table wants 72. A patch is read at
# its drawn size.
proc patch_wide_wires {} {
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }

    # Find the corners of the patches already there
    set patched [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        dict set patched [list $layer {*}$point] 1
      }
    }

    # Find the wide segments of the rule's paths
    set wide [dict create]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      set ruled [expr {[$path cget -rule] ne "NULL"}]
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {!$ruled || [$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        set box [$shape getBox]
        if {min([$box dx], [$box dy]) > [$layer getWidth] && ![dict exists $patched [list [$layer getName] [$box xMin] [$box yMin]]]} {
          dict set wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $layer
        }
      }
    }

    # Add the missing patches
    if {[dict size $wide] == 0} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    dict for {box layer} $wide {
      lassign $box x0 y0 x1 y1
      $encoder newPath $layer ROUTED
      $encoder addPoint $x0 $y0
      $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
      incr added
    }
    $encoder end
  }
  return $added
}

# Run the router's checker over the whole database, its wide wires patched, and
# return its markers as {rule layer nets x0 y0 x1 y1} in microns. The checker also
# reports false markers where a tile's edge parts a via from its wire, so a marker
# counts only if passes on tiles of two other sizes find it too, as in sign-off's
# check.
proc check_routing {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  patch_wide_wires
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getWireType] ne "ROUTED"} {
      $net setWireType ROUTED
    }
  }
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  foreach tile {17.0 21.3 13.1} {
    set step [expr {int($tile * $dbu / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set file [file rootname $report]_tile[expr {int($tile)}].rpt
    file delete $file
    drt::check_drc -output_file $file -marker_name routing_[expr {int($tile)}]
    if {![file exists $file]} {
      error "the router's checker wrote no report $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle

    # Read the markers, and keep those that every pass so far found
    set markers {}
    foreach {match rule nets x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]*)\s+srcs: ([^\n]*)\s+(?:comment:[^\n]*\s+)?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
      lappend markers [list [string trim $rule] $layer [lsort [regexp -all -inline {\S+} [string map {net: ""} $nets]]] $x0 $y0 $x1 $y1]
    }
    if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
      error "could not read every marker of $file"
    }
    if {$tile == 17.0} {
      set found $markers
    } else {
      set kept {}
      foreach marker $found {
        lassign $marker rule layer nets x0 y0 x1 y1
        foreach again $markers {
          lassign $again rule_again layer_again nets_again ax0 ay0 ax1 ay1
          if {$rule eq $rule_again && $layer eq $layer_again && $nets eq $nets_again &&
              $ax0 <= $x1 && $ax1 >= $x0 && $ay0 <= $y1 && $ay1 >= $y0} {
            lappend kept $marker
            break
          }
        }
      }
      set found $kept
    }
    puts [format "Router's check on %.1f um tiles: %d markers, %d found on every tile size so far" $tile [llength $markers] [llength $found]]
    if {[llength $found] == 0} {
      break
    }
  }

  # Write each marker with its place
  set handle [open $report w]
  foreach marker $found {
    lassign $marker rule layer nets x0 y0 x1 y1
    puts $handle [format "%s on %s: %s at %.3f %.3f um" $rule $layer [join $nets " and "] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  close $handle
  return $found
}
