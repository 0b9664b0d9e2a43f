# Final timing of one mode at one corner

# Time one corner a session, with the extracted wires read before the constraints, as
# sign-off does, so that the port budgets count from the same reference register
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set flow_corners [list $corner]
source flow/scripts/corners.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set sdc_file flow/sdc/lphy_$mode.sdc
set parasitics [dict create $corner $build_dir/final_$corner.spef]
source flow/scripts/read_sdc.tcl

# Report the worst paths and the limit violations
set report $build_dir/final_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
puts [format "Final %s at %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
foreach clock {clk_core clk_rx clk_sb} {
  set lines [list]
  foreach {check delay} {setup max hold min} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1] 0] slack]
    set failing [llength [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    lappend lines [format "%s %.1f ps on %d failing endpoints" $check $worst $failing]
  }
  puts "Final $mode on $clock at $corner: [join $lines {, }]"
}
