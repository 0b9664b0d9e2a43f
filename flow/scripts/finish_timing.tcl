# Final timing of one mode

source flow/scripts/corners.tcl
read_db $build_dir/final.odb
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
set sdc_file flow/sdc/lphy_$mode.sdc
source flow/scripts/read_sdc.tcl
source flow/scripts/global_route_report.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Report the worst paths and the limit violations at each corner
foreach corner {slow fast} {
  set report $build_dir/final_${mode}_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators >> $report
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "Final %s at %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
}
report_clock_slack "Final $mode"
