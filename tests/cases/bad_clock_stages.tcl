# Clock path through a logic gate for the stage report

# Start from the clock tree stage's database
source flow/scripts/load.tcl
read_db $build_dir/11_cts.odb
set block [ord::get_db_block]

# Clock the first transmit data register through an AND gate, whose other input is
# tied high, so that its clock path holds a cell that is no clock buffer or gate
set register [$block findInst {tx_data\[0\]_reg}]
if {$register eq "NULL"} {
  set register [$block findInst {tx_data[0]_reg}]
}
set clock_pin [$register findITerm CLK]
set leaf_net [$clock_pin getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] bad_clock_and]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] bad_clock_tie]
$gate setLocation {*}[$register getLocation]
$tie setLocation {*}[$register getLocation]
$gate setPlacementStatus PLACED
$tie setPlacementStatus PLACED
set gated [odb::dbNet_create $block bad_clock_gated]
set high [odb::dbNet_create $block bad_clock_high]
$clock_pin disconnect
[$gate findITerm A] connect $leaf_net
[$tie findITerm H] connect $high
[$gate findITerm B] connect $high
[$gate findITerm Y] connect $gated
$clock_pin connect $gated
puts "Clocked [$register getName] through [$gate getName]"

write_db $build_dir/bad_clock_stages.odb
