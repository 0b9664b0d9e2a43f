# Fill, final views and final timing

source flow/scripts/corners.tcl
read_db $build_dir/14_eco.odb
set block [ord::get_db_block]

# Fill the rows that are still open with fillers alone, because decap cells placed
# after routing can break the spacing to wires, and connect every supply pin
set cells_before [llength [$block getInsts]]
filler_placement [lsearch -all -inline $fill_cells FILLER*]
puts "Fill cells added at finish: [expr {[llength [$block getInsts]] - $cells_before}]"
global_connect
check_placement -verbose
report_design_area
puts "Final instances: [llength [$block getInsts]]"

source flow/scripts/detail_route_names.tcl

# Give the port terminals and their nets the bus bit names of the RTL's ports, as
# lp_data[0] for the escaped lp_data\[0\] of the flow's bit-port netlist, so that a
# netlist written from the database declares buses
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\\\[([0-9]+)\\\]$} $name -> base bit]} {
    set bus_name "$base\[$bit\]"
    $bterm rename $bus_name
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] eq $name && [$block findNet $bus_name] eq "NULL"} {
      $net rename $bus_name
    }
    incr renamed
  }
}
puts "Renamed $renamed port bits to bus bits"

# Write the database and the DEF for streaming
write_db $build_dir/15_finish.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Extract parasitics; the kit has one set of rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_slow.spef
file copy -force $build_dir/final_slow.spef $build_dir/final_fast.spef

# Write the netlist and the abstract in a session of their own
set output [exec openroad -no_init -no_splash -exit flow/scripts/finish_views.tcl 2>@1]
foreach line [split $output "\n"] {
  if {[string match Wrote* $line]} {
    puts $line
  }
}

# Report each mode and corner in a session of its own
foreach mode {func shift} {
  foreach corner {slow fast} {
    set ::env(TIMING_MODE) $mode
    set ::env(TIMING_CORNER) $corner
    set output [exec openroad -no_init -no_splash -exit flow/scripts/finish_timing.tcl 2>@1]
    foreach line [split $output "\n"] {
      if {[string match Final* $line]} {
        puts $line
      }
    }
  }
}

# Save a picture of the whole block without the supply grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1280 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png
