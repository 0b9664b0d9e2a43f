# Slew pins and their nets

# Lists the pins over the slew limit at SLEW_CORNER on database SLEW_ODB, with the
# wires of SLEW_SPEF (a SPEF file, or placement or global_routing for an estimate), to
# SLEW_OUT. With SLEW_PINS, a file of pin names, those pins are listed instead.
set corner $::env(SLEW_CORNER)
set flow_corners [list $corner]
source flow/scripts/corners.tcl
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
set parasitics $::env(SLEW_SPEF)
if {$parasitics ni {placement global_routing}} {
  set parasitics [dict create $corner $parasitics]
}
source flow/scripts/read_sdc.tcl

# Take the pins from the file or from the check report
set pins {}
if {[info exists ::env(SLEW_PINS)]} {
  set handle [open $::env(SLEW_PINS)]
  set pins [split [string trim [read $handle]] \n]
  close $handle
} else {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes $corner -no_line_splits
  set report [utl::teeStringEnd]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $report] {
    lappend pins $pin
  }
}
puts "Listing [llength $pins] pins at $corner"

# Write each pin's slew, its net's driver and fanout, and the worst slew at the
# driver's inputs
set out [open $::env(SLEW_OUT) w]
puts $out [join {pin slew net driver driver_cell fanout driver_input_slew} \t]
foreach name $pins {
  if {[get_pins -quiet $name] eq ""} {
    set pin [get_ports $name]
    set net [get_nets $name]
  } else {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
  }
  set driver ""
  set driver_cell ""
  set input_slew 0.0
  set fanout 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] ne "output"} {
      incr fanout
      continue
    }
    set driver [get_full_name $other]
    set cell [get_cells -of_objects $other]
    set driver_cell [get_property $cell ref_name]
    foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
      set driver_cell port
    } else {
      incr fanout
    }
  }
  puts $out [join [list $name [format %.1f [get_property $pin slew_max]] [get_full_name $net] $driver $driver_cell $fanout [format %.1f $input_slew]] \t]
}
close $out
puts "Wrote $::env(SLEW_OUT)"
