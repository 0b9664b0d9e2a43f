# One round of the timing ECO

set flow_corners {slow typical fast}
source flow/scripts/corners.tcl
source flow/scripts/clock_guard.tcl
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
read_db $build_dir/$input.odb

# Read the parasitics that the last route extracted. Extraction here would drop the
# router's patches from the wires that the ECO route keeps.
set ::clock_tree_built 1
set parasitics [dict create]
foreach corner $flow_corners {
  dict set parasitics $corner $build_dir/$input.spef
}
source flow/scripts/read_sdc.tcl
source flow/scripts/global_route_report.tcl
source flow/scripts/detail_route_count.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set clock_tree [clock_snapshot]

# Record each cell's master and place, and each net's pins
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repair on the extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Tell whether a net keeps the pins and cells it was routed with. A net that the repair
# changed still carries its old extracted parasitics, so its slew reads wrong until the
# next round routes and extracts it again.
proc routed_as_before {net} {
  global cells_before pins_before
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      return 0
    }
    lappend pins $name/[[$iterm getMTerm] getName]
  }
  return [expr {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [lsort $pins]}]
}

# Split the wires that stay over the slew limit
# repair_design judges a net on its global-route estimate, which can read under the limit
# where the extracted wire of 40 um or more reads just over it. A buffer halfway along the
# wire, driving only the load that fails, quarters that wire's delay to it. Only nets that
# the repair left as routed are split, and never a clock net, whose tree is balanced.
set slew_buffer_cell BUFx4_ASAP7_75t_L
utl::teeStringBegin
report_check_types -max_slew -violators -verbose
set slew_report [utl::teeStringEnd]
set split 0
foreach {line name} [regexp -all -inline -line {^Pin (\S+) [\^v] } $slew_report] {
  set load [get_pins -quiet $name]
  if {[llength $load] != 1 || [get_property $load direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $load]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || ![routed_as_before [sta::sta_to_db_net $net]]} {
    continue
  }
  set load_xy [[sta::sta_to_db_pin $load] getAvgXY]
  set driver_xy [[sta::sta_to_db_pin $driver] getAvgXY]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([lindex $load_xy 1] + [lindex $driver_xy 1]) / 2.0 / $dbu}]
  set y [expr {([lindex $load_xy 2] + [lindex $driver_xy 2]) / 2.0 / $dbu}]
  incr split
  insert_buffer -buffer_cell $slew_buffer_cell -load_pins [list $name] -location [list $x $y] \
    -buffer_name eco${round}_slew$split -net_name eco${round}_slew_net$split
  puts [format "Split the wire to %s at (%.1f, %.1f) um" $name $x $y]
}
puts "ECO round $round split $split wires over the slew limit"

# Legalize only new and resized cells, with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_clock_tree $clock_tree "ECO round $round"

# Find the cells that are new, resized or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}

# Read the nets beside the router's markers in the input database, other than clock nets
set marker_nets [dict create]
set handle [open $build_dir/${input}_markers.rpt]
foreach {line nets} [regexp -all -inline -line {^.* on \S+: (.*) at \S+ \S+ um$} [read $handle]] {
  foreach name [split [string map {" and " \n} $nets] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getNonDefaultRule] eq "NULL"} {
      dict set marker_nets $name 1
    }
  }
}
close $handle

# Take the wires off every net whose pins changed, that reaches a changed cell or that
# lies beside a marker
set rerouted_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    lappend pins $cell/[[$iterm getMTerm] getName]
    if {[dict exists $changed_cells $cell]} {
      set moved 1
    }
  }
  if {$moved || [dict exists $marker_nets [$net getName]] || ![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted_nets $net
  }
}
set rerouted_clocks [llength [lmap net $rerouted_nets {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]]
puts "ECO round $round changed [dict size $changed_cells] cells and reroutes [llength $rerouted_nets] nets, $rerouted_clocks of them clock nets and [dict size $marker_nets] beside markers"
if {$rerouted_clocks > 0} {
  error "ECO round $round reroutes clock nets"
}
if {[dict size $changed_cells] == 0 && [llength $rerouted_nets] == 0} {
  puts "ECO round $round: the repair changes nothing"
  exit
}
global_route -end_incremental -congestion_report_file $build_dir/14_congestion.rpt

# Take the wires off the nets of a cell and of the cells within a micron of it, in its
# row and the rows above and below
proc free_cell {name} {
  set block [ord::get_db_block]
  set reach [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  set freed 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
        [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  return $freed
}

# Fill the rows again and route the changed nets
filler_placement $fill_cells
global_connect
puts "Patched [patch_wide_wires] wide wire segments of non-default rules"

# Route the changed nets. The router can stop with DRT-1231 on a pin of an unchanged
# net whose access points the kept wires around it now block. It then leaves the
# partial wires of its first pass, which the next attempt would keep as fixed, so the
# changed nets lose their wires again, the wires around that cell go too, and the
# nets are routed again.
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/14_route_drc.rpt -verbose 1} message]} {
    break
  }
  set handle [open $build_dir/logs/14_eco_round$round.log]
  set stopped [regexp -all -inline -line {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $handle]]
  close $handle
  if {$attempt == 4 || [llength $stopped] == 0} {
    error $message
  }
  set cell [lindex $stopped end]
  foreach net $rerouted_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routing attempt $attempt stopped at $cell, freeing [free_cell $cell] nets around it"
}
set_thread_count $threads
set violations [count_violations $build_dir/14_route_drc.rpt]
puts "Routing violations after ECO round $round: $violations"
write_db $build_dir/14_eco_round$round.odb

# Extract the routed wires for the next round and the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/14_eco_round$round.spef
puts "ECO round $round: routed"
