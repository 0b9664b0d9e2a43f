# Port arcs timed alike in the block and in a top made of its models

# Clock of each port group
set group_clocks {pl_ clk_core tx_ clk_core sb_tx_ clk_sb lp_ clk_core rx_ clk_rx sb_rx_ clk_sb}
set output_groups {pl_ tx_ sb_tx_}
set input_groups {lp_ rx_ sb_rx_}

# Registered ports listed in the table, rising and falling. Every port of the groups
# is compared too.
set listed_outputs {pl_data[0] pl_data[511] pl_valid pl_trdy pl_state_sts[0] pl_cfg[0]
  tx_data[0] tx_data[543] tx_valid[0] tx_clk_en tx_lane_en[33] sb_tx_data sb_tx_valid}
set listed_inputs {lp_data[0] lp_data[511] lp_valid lp_irdy lp_stallack lp_cfg[0]
  rx_data[0] rx_data[543] rx_valid[15] sb_rx_data sb_rx_valid}

proc port_group {name} {
  global group_clocks
  foreach {prefix clock} $group_clocks {
    if {[string match $prefix* $name]} {
      set match $prefix
    }
  }
  if {![info exists match]} {
    error "port $name is in no compared group"
  }
  return $match
}

proc port_clock {name} {
  global group_clocks
  return [dict get $group_clocks [port_group $name]]
}

# List the ports of the compared groups in one direction
proc group_ports {prefixes direction} {
  set names {}
  foreach prefix $prefixes {
    foreach port [get_ports -quiet $prefix*] {
      if {[get_property $port direction] eq $direction && [port_group [get_full_name $port]] eq $prefix} {
        lappend names [get_full_name $port]
      }
    }
  }
  return [lsort -unique $names]
}

# Budget every compared port by zero from its clock, with no reference pin. Then the
# path of least slack at a port is its earliest or latest one, since no pessimism
# removal differs between paths.
proc budget_ports {outputs inputs} {
  foreach name $outputs {
    set_output_delay 0 -clock [port_clock $name] [get_ports $name]
  }
  foreach name $inputs {
    set_input_delay 0 -clock [port_clock $name] [get_ports $name]
  }
}

# Clock to output at every output, as a dict of port and edge to the min and max arrival
# with its startpoint
proc output_arcs {outputs} {
  set clocks {}
  foreach name $outputs {
    dict lappend clocks [port_clock $name] $name
  }
  set arcs {}
  dict for {clock_name names} $clocks {
    set clock [get_clocks $clock_name]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set ports [get_ports $names]
    foreach transition {rise fall} {
      foreach min_max {min max} {
        foreach path_end [find_timing_paths -path_delay $min_max -rise_from $clock -${transition}_to $ports \
                            -endpoint_path_count 1 -group_path_count [llength $names]] {
          set name [get_full_name [get_property $path_end endpoint]]
          set delay [expr {[get_property [$path_end path] arrival] - $edge}]
          set startpoint [get_full_name [get_property $path_end startpoint]]
          dict set arcs [list $name $transition] $min_max [list $delay $startpoint]
        }
      }
    }
  }
  return $arcs
}

# Hold and setup of an input's edge against its clock, the most that any register
# asks: hold from early data and the late clock, setup from late data and the early clock
proc input_arc {name transition min_max} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $min_max -${transition}_from [get_ports $name] \
                      -endpoint_path_count 1 -group_path_count 1] {
    if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
      continue
    }
    set points [get_property $path_end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    if {$min_max eq "max"} {
      set value [expr {$data - $clock + $margin}]
    } else {
      set value [expr {$clock - $data + $margin}]
    }
    if {$worst eq "" || $value > [lindex $worst 0]} {
      set worst [list $value [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# Hold and setup of every input edge from its slacks. With the port at zero from its
# clock and no uncertainty, the hold is the hold slack negated, and the setup is the
# period less the setup slack.
proc input_slack_arcs {inputs} {
  set arcs {}
  foreach name $inputs {
    set period [get_property [get_clocks [port_clock $name]] period]
    foreach transition {rise fall} {
      set hold [get_property [get_ports $name] slack_min_$transition]
      set setup [get_property [get_ports $name] slack_max_$transition]
      if {[string is double -strict $hold] && [string is double -strict $setup] && abs($hold) < 1e6 && abs($setup) < 1e6} {
        dict set arcs [list $name $transition] [list [expr {-$hold}] [expr {$period - $setup}]]
      }
    }
  }
  return $arcs
}
