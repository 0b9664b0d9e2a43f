# Detailed routing

source flow/scripts/corners.tcl
read_db $build_dir/12_global_route.odb
source flow/scripts/detail_route_count.tcl
set block [ord::get_db_block]

# Fill the rows first, so that the router sees the M1 of the decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on the global routing guides
set_thread_count $route_threads
detailed_route -output_drc $build_dir/13_route_drc.rpt -verbose 1
set_thread_count $threads

# Keep going with any violation left, so that sign-off sees and counts every one
set violations [count_violations $build_dir/13_route_drc.rpt]
puts "Routing violations after detailed routing: $violations"
report_design_area
puts "Instances after detailed routing: [llength [$block getInsts]]"

source flow/scripts/detail_route_names.tcl

# Save the database before extraction, which drops the router's patches
write_db $build_dir/13_detail_route.odb

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/13_detail_route.spef
set ::clock_tree_built 1
set parasitics [dict create slow $build_dir/13_detail_route.spef fast $build_dir/13_detail_route.spef]
source flow/scripts/read_sdc.tcl
source flow/scripts/global_route_report.tcl
report_clock_slack "Detail route"
write_clock_paths $build_dir/13_detail_route_timing.rpt
