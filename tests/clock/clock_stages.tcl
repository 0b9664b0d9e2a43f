# Clock path stages

set database build/lphy/11_cts.odb
source tests/clock/clock_setup.tcl
set clock clk_core
if {[info exists ::env(CLOCK_STAGES_CLOCK)]} {
  set clock $::env(CLOCK_STAGES_CLOCK)
}

# Name the tap buffers and their clones: the last level of the H-tree, not the
# cluster buffers below. A clone shares its net's name at the clock stage, and the
# detailed route renames such a cell with "_cell" appended.
set tap_pattern "^${clock}_tap(_(west|east|south|north))+\[0-9\]*(_clone(_cell)?)?\$"
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the cells from the clock port down to a net's driver, each a clock buffer,
# inverter or gate; the answers are kept by net, since most nets are shared
set cells_above [dict create]
proc cells_above {net} {
  global cells_above clock
  set name [$net getName]
  if {[dict exists $cells_above $name]} {
    return [dict get $cells_above $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock} {
      dict set cells_above $name {}
      return {}
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $name has no driving cell and is not the $clock port"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    BUF* - INV* {set input A}
    ICG* {set input CLK}
    default {error "net $name is driven by $master ([$inst getName]), not a clock buffer, inverter or gate"}
  }
  if {[dict size $cells_above] > 100000 || [info level] > 60} {
    error "net $name lies more than 60 cells below the $clock port, in a loop"
  }
  set upper [[$inst findITerm $input] getNet]
  if {$upper eq "NULL"} {
    error "[$inst getName]/$input is not connected"
  }
  set cells [concat [cells_above $upper] [list [list $inst $input]]]
  dict set cells_above $name $cells
  return $cells
}

source tests/clock/layer_lengths.tcl

# Describe a net's wire: routed length by layer, else a spanning tree of its pins
# with the estimate's M6
proc wire_text {net} {
  global dbu
  set lengths [layer_lengths $net]
  if {[llength $lengths]} {
    return [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]}] ", "]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [location $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set joined [list [lindex $points 0]]
  set open [lrange $points 1 end]
  set total 0.0
  while {[llength $open]} {
    set best ""
    foreach candidate $open {
      foreach point $joined {
        set length [distance $candidate $point]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $candidate]
        }
      }
    }
    set total [expr {$total + [lindex $best 0]}]
    lappend joined [lindex $best 1]
    set open [lsearch -all -inline -not -exact $open [lindex $best 1]]
  }
  return [format "M6 %.1f estimate" $total]
}

