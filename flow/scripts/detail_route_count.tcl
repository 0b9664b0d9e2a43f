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
