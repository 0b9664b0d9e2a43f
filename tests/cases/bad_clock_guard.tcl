# Clock tree guard on a changed clock net

source flow/scripts/load.tcl
source flow/scripts/clock_guard.tcl
read_db $build_dir/10_place.odb
source flow/scripts/read_sdc.tcl
set block [ord::get_db_block]

# Take the clk_core net as the tree, and expect no change to pass
set net [[$block findBTerm clk_core] getNet]
$net setSigType CLOCK
set before [clock_snapshot]
if {[catch {check_clock_tree $before "Unchanged tree"} message]} {
  puts "FAIL the guard stopped on an unchanged tree: $message"
  exit 1
}

# Split one register off the clock net, and expect the guard to stop
set load [lindex [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] 0]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_full_name $load]] -buffer_name bad_split -net_name bad_split_net
if {[catch {check_clock_tree $before "Split tree"} message]} {
  puts "Caught: $message"
  exit 0
}
puts "FAIL the guard passed a split clock net"
exit 1
