# Estimated parasitics of the routed design

# Writes the placement and global-route estimates of every net of the global-route
# database, or the routed wires of the detailed route, to RC_OUT
source flow/scripts/load.tcl
set output $::env(RC_OUT)
if {$::env(RC_STAGE) eq "estimate"} {
  read_db $build_dir/12_global_route.odb
  source flow/scripts/read_sdc.tcl
  estimate_parasitics -placement -spef_file $output/placement.spef
  estimate_parasitics -global_routing -spef_file $output/global_route.spef
} else {
  read_db $build_dir/13_detail_route.odb
  write_def $output/route.def
}
