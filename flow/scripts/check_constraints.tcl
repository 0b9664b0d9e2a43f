# Constraint coverage check

# Run check_setup and fail on any finding. Only the asynchronous resets may lack an
# input delay, because a set_max_delay bounds them.
puts "Checking that every endpoint and port is constrained"
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set findings {}
set heading ""
foreach line [split $setup_messages "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![string match "*missing set_input_delay*" $heading]} {
      lappend findings $heading
    }
  } elseif {$name ne "" && [string match "*missing set_input_delay*" $heading] && $name ni {rst_core_n rst_rx_n rst_sb_n}} {
    lappend findings "$heading: $name"
  }
}
if {[llength $findings]} {
  error "check_setup found [llength $findings] problems, first: [lindex $findings 0]"
}
puts "Constraints cover every endpoint"
