# Bad constraints for the flow's constraint checks

source flow/scripts/load.tcl
read_db $build_dir/1_synth.odb
set handle [open flow/sdc/lphy_func.sdc]
set good [read $handle]
close $handle
set caught 0

# Leave the RDI outputs without output delays
set sdc_file $build_dir/untimed.sdc
set handle [open $sdc_file w]
foreach line [split $good "\n"] {
  if {![string match "*get_ports pl_\\**" $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $sdc_file
if {[catch {source flow/scripts/check_constraints.tcl} message]} {
  puts "Caught as expected: $message"
  incr caught
} else {
  puts "FAIL untimed outputs passed the check"
}

# Add a constraint on a port that does not exist, reading the constraints again
set sdc_file $build_dir/unmatched.sdc
set handle [open $sdc_file w]
puts $handle $good
puts $handle "set_output_delay -clock clk_core -max 450 \[get_ports pl_missing\]"
close $handle
if {[catch {source flow/scripts/read_sdc.tcl} message]} {
  puts "Caught as expected: $message"
  incr caught
} else {
  puts "FAIL a name that matches nothing was read without error"
}

if {$caught != 2} {
  exit 1
}
puts "Both bad constraint sets failed as they should"
