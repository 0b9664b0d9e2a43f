# Timing ECO on the routed database

# Each round repairs and routes in a session of its own, since a second detailed route
# in one session wrote wires that short the cells moved since the first. Every routed
# database is checked at all three corners on its own extracted parasitics, and by the
# router's checker run afresh. The next round starts from a round that leaves fewer
# violations or fewer markers than its input, and routes the nets beside the markers
# again. Only a database with no marker is kept. The rounds stop at the first that
# passes, fails to improve, or changes nothing.
source flow/settings.tcl
set max_rounds 4

# Run a flow script in a session of its own and return its log
proc run_session {script log env_name env_value} {
  global build_dir
  set ::env($env_name) $env_value
  if {[catch {exec openroad -no_init -no_splash -exit $script > $build_dir/logs/$log 2>@1} message]} {
    error "$script stopped, see logs/$log: $message"
  }
  set handle [open $build_dir/logs/$log]
  set text [read $handle]
  close $handle
  return $text
}

# Check a routed database and return its worst setup, worst hold, violation count and
# router markers
proc check_database {name} {
  set log [run_session flow/scripts/eco_check.tcl 14_check_$name.log ECO_CHECK $name]
  foreach line [split $log "\n"] {
    if {[regexp {^Check of .* (violations|rule)$|^Router's check } $line]} {
      puts $line
    }
  }
  if {![regexp -line "^Check result $name setup (\\S+) hold (\\S+) violations (\\d+) markers (\\d+)\$" $log -> setup hold violations markers]} {
    error "the check of $name ended without its result, see logs/14_check_$name.log"
  }
  return [list $setup $hold $violations $markers]
}

# Tell whether one result improves on another. The count of violations, failing
# setup and hold endpoints and slew and capacitance pins at every corner, decides;
# at an equal count the sum of the failing worst slacks does.
proc improves {after before} {
  lassign $before setup_before hold_before count_before
  lassign $after setup_after hold_after count_after
  if {$count_after != $count_before} {
    return [expr {$count_after < $count_before}]
  }
  return [expr {min($setup_after, 0.0) + min($hold_after, 0.0) > min($setup_before, 0.0) + min($hold_before, 0.0) + 0.05}]
}

# Tell whether a checked database is a better one to keep than another: it improves on
# it, or ties with it and has the larger of the two worst slacks' lesser, so that of two
# rounds that leave the same count and the same failing slack the one with more margin
# is kept
proc better {after before} {
  if {[improves $after $before] || [improves $before $after]} {
    return [improves $after $before]
  }
  return [expr {min([lindex $after 0], [lindex $after 1]) > min([lindex $before 0], [lindex $before 1]) + 0.05}]
}

proc passes {result} {
  lassign $result setup hold count markers
  return [expr {$setup >= 0 && $hold >= 0 && $count == 0 && $markers == 0}]
}

# Tell whether a round is worth going on from: it improves on its input, or leaves
# fewer markers and is no worse
proc advances {after before} {
  return [expr {[improves $after $before] || ([lindex $after 3] < [lindex $before 3] && ![improves $before $after])}]
}

# Check the detailed route, then run rounds from the last database that advanced
set input 13_detail_route
set input_result [check_database $input]
puts [format "Detailed route: setup %.1f ps, hold %.1f ps, %d violations, %d router markers" {*}$input_result]
set best ""
if {[lindex $input_result 3] == 0} {
  set best $input
  set best_result $input_result
}
for {set round 1} {$round <= $max_rounds && !($best ne "" && [passes $best_result])} {incr round} {
  puts "Running ECO round $round from $input"
  set ::env(ECO_INPUT) $input
  set log [run_session flow/scripts/eco_round.tcl 14_eco_round$round.log ECO_ROUND $round]
  foreach line [split $log "\n"] {
    if {[regexp {^(ECO round|Routing attempt|Routing violations|Patched)} $line]} {
      puts $line
    }
  }
  if {![regexp -line "^ECO round $round: (the repair changes nothing|routed)\$" $log -> outcome]} {
    error "ECO round $round ended without its outcome, see logs/14_eco_round$round.log"
  }
  if {$outcome ne "routed"} {
    break
  }
  set result [check_database 14_eco_round$round]
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d violations, %d router markers" $round {*}$result]
  if {[lindex $result 3] == 0 && ($best eq "" || [better $result $best_result])} {
    set best 14_eco_round$round
    set best_result $result
  }
  if {![advances $result $input_result]} {
    puts "ECO round $round does not improve on $input, so the rounds stop"
    break
  }
  set input 14_eco_round$round
  set input_result $result
}

# Keep the best checked database that has no router marker
if {$best eq ""} {
  error "no routed database is free of router markers, see the marker reports of each round"
}
file copy -force $build_dir/$best.odb $build_dir/14_eco.odb
file copy -force $build_dir/$best.spef $build_dir/14_eco.spef
puts [format "ECO result from %s: setup %.1f ps, hold %.1f ps, %d violations, %d router markers, %s" $best {*}$best_result \
  [expr {[passes $best_result] ? "every check passes" : "checks still fail"}]]
