# Scan link skew of a clock-stage database
# Usage: SCAN_LINKS_ODB=database SCAN_LINKS_OUT=folder openroad -exit tests/scan/scan_links.tcl

# Load the database with the clock stage's parasitics and constraints
source flow/scripts/corners.tcl
read_db $::env(SCAN_LINKS_ODB)
set ::clock_tree_built 1
set clock_wire_layer M6
set parasitics placement
source flow/scripts/read_sdc.tcl
set build_dir $::env(SCAN_LINKS_OUT)
file mkdir $build_dir

# Measure the chains as they are, and as the clock stage would plan them
set scan_links_only 1
source flow/scripts/cts_trunk.tcl
source flow/scripts/cts_scan.tcl

# Read the hold slack of every scan input at the fast corner
set slacks [dict create]
foreach clock [dict keys $scan_chains] {
  set file $build_dir/hold_$clock.rpt
  report_checks -path_delay min -scenes fast -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -format end > $file
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)/SI\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> flop slack]} {
      dict set slacks [string map {\\ {}} $flop] $slack
    }
  }
  close $handle
}
puts "Read the hold slack of [dict size $slacks] scan inputs at the fast corner"
if {[dict size $slacks] < [llength [concat {*}$chain_flops]] - [llength $chain_flops]} {
  error "only [dict size $slacks] scan inputs have a hold slack"
}

# Take the hold-free window of each unbuffered link as its slack plus its skew, the
# skew that would bring its slack to the repair's margin of 5 ps
set windows {}
set handle [open $build_dir/11_cts_scan_stitched.txt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line launch capture class fast slow buffers
  set key [string map {\\ {}} $capture]
  if {$buffers == 0 && [dict exists $slacks $key]} {
    lappend windows [expr {[dict get $slacks $key] + $fast - 5.0}]
  }
}
close $handle
set windows [lsort -real $windows]
if {![llength $windows]} {
  error "no unbuffered scan link to measure the window on"
}
set count [llength $windows]
set scan_window [lindex $windows [expr {$count / 2}]]
puts [format "Hold-free window over %d unbuffered links: %.1f ps least, %.1f ps at 10%%, %.1f ps median, %.1f ps at 90%%" \
  $count [lindex $windows 0] [lindex $windows [expr {$count / 10}]] $scan_window [lindex $windows [expr {$count * 9 / 10}]]]

# Count the links later than the median window, as stitched and as planned
link_table "as stitched" $chain_flops $scan_window $build_dir/11_cts_scan_stitched.txt
link_table "as planned" $planned $scan_window $build_dir/11_cts_scan_planned.txt 0
