# Macro clock window from the routed paths

source flow/settings.tcl
source flow/scripts/cts_balance.tcl
set_thread_count 2

# Print each pin as it is measured, also through a pipe
fconfigure stdout -buffering line

set corner SS
if {[info exists ::env(MACRO_WINDOW_CORNER)]} {
  set corner $::env(MACRO_WINDOW_CORNER)
}
set run_dir $build_dir
if {[info exists ::env(MACRO_WINDOW_BUILD)]} {
  set run_dir $::env(MACRO_WINDOW_BUILD)
}
set database $run_dir/15_finish.odb
if {[info exists ::env(MACRO_WINDOW_ODB)]} {
  set database $::env(MACRO_WINDOW_ODB)
}
set report_dir build/macro_window
if {[info exists ::env(MACRO_WINDOW_REPORTS)]} {
  set report_dir $::env(MACRO_WINDOW_REPORTS)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc could_not_run {message} {
  puts "FAIL could not run: $message"
  exit 1
}

# Pick the corner's cell libraries and parasitics. The finish stage extracts the wires
# once and writes them under both corner names, so TT reads the slow file.
puts "Timing the macro paths of $database at $corner"
if {$corner ni {SS TT FF}} {
  could_not_run "no corner $corner, only SS, TT and FF"
}
set spef $run_dir/final_[expr {$corner eq "FF" ? "fast" : "slow"}].spef
set libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach file [concat $database $spef $libs $macro_libs] {
  if {![file exists $file]} {
    could_not_run "$file does not exist"
  }
}

# Read the cells, then the macros with their typical-only view
suppress_message STA 1212
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Read the parasitics before the constraints, which measure the clock arrival at the
# port registers, and again after them, because the timer keeps the reduced wire
# models that it made for that measurement
read_spef $spef
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts [format "Worst setup %.1f ps, worst hold %.1f ps over the block" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst path into a list of macro inputs, with the hold buffers on it
proc worst_into {inputs side} {
  set worst {}
  set buffered 0
  foreach input $inputs {
    set end [lindex [find_timing_paths -to $input -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} {
      continue
    }
    set slack [get_property $end slack]
    lassign [hold_buffers $end] count delay
    if {![dict exists $worst slack] || $slack < [dict get $worst slack]} {
      set worst [dict create slack $slack input $input from [get_full_name [get_property $end startpoint]] \
        port [[get_property $end startpoint] is_top_level_port] buffers $count buffer_delay $delay]
    }
    set bare [expr {$slack - $delay}]
    if {![dict exists $worst bare] || $bare < [dict get $worst bare]} {
      dict set worst bare $bare
    }
    incr buffered [expr {$count > 0}]
  }
  if {[dict size $worst]} {
    dict set worst buffered $buffered
  }
  return $worst
}

# Worst path out of a macro clock pin
proc worst_from {pin side} {
  set end [lindex [find_timing_paths -from $pin -path_delay $side -group_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  return [dict create slack [get_property $end slack] to [get_full_name [get_property $end endpoint]]]
}

# Count the buffers that hold repair put on a path, by the name that it gives them, and
# add up their delay
proc hold_buffers {end} {
  set count 0
  set delay 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {![string match hold* [get_name $cell]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set delay [expr {$delay - [get_property $point arrival]}]
    } else {
      set delay [expr {$delay + [get_property $point arrival]}]
      incr count
    }
  }
  return [list $count $delay]
}

# Split the worst hold path into a macro input into launch, data and capture. Take
# everything from the path before asking for any arrival, which may free the path.
proc hold_parts {input} {
  set end [lindex [find_timing_paths -to $input -path_delay min -group_path_count 1] 0]
  set points [get_property $end points]
  set start [get_property [lindex $points 0] arrival]
  set launch_pins [lrange [[$end path] pins] [llength $points] end]
  set capture_path [$end target_clk_path]
  set capture_pins [$capture_path pins]
  set capture [sta::time_sta_ui [$capture_path arrival]]
  set margin [sta::time_sta_ui [$end margin]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  lassign [hold_buffers $end] count delay
  set launch [get_property [lindex $launch_pins 0] arrival_min_rise]

  # Credit the pessimism at the last clock pin that launch and capture share
  set credit 0.0
  foreach pin $capture_pins {
    if {$pin in $launch_pins} {
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      break
    }
  }
  return [dict create launch $launch clock_to_q [expr {$start - $launch}] wire [expr {$arrival - $start - $delay}] \
    capture $capture credit $credit uncertainty [expr {$required - $capture - $margin + $credit}] hold $margin]
}

# Find the macro clock pins, each with its inputs, outputs and launching registers
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin [get_pins [$inst getName]/$name]
    if {![$iterm isInputSignal] || ![get_property [$pin liberty_port] is_clock]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "setup"} {
        lappend inputs [$edge to_pin]
      } elseif {[$edge role] eq "Reg Clk to Q"} {
        lappend outputs [$edge to_pin]
      }
    }
    lappend macro_pins [dict create pin $pin inst $inst name $name inputs $inputs outputs $outputs]
  }
}
if {![llength $macro_pins]} {
  fail "no macro clock pin found"
}
puts "Found [llength $macro_pins] macro clock pins"

# Take the mean delay of the flow's clock delay buffers in the tree as the step of
# offset, since the flow sets each macro's offset by adding or taking out such buffers
set delay_step {}
set delay_buffers 0
foreach cell [get_cells -filter "ref_name == $clock_delay_buffer"] {
  set input [get_pins [get_full_name $cell]/A]
  set output [get_pins [get_full_name $cell]/Y]
  if {![llength [get_property $output clocks]]} {
    continue
  }
  incr delay_buffers
  foreach edge [get_timing_edges -from $input -to $output] {
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] eq "rise"} {
        lappend delay_step [sta::time_sta_ui [lindex [$edge arc_delays $arc] end]]
      }
    }
  }
}
if {![llength $delay_step]} {
  could_not_run "no $clock_delay_buffer in the clock trees to measure a step of offset"
}
set delay_step [mean $delay_step]
puts [format "Step of offset: %.2f ps, the mean of %d clock delay buffers before derating" $delay_step $delay_buffers]

