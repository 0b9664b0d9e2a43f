# Repair, detailed placement and placed timing

source flow/scripts/load.tcl
read_db $build_dir/9_scan_stitch.odb
source flow/scripts/read_sdc.tcl
set_dont_use $placement_dont_use_cells
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# Buffer the ports, including the scan and test inputs that case analysis hides from buffer_ports
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -load_pins $loads -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout. The estimate of a net's capacitance scatters
# about the extracted value and reads low on long nets, so the repair keeps 10% of
# the limits in hand.
repair_design -slew_margin 10 -cap_margin 10

# Legalize and connect the new cells' supplies. Cells are not mirrored, because
# optimize_mirroring flipped a different set of cells on each run from one database.
global_connect
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner with ideal clocks and no insertion delay
estimate_parasitics -placement
set report $build_dir/10_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report

# Sum the setup slack of every endpoint by capturing clock
foreach clock {clk_core clk_rx clk_sb} {
  set endpoints $build_dir/10_place_$clock.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -format end > $endpoints
  set handle [open $endpoints]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $handle
  puts [format "Placed setup on %s: WNS %s ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $failing]
}
report_design_area
puts "Placed instances: [llength [$block getInsts]]"

# Save a picture of the placed design, without the supply nets
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png

write_db $build_dir/10_place.odb
