# Check of a routed database

set flow_corners {slow typical fast}
source flow/scripts/corners.tcl
set name $::env(ECO_CHECK)
read_db $build_dir/$name.odb

# Read the parasitics that its route extracted
set ::clock_tree_built 1
set parasitics [dict create]
foreach corner $flow_corners {
  dict set parasitics $corner $build_dir/$name.spef
}
source flow/scripts/read_sdc.tcl
source flow/scripts/global_route_report.tcl
source flow/scripts/detail_route_count.tcl

# Count the violators of one limit at one corner from the check report
proc limit_violators {check corner} {
  utl::teeStringBegin
  report_check_types $check -violators -scenes $corner -no_line_splits
  set report [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)\s*$} $report]
}

# Count the failing endpoints of one check at one corner
proc failing_endpoints {delay corner} {
  return [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

# Report setup, hold, slew and capacitance at every corner. Setup and hold take the
# worst over all clocks; the slew count includes the 60 ps limit on clock pins.
set setup_worst ""
set hold_worst ""
set violations 0
foreach corner $flow_corners {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0] slack]
  set setup_failing [failing_endpoints max $corner]
  set hold_failing [failing_endpoints min $corner]
  set slew [limit_violators -max_slew $corner]
  set capacitance [limit_violators -max_capacitance $corner]
  puts [format "Check of %s at %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, %d slew and %d capacitance violations" \
    $name $corner $setup $setup_failing $hold $hold_failing $slew $capacitance]
  if {$setup_worst eq "" || $setup < $setup_worst} {
    set setup_worst $setup
  }
  if {$hold_worst eq "" || $hold < $hold_worst} {
    set hold_worst $hold
  }
  incr violations [expr {$setup_failing + $hold_failing + $slew + $capacitance}]
}
report_clock_slack "Check of $name"

# Run the router's checker afresh on the whole database
set markers [check_routing $build_dir/${name}_markers.rpt]
set beside_trunk 0
foreach marker $markers {
  foreach net_name [lindex $marker 2] {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      incr beside_trunk
      break
    }
  }
}
puts "Check of $name: [llength $markers] router markers, $beside_trunk of them beside a wire of a non-default rule"
foreach marker [lrange $markers 0 19] {
  lassign $marker rule layer nets x0 y0 x1 y1
  puts [format "  %s on %s: %s at %.3f %.3f um" $rule $layer [join $nets " and "] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
puts [format "Check result %s setup %.1f hold %.1f violations %d markers %d" $name $setup_worst $hold_worst $violations [llength $markers]]
