# Timing summary by clock

# Print setup at the slow corner and hold at the fast corner for each clock, with the
# worst slack, the total of the negative slacks and the failing endpoints
proc report_clock_slack {stage} {
  foreach clock {clk_core clk_rx clk_sb} {
    foreach {check delay corner} {setup max slow hold min fast} {
      set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0] slack]
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      puts [format "%s %s on %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $check $clock $corner $worst $total $failing]
    }
  }
}

# Write the worst paths of each clock, setup at the slow corner and hold at the fast one
proc write_clock_paths {file} {
  set handle [open $file w]
  close $handle
  foreach clock {clk_core clk_rx clk_sb} {
    report_checks -path_group $clock -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $file
    report_checks -path_group $clock -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} >> $file
  }
}
