# Clock trunk layer check

source flow/settings.tcl
set database build/lphy/15_finish.odb
if {[info exists ::env(CHECK_TRUNK_ODB)]} {
  set database $::env(CHECK_TRUNK_ODB)
}
set trunk_layers {M6 M7}
set trunk_share 0.90
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Stop with a failure when the check can't be judged
proc cannot_run {message} {
  puts "FAIL could not run: $message"
  exit 1
}

# Read the database
puts "Checking the clock trunks in $database"
if {![file exists $database]} {
  cannot_run "$database does not exist"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk nets by their non-default rule, from the root to the taps' inputs
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  cannot_run "no net carries the clock_trunk rule"
}

source tests/clock/layer_lengths.tcl

# Sum the trunk wire by layer and fail on an unrouted trunk net
set totals {}
set unrouted {}
foreach net $trunk_nets {
  set lengths [layer_lengths $net]
  if {![dict size $lengths]} {
    lappend unrouted [$net getName]
    continue
  }
  dict for {layer length} $lengths {
    dict incr totals $layer $length
  }
}
if {[llength $unrouted] == [llength $trunk_nets]} {
  cannot_run "the [llength $trunk_nets] trunk nets have no routed wire"
}
foreach name $unrouted {
  fail "trunk net $name has no routed wire"
}

# Report the layers and check the share on the trunk layers
set total 0
set on_trunk 0
foreach layer [lsort [dict keys $totals]] {
  set length [dict get $totals $layer]
  puts [format "  %-3s %8.1f um" $layer [expr {double($length) / $dbu}]]
  incr total $length
  if {$layer in $trunk_layers} {
    incr on_trunk $length
  }
}
set share [expr {$total ? double($on_trunk) / $total : 0.0}]
puts [format "Trunk wire: %d nets, %.1f um, %.1f%% on %s" [llength $trunk_nets] [expr {double($total) / $dbu}] [expr {100.0 * $share}] [join $trunk_layers " and "]]
if {$share < $trunk_share} {
  fail [format "only %.1f%% of the trunk wire is on %s, under %.0f%%" [expr {100.0 * $share}] [join $trunk_layers " and "] [expr {100.0 * $trunk_share}]]
}

if {$failures} {
  puts "$failures trunk checks failed"
  exit 1
}
puts "The clock trunks pass"
