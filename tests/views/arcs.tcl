# Arcs of the slow models against signed-off timing

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set arcs_dir $::env(ARCS_DIR)
set input_port lp_data\[0\]
set output_port pl_data\[0\]

# Time the final netlist with its parasitics and the project's constraints, as signed
# off, or with the port drivers left out as in the models
set sdc_file flow/sdc/lphy_func.sdc
set timing "Signed-off"
if {[info exists ::env(ARCS_WITHOUT_DRIVERS)] && $::env(ARCS_WITHOUT_DRIVERS)} {
  set source [open flow/sdc/lphy_func.sdc]
  set sdc_file $arcs_dir/lphy_func_without_drivers.sdc
  set handle [open $sdc_file w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $handle $line
    }
  }
  close $source
  close $handle
  set timing "No port drivers"
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $views_dir/lphy.v
link_design $top_module
read_spef $views_dir/lphy_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
puts "Timing with $sdc_file"

# Take the load from the constraints
set sdc [open flow/sdc/lphy_func.sdc]
if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]} [read $sdc] -> output_load]} {
  error "no output load in flow/sdc/lphy_func.sdc"
}
close $sdc

# Keep a full report, and split it into its launch and capture lines, each a list of
# delay, time and text
proc path_report {name args} {
  global arcs_dir timing
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set handle [open $arcs_dir/${name}_[string map {" " _} [string tolower $timing]].rpt w]
  puts $handle $text
  close $handle
  set section launch
  set report [dict create launch {} capture {} startpoint {} endpoint {} arrival {}]
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      dict set report startpoint $startpoint
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      dict set report endpoint $endpoint
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set report arrival $time
      set section capture
    } elseif {[regexp {data required time} $line]} {
      break
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time text]} {
      dict lappend report $section [list $delay $time [string trim $text]]
    }
  }
  if {[dict get $report arrival] eq ""} {
    error "no path in the report for $args"
  }
  return $report
}

proc find_line {lines pattern} {
  foreach line $lines {
    if {[regexp $pattern [lindex $line 2]]} {
      return $line
    }
  }
  error "no line matches $pattern"
}

# Read one arc's table from a Liberty file. An output arc is interpolated at the load
# that a timer at the top sees, the port's load and the model pin's own capacitance.
proc model_arc {path pin type table {load 0}} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "$path has no pin $pin"
  }
  set end [string first "\n    \}" $text $start]
  set body [string range $text $start $end]
  if {$load > 0} {
    regexp {capacitance : ([0-9.]+);} $body -> pin_load
    set load [expr {$load + $pin_load}]
  }
  foreach group [lrange [split [regsub -all {timing\(\) \{} $body "\x01"] "\x01"] 1 end] {
    if {![regexp "timing_type : $type;" $group]} {
      continue
    }
    if {![regexp "$table\\(\[^)\]*\\) \\{(\[^\}\]*)\\}" $group -> values]} {
      error "$path: $pin $type has no $table"
    }
    regexp {values\("([^"]*)"\)} $values -> numbers
    set numbers [split [string map {" " ""} $numbers] ","]
    if {![regexp {index_1\("([^"]*)"\)} $values -> index]} {
      return [lindex $numbers 0]
    }
    set index [split [string map {" " ""} $index] ","]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$load <= $high || $i == [llength $index] - 1} {
        set fraction [expr {($load - $low) / ($high - $low)}]
        set before [lindex $numbers [expr {$i - 1}]]
        return [expr {$before + $fraction * ([lindex $numbers $i] - $before)}]
      }
    }
  }
  error "$path: $pin has no $type arc"
}

# Port to register: the setup that the path asks of the port's rising edge
set report [path_report input -rise_from [get_ports $input_port]]
set launch [dict get $report launch]
set capture [dict get $report capture]
set launched [lindex [find_line $launch {input external delay}] 1]
set input_driver [lindex [find_line $launch " [string map {[ \\[ ] \\]} $input_port] \\(in\\)$"] 0]
set edge [lindex [find_line $capture {^clock \S+ \(rise edge\)}] 1]
set clock_driver [lindex [find_line $capture {\(in\)$}] 0]
set capture_pin {}
foreach line $capture {
  if {[string match "*/*" [lindex $line 2]]} {
    set capture_pin $line
  }
}
set setup [expr {-[lindex [find_line $capture {library setup time}] 0]}]
set data [expr {[dict get $report arrival] - $launched}]
set latency [expr {[lindex $capture_pin 1] - $edge}]
set signed_setup [expr {$data - $latency + $setup}]
puts [format "Setup of %s at %s: data %.1f ps after the port edge, capture clock %.1f ps, library setup %.1f ps, so %.1f ps" \
  $input_port [dict get $report endpoint] $data $latency $setup $signed_setup]
puts [format "  of which the port drivers give %.1f ps at the data port less %.1f ps at the clock port" $input_driver $clock_driver]

# Register to port: the rising output's arrival after the clock edge at the clock port
set report [path_report output -rise_to [get_ports $output_port]]
set launch [dict get $report launch]
set clock_driver [lindex [find_line $launch {\(in\)$}] 0]
set signed_output [dict get $report arrival]
puts [format "Clock to %s from %s: %.1f ps at %s fF, of which the clock port driver gives %.1f ps" \
  $output_port [dict get $report startpoint] $signed_output $output_load $clock_driver]

# The same arcs from each model
puts ""
puts [format "%-40s %16s %12s %12s" Arc $timing Model "No derates"]
set model $views_dir/lphy_slow.lib
set plain $arcs_dir/lphy_slow.lib
puts [format "%-40s %16.1f %12.1f %12.1f" "$input_port setup, rising" $signed_setup \
  [model_arc $model $input_port setup_rising rise_constraint] [model_arc $plain $input_port setup_rising rise_constraint]]
puts [format "%-40s %16.1f %12.1f %12.1f" "$output_port from clk_core, rising, $output_load fF" $signed_output \
  [model_arc $model $output_port rising_edge cell_rise $output_load] [model_arc $plain $output_port rising_edge cell_rise $output_load]]
