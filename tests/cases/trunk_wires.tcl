# Trunk wires drawn by hand for the trunk check

# Start from the clock tree stage's database, which has no routing yet
source flow/settings.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/11_cts.odb
set block [[$db getChip] getBlock]
set tech [$db getTech]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Draw each trunk net as an L from its driver to each load, horizontal on one layer and
# vertical on the other, and write the database
proc draw_trunks {horizontal vertical file} {
  global block tech db
  set drawn 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    lassign [pin_point [$net getFirstOutput]] x0 y0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_point $load] x1 y1
      $encoder newPath [$tech findLayer $horizontal] ROUTED
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y0
      $encoder newPath [$tech findLayer $vertical] ROUTED
      $encoder addPoint $x1 $y0
      $encoder addPoint $x1 $y1
    }
    $encoder end
    incr drawn
  }
  odb::write_db $db $file
  puts "Drew $drawn trunk nets on $horizontal and $vertical into $file"
}

# Draw the trunks on M6 and M7, as the plan wants, and again on M4 and M5
draw_trunks M6 M7 $build_dir/trunk_upper.odb
draw_trunks M4 M5 $build_dir/trunk_lower.odb
