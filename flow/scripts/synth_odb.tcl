# Netlist database and constraint check

source flow/scripts/load.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $top_module
source flow/scripts/read_sdc.tcl
source flow/scripts/check_constraints.tcl

write_db $build_dir/1_synth.odb
