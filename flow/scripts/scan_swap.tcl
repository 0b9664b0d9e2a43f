# Scan flop swap

source flow/scripts/load.tcl
read_db $build_dir/6_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]

# Tie SI and SE low until the chains are stitched after placement
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net

# Replace every plain flop by SDFHx1 under its own name, keeping D, CLK and QN
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQNx* $master_name]} {
    continue
  }

  # Keep the reset synchronizers' plain stages out of the chains
  if {[string match *_reset.stage* [$inst getName]]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  incr swapped
}
global_connect
puts "Swapped $swapped flops to $scan_flop"

write_db $build_dir/7_scan_swap.odb