# Offset and worst slacks of one macro clock pin
proc measure {entry} {
  set pin [dict get $entry pin]
  set registers [dict get $entry registers]
  set launch [mean [lmap register $registers {late_arrival $register}]]
  set figures [dict create offset [expr {$launch - [late_arrival $pin]}]]
  foreach side {max min} {
    dict set figures into_$side [worst_into [dict get $entry inputs] $side]
    dict set figures from_$side [worst_from $pin $side]
  }
  return $figures
}

# Add one step to the macro clock pin's own buffer, measure again and put the buffer
# back. Every arc of the buffer is assigned, so its restored delays stay fixed.
proc offset_step {entry} {
  global delay_step
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [dict get $entry pin]] -filter "direction == output"] 0]
  set buffer [get_cells -of_objects $driver]
  if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
    return {}
  }
  set input [get_pins [get_full_name $buffer]/A]
  set delays {}
  foreach edge [get_timing_edges -from $input -to $driver] {
    foreach arc [$edge timing_arcs] {
      lassign [$edge arc_delays $arc] early late
      lappend delays [$arc to_edge_name] [sta::time_sta_ui $early] [sta::time_sta_ui $late]
    }
  }
  foreach {edge early late} $delays {
    set_assigned_delay -cell -$edge -min -from $input -to $driver [expr {$early + $delay_step}]
    set_assigned_delay -cell -$edge -max -from $input -to $driver [expr {$late + $delay_step}]
  }
  set after [measure $entry]
  foreach {edge early late} $delays {
    set_assigned_delay -cell -$edge -min -from $input -to $driver $early
    set_assigned_delay -cell -$edge -max -from $input -to $driver $late
  }
  return [list [get_full_name $buffer] $after]
}

proc format_slack {figures key} {
  if {![dict exists $figures $key slack]} {
    return "none"
  }
  return [format %+.1f [dict get $figures $key slack]]
}

file mkdir $report_dir
set table [open $report_dir/macro_window_$corner.tsv w]
puts $table "# Written by tests/clock/macro_window.tcl at $corner from $database"
puts $table [join {pin clock registers offset step_buffer step_delay step_offset \
  into_setup into_setup_from into_setup_per_ps into_hold into_hold_from into_hold_per_ps \
  hold_buffers hold_buffer_delay into_hold_bare buffered_inputs \
  launch clock_to_q wire capture credit uncertainty hold \
  from_setup from_setup_to from_setup_per_ps from_hold from_hold_to from_hold_per_ps} \t]

