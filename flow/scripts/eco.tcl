# Timing ECO on the routed database

# Run up to three rounds of repair and route, each in a session of its own, since a
# second detailed route in one session wrote wires that short the cells moved since
# the first. Each round reads the database and parasitics of the one before.
source flow/scripts/corners.tcl
set last 13_detail_route
for {set round 1} {$round <= 3} {incr round} {
  set ::env(ECO_ROUND) $round
  puts "Running ECO round $round"
  exec openroad -no_init -no_splash -exit flow/scripts/eco_round.tcl > $build_dir/logs/14_eco_round$round.log 2>@1
  set handle [open $build_dir/logs/14_eco_round$round.log]
  set log [read $handle]
  close $handle
  foreach line [split $log "\n"] {
    if {[regexp {^(Worst setup|ECO round|Routing attempt|Routing violations)} $line]} {
      puts $line
    }
  }
  if {![regexp -line "^ECO round $round: (nothing fails|the repair changes nothing|routed)\$" $log -> outcome]} {
    error "ECO round $round ended without its outcome, see logs/14_eco_round$round.log"
  }
  if {$outcome ne "routed"} {
    break
  }
  set last 14_eco_round$round
}

# Keep the last routed database and report its timing
file copy -force $build_dir/$last.odb $build_dir/14_eco.odb
file copy -force $build_dir/$last.spef $build_dir/14_eco.spef
read_db $build_dir/14_eco.odb
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source flow/scripts/global_route_report.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/14_eco.spef
}
puts "Instances after the ECO: [llength [[ord::get_db_block] getInsts]]"
report_clock_slack "ECO"
write_clock_paths $build_dir/14_eco_timing.rpt