proc input_count {net} {
  return [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
}

# Print a register's clock path stage by stage, late or early, with each cell's
# delay, the wire after it and the net's loads; return the parts' delays: port to
# tap input, tap buffer, balancing buffers, gates and the other cells below the tap
proc report_path {pin register side} {
  global clock block tap_pattern
  set property [expr {$side eq "late" ? "arrival_max" : "arrival_min"}]
  set iterm [sta::sta_to_db_pin $pin]
  set cells [cells_above [$iterm getNet]]
  set edge rise
  set edges {}
  foreach entry [lreverse $cells] {
    if {[string match INV* [[[lindex $entry 0] getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set edges [linsert $edges 0 $edge]
  }
  set port_pin [sta::get_port_pin [get_ports $clock]]
  set start [get_property $port_pin ${property}_[expr {[llength $edges] ? [lindex $edges 0] : "rise"}]]
  puts [format "%s path to %s (%s), %s arrivals at slow" [string totitle $side] [get_full_name $pin] $register $side]
  puts [format "  %-2s %-44s %-22s %8s %8s %6s  %s" # Cell Master Cell Wire Loads "Wire after (um)"]
  puts [format "  %-2s %-44s %-22s %8s %8.1f %6d  %s" 0 "$clock port" "" "" \
    [expr {[get_property [iterm_pin [[lindex $cells 0 0] findITerm [lindex $cells 0 1]]] ${property}_[lindex $edges 0]] - $start}] \
    [input_count [[$block findBTerm $clock] getNet]] [wire_text [[$block findBTerm $clock] getNet]]]
  set parts [dict create trunk 0.0 tap 0.0 balance 0.0 gates 0.0 below 0.0]
  set names [lmap entry $cells {[lindex $entry 0] getName}]
  set tap_index [lindex [lsearch -all -regexp $names $tap_pattern] end]
  set position 0
  foreach entry $cells edge $edges {
    lassign $entry inst input
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set arrive [get_property [iterm_pin [$inst findITerm $input]] ${property}_$edge]
    set leave [get_property [iterm_pin $output] ${property}_$edge]
    incr position
    if {$position < [llength $cells]} {
      lassign [lindex $cells $position] next_inst next_input
      set next [get_property [iterm_pin [$next_inst findITerm $next_input]] ${property}_[lindex $edges $position]]
    } else {
      set next [get_property $pin ${property}_rise]
    }
    set cell_delay [expr {$leave - $arrive}]
    set wire_delay [expr {$next - $leave}]
    puts [format "  %-2d %-44s %-22s %8.1f %8.1f %6d  %s" $position [$inst getName] [[$inst getMaster] getName] \
      $cell_delay $wire_delay [input_count [$output getNet]] [wire_text [$output getNet]]]
    set index [expr {$position - 1}]
    if {$tap_index < 0 || $index < $tap_index} {
      set part trunk
    } elseif {$index == $tap_index} {
      set part tap
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set part gates
    } elseif {[string match clock_delay* [$inst getName]]} {
      set part balance
    } else {
      set part below
    }
    dict set parts $part [expr {[dict get $parts $part] + $cell_delay + $wire_delay}]
  }
  dict set parts trunk [expr {[dict get $parts trunk] + [get_property [iterm_pin [[lindex $cells 0 0] findITerm [lindex $cells 0 1]]] ${property}_[lindex $edges 0]]}]
  set total [get_property $pin ${property}_rise]
  puts [format "  Arrival %.1f ps: port to tap %.1f, tap buffer and its wire %.1f, balancing buffers %.1f, clock gates %.1f, below the tap otherwise %.1f" \
    $total [dict get $parts trunk] [dict get $parts tap] [dict get $parts balance] [dict get $parts gates] [dict get $parts below]]
  return $parts
}

# Report the slew that the port's driving cell leaves at the loads of the port net
set port_net [[$block findBTerm $clock] getNet]
set port_slew 0.0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [iterm_pin $iterm]
    set port_slew [expr {max($port_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
puts [format "Port net %s: %d loads, %s, slew up to %.1f ps at slow" $clock [input_count $port_net] [wire_text $port_net] $port_slew]

# Trace every register of the clock to its port
set registers [lmap pin [all_registers -clock $clock -clock_pins] {expr {[is_macro $pin] ? [continue] : $pin}}]
puts "Tracing [llength $registers] $clock registers to the port"
if {![llength $registers]} {
  puts "FAIL could not run: $clock reaches no register"
  exit 1
}
set depths [dict create]
set below_tap [dict create]
set gated [dict create]
set latest ""
set earliest ""
foreach pin $registers {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    fail "[get_full_name $pin] is not connected"
    continue
  }
  if {[catch {cells_above [$iterm getNet]} cells]} {
    fail "[get_full_name $pin]: $cells"
    continue
  }
  set names [lmap entry $cells {[lindex $entry 0] getName}]
  dict incr depths [llength $cells]
  set tap [lindex [lsearch -all -regexp $names $tap_pattern] end]
  if {$tap ne ""} {
    dict incr below_tap [expr {[llength $cells] - $tap - 1}]
  }
  set gates [llength [lmap entry $cells {expr {[string match ICG* [[[lindex $entry 0] getMaster] getName]] ? 1 : [continue]}}]]
  dict incr gated $gates
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$latest eq "" || $late > [lindex $latest 1]} {
    set latest [list $pin $late]
  }
  if {$earliest eq "" || $early < [lindex $earliest 1]} {
    set earliest [list $pin $early]
  }
}
if {$failures} {
  puts "$failures clock paths could not be traced"
  exit 1
}

# Tabulate the registers by depth
puts "Registers by cells from the $clock port to the clock pin"
foreach depth [lsort -integer [dict keys $depths]] {
  puts [format "  %2d cells: %5d" $depth [dict get $depths $depth]]
}
if {[dict size $below_tap]} {
  puts "Registers by cells below their tap, gates included"
  foreach depth [lsort -integer [dict keys $below_tap]] {
    puts [format "  %2d cells: %5d" $depth [dict get $below_tap $depth]]
  }
}
puts "Registers by clock gates on the path"
foreach count [lsort -integer [dict keys $gated]] {
  puts [format "  %2d gates: %5d" $count [dict get $gated $count]]
}

# Give the latest register's path late and the earliest one's early, as the skew
# takes them
lassign [clock_spread $clock] count insertion first_late first_early credit skew
puts [format "Clock %s: %d registers, insertion %.1f ps, skew %.1f ps (late %.1f to %.1f, early from %.1f, %.1f ps shared credit)" \
  $clock $count $insertion $skew $first_late $insertion $first_early $credit]
report_path [lindex $latest 0] latest late
report_path [lindex $earliest 0] earliest early
report_path [lindex $earliest 0] earliest late

# Measure the spread again without the derates
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -net_delay 1.0
lassign [clock_spread $clock] count insertion first_late first_early credit skew
puts [format "Clock %s without derates: insertion %.1f to %.1f ps, skew %.1f ps" $clock $first_late $insertion $skew]
puts "Traced every register"