# Measure each macro clock pin, then again one step later
foreach entry $macro_pins {
  set pin [dict get $entry pin]
  set label [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    fail "$label is not clocked, so it yields no path"
    continue
  }
  set registers [launching_registers [[dict get $entry inst] getName] [dict get $entry name]]
  if {![llength $registers]} {
    fail "$label samples no register"
    continue
  }
  dict set entry registers $registers
  set clock [get_name [lindex $clocks 0]]
  set figures [measure $entry]

  # Every pin must have paths into its inputs, and a read clock out of its outputs too
  set keys {into_max into_min}
  if {[llength [dict get $entry outputs]]} {
    lappend keys from_max from_min
  }
  set missing {}
  foreach key $keys {
    if {![dict exists $figures $key slack]} {
      lappend missing $key
    }
  }
  if {[llength $missing]} {
    fail "$label yields no path for [join $missing {, }]"
    continue
  }
  foreach key {into_max into_min} {
    if {[dict get $figures $key port]} {
      fail "$label: the worst $key path starts at port [dict get $figures $key from], not a register"
    }
  }

  # Slack change per ps of offset, from one step on the pin's own buffer
  set stepped [offset_step $entry]
  if {![llength $stepped]} {
    fail "$label is not driven by a buffer"
    continue
  }
  lassign $stepped buffer after
  set step [expr {[dict get $after offset] - [dict get $figures offset]}]
  if {abs($step) < 0.1} {
    fail [format "%s moved %.2f ps with a step on its buffer %s, too little to measure" $label $step $buffer]
    continue
  }
  set per_ps {}
  foreach key {into_max into_min from_max from_min} {
    if {[dict exists $figures $key slack]} {
      dict set per_ps $key [format %.3f [expr {([dict get $after $key slack] - [dict get $figures $key slack]) / $step}]]
    } else {
      dict set per_ps $key ""
    }
  }
  set into_hold [dict get $figures into_min]
  set parts [hold_parts [dict get $into_hold input]]
  puts [format "Macro clock %s (%s): %.1f ps early against %d registers; into setup %s, hold %s (%d hold buffers, %.1f ps; %d inputs buffered); out of setup %s, hold %s" \
    $label $clock [dict get $figures offset] [llength $registers] [format_slack $figures into_max] [format_slack $figures into_min] \
    [dict get $into_hold buffers] [dict get $into_hold buffer_delay] [dict get $into_hold buffered] [format_slack $figures from_max] [format_slack $figures from_min]]
  puts [format "  a step on %s moves it %+.1f ps; per ps of offset: into setup %s, hold %s; out of setup %s, hold %s" \
    $buffer $step [dict get $per_ps into_max] [dict get $per_ps into_min] [dict get $per_ps from_max] [dict get $per_ps from_min]]
  puts [format "  worst hold into it: launch %.1f + clock to Q %.1f + wire %.1f + hold buffers %.1f against capture %.1f - credit %.1f + uncertainty %.1f + hold %.1f" \
    [dict get $parts launch] [dict get $parts clock_to_q] [dict get $parts wire] [dict get $into_hold buffer_delay] \
    [dict get $parts capture] [dict get $parts credit] [dict get $parts uncertainty] [dict get $parts hold]]

  set row [list $label $clock [llength $registers] [format %.2f [dict get $figures offset]] $buffer [format %.2f $delay_step] [format %.2f $step]]
  foreach key {into_max into_min} {
    lappend row [format %.2f [dict get $figures $key slack]] [dict get $figures $key from] [dict get $per_ps $key]
  }
  lappend row [dict get $into_hold buffers] [format %.2f [dict get $into_hold buffer_delay]] [format %.2f [dict get $into_hold bare]] \
    [dict get $into_hold buffered]
  foreach part {launch clock_to_q wire capture credit uncertainty hold} {
    lappend row [format %.2f [dict get $parts $part]]
  }
  foreach key {from_max from_min} {
    if {[dict exists $figures $key slack]} {
      lappend row [format %.2f [dict get $figures $key slack]] [dict get $figures $key to] [dict get $per_ps $key]
    } else {
      lappend row "" "" ""
    }
  }
  puts $table [join $row \t]
}
close $table
puts "Wrote $report_dir/macro_window_$corner.tsv"

if {$failures} {
  puts "$failures macro window checks failed at $corner"
  exit 1
}
puts "Every macro clock pin has its paths at $corner"
