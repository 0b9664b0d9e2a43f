# Global routing

source flow/scripts/corners.tcl
read_db $build_dir/11_cts.odb
set ::clock_tree_built 1
set parasitics placement
source flow/scripts/read_sdc.tcl
source flow/scripts/global_route_report.tcl
source flow/scripts/clock_guard.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set clock_tree [clock_snapshot]

# Buffer scan_en and test_mode, which reach every scan flop. The repair skips the nets
# that case analysis holds constant, so it is lifted for this step. It runs on placement
# estimates, because rerouting the 9,000-pin net after each new buffer takes too long.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement
source flow/scripts/read_sdc.tcl

# Route signals on M2 to M7, and take capacity off the crowded low layers. The clock
# trunk layers come with the tree from its stage.
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route; the router stops with an error if any overflow is left
set_thread_count $route_threads
global_route -congestion_report_file $build_dir/12_congestion.rpt -verbose
set_thread_count $threads

# Legalize the cells that a repair added or resized, with every other cell locked, and
# reroute the changed nets. Neighbours are kept in place because each one that moves
# has its nets rerouted, and in the crowded sideband block an incremental reroute can
# run several times a net's span around the macros.
proc legalize_repairs {masters report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Record each cell's master
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Repair slew, capacitance and fanout on the routed wires, with 10% of the limits in
# hand for the scatter of the estimate about the extracted value, until a pass adds no
# buffer. One pass is not enough, because the repair places buffers over the sideband
# macros and legalization moves them to the macros' edges, where their nets run longer.
proc repair_routed_design {stage report} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set masters [cell_masters]
    repair_design -slew_margin 10 -cap_margin 10
    set buffers [rsz::repair_design_buffer_count]
    legalize_repairs $masters $report
    estimate_parasitics -global_routing
    puts "$stage design repair pass $pass: $buffers buffers, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over the limits"
    if {$buffers == 0} {
      break
    }
  }
}

# Repair the design first on these wires. The constraints are read again on them for
# the port budgets' reference.
set parasitics global_routing
source flow/scripts/read_sdc.tcl
repair_routed_design "Global route" $build_dir/12_congestion_design.rpt

# Repair setup, then hold, at both corners
estimate_parasitics -global_routing
set masters [cell_masters]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize_repairs $masters $build_dir/12_congestion_timing.rpt

# Repair the slew that the timing repair left
estimate_parasitics -global_routing
repair_routed_design "Timing repair" $build_dir/12_congestion_final.rpt

# Repair antennas by the technology rules. The kit's LEF has none, so no check follows,
# which would take ten minutes to find nothing.
repair_antennas

# Stop if a repair changed the clock tree
check_clock_tree $clock_tree "Global routing"

# Report timing, placement and wire length
estimate_parasitics -global_routing
check_placement -verbose
report_clock_slack "Global route"
write_clock_paths $build_dir/12_global_route_timing.rpt
report_wire_length -global_route -summary
report_design_area
puts "Instances after global routing: [llength [$block getInsts]]"

write_db $build_dir/12_global_route.odb

# Save the congestion map over the placed cells
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Routing ShowLegend 1
save_image -width 1280 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/congestion.png
