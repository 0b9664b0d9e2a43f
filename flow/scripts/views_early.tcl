# Early timing model of one corner

# Read this corner's cells alone, without the derated copies, since the derates are
# set as in sign-off below
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set model_dir $build_dir/model_$corner
set views_dir $::env(VIEWS_DIR)
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db $build_dir/final.odb

# Keep the derates of the func constraints and drop the port drivers and loads, as in
# the late model. The port budgets go too and are set again from the clock alone,
# because with their reference pins the path of least slack at a port is not always
# its earliest one, once pessimism removal differs between registers. The clock
# uncertainty goes as well, since a model arc leaves it to the top.
set source [open flow/sdc/lphy_func.sdc]
set sdc_file $model_dir/lphy_early.sdc
set handle [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(set_driving_cell|set_load|set_input_delay|set_output_delay|set_clock_uncertainty) } $line]} {
    puts $handle $line
  }
}
close $source
close $handle
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
read_spef $build_dir/final_$corner.spef

# List the late model's output arcs with their load axes, and its hold arcs
set late_file $views_dir/lphy_$corner.lib
set handle [open $late_file]
set late_lines [split [read $handle] "\n"]
close $handle
set outputs {}
set holds {}
set capacitance {}
set pin {}
set direction {}
foreach line $late_lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set direction {}
  } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
    set pin {}
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$direction eq "output"} {
      if {$type ni {rising_edge falling_edge}} {
        error "$late_file: $pin has a $type arc, which the early model cannot rebuild"
      }
      if {[dict exists $outputs $pin]} {
        error "$late_file: $pin has more than one arc"
      }
      dict set outputs $pin [dict create clock $related type $type]
    } elseif {$type eq "hold_falling"} {
      error "$late_file: $pin has a hold arc to a falling clock edge, which the early model cannot rebuild"
    } elseif {$type eq "hold_rising"} {
      lappend holds [list $pin $related $type]
    }
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index] && [dict exists $outputs $pin]} {
    dict set outputs $pin index [split [string map {" " ""} $index] ","]
  }
}
if {![dict size $outputs] || ![llength $holds]} {
  error "$late_file has no output or no hold arcs"
}
puts "Rebuilding [dict size $outputs] output arcs and [llength $holds] hold arcs of [file tail $late_file] from early paths"

# Budget the ports from their clocks
dict for {name arc} $outputs {
  set_output_delay 0 -clock [get_clocks [dict get $arc clock]] -add_delay [get_ports $name]
}
foreach hold $holds {
  lassign $hold name clock_name
  set_input_delay 0 -clock [get_clocks $clock_name] -add_delay [get_ports $name]
}

# Group the output arcs by clock edge
set groups {}
dict for {name arc} $outputs {
  dict lappend groups [list [dict get $arc clock] [dict get $arc type]] $name
}

# Time the earliest arrival at each output and its slew at each point of the load
# axis. A timer at the top adds the pin's own capacitance to its load, so the port is
# loaded with the rest. Points below the pin's capacitance are extrapolated afterwards.
set points [llength [dict get [lindex [dict values $outputs] 0] index]]
set early {}
for {set point 0} {$point < $points} {incr point} {
  dict for {name arc} $outputs {
    set load [expr {[lindex [dict get $arc index] $point] - [dict get $capacitance $name]}]
    set_load [expr {max($load, 0.0)}] [get_ports $name]
  }
  dict for {group names} $groups {
    lassign $group clock_name type
    set clock [get_clocks $clock_name]
    set rising [expr {$type eq "rising_edge"}]
    set edge [sta::time_sta_ui [lindex [$clock waveform] [expr {$rising ? 0 : 1}]]]
    set ports [get_ports $names]
    foreach transition {rise fall} {
      set found 0
      foreach path_end [find_timing_paths -path_delay min [expr {$rising ? "-rise_from" : "-fall_from"}] $clock \
                          -${transition}_to $ports -endpoint_path_count 1 -group_path_count [llength $names]] {
        set name [get_full_name [get_property $path_end endpoint]]
        set arrival [expr {[get_property [$path_end path] arrival] - $edge}]
        set slew [get_property [get_ports $name] slew_min_$transition]
        dict lappend early [list $name $transition] [list $arrival $slew]
        incr found
      }
      if {$found != [llength $names]} {
        error "[expr {[llength $names] - $found}] of the $clock_name $type outputs have no early $transition path"
      }
    }
  }
}

# Extrapolate the points below the pin's capacitance from the next two
foreach key [dict keys $early] {
  set name [lindex $key 0]
  set index [dict get $outputs $name index]
  set values [dict get $early $key]
  set first 0
  while {[lindex $index $first] < [dict get $capacitance $name]} {
    incr first
  }
  if {$first > $points - 2} {
    error "$name: pin capacitance beyond the load axis of its arc"
  }
  set low [lindex $values $first]
  set high [lindex $values [expr {$first + 1}]]
  set x0 [lindex $index $first]
  set x1 [lindex $index [expr {$first + 1}]]
  for {set point 0} {$point < $first} {incr point} {
    set step [expr {([lindex $index $point] - $x0) / ($x1 - $x0)}]
    lset values $point [lmap a $low b $high {expr {$a + $step * ($b - $a)}}]
  }
  dict set early $key $values
}

# Take the hold that each input edge asks of the clock from its slack, the late clock
# and the library hold time less the early data at the register that asks most. With
# the port at zero from its clock and no uncertainty, that hold is the slack negated.
set hold_values {}
foreach hold $holds {
  lassign $hold name clock_name type
  if {[llength [lsearch -all -index 0 $holds $name]] > 1} {
    error "$name has hold arcs to more than one clock, which its slack cannot tell apart"
  }
  foreach transition {rise fall} {
    set slack [get_property [get_ports $name] slack_min_$transition]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "$name has no early $transition path to $clock_name"
    }
    dict set hold_values $hold $transition [expr {-$slack}]
  }
}

# Write the late model with its output tables and hold values replaced by the early ones
set tables {cell_rise {rise 0} rise_transition {rise 1} cell_fall {fall 0} fall_transition {fall 1}}
set constraints {rise_constraint rise fall_constraint fall}
set lines {}
set replaced 0
set pin {}
set related {}
set type {}
set table {}
foreach line $late_lines {
  if {[regexp {^library \((\w+)\)} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related {}
    set type {}
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
    set arc [list $pin $related $type]
    if {[dict exists $outputs $pin] && [dict exists $tables $table]} {
      lassign [dict get $tables $table] transition column
      set numbers [lmap value [dict get $early [list $pin $transition]] {format %.5f [lindex $value $column]}]
      set line "${indent}values(\"[join $numbers ,]\");"
      incr replaced
    } elseif {[dict exists $hold_values $arc] && [dict exists $constraints $table]} {
      set value [dict get $hold_values $arc [dict get $constraints $table]]
      set line [format "%svalues(\"%.5f\");" $indent $value]
      incr replaced
    }
  }
  lappend lines $line
}
set expected [expr {4 * [dict size $outputs] + 2 * [llength $holds]}]
if {$replaced != $expected} {
  error "replaced $replaced tables of the $expected in the early arcs"
}
set handle [open $views_dir/lphy_${corner}_early.lib w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "Wrote the $corner early timing model lphy_${corner}_early.lib"
