# Clock insertion, skew, clock net slew and macro offset check

set database build/lphy/15_finish.odb
set insertion_limit 350.0
set skew_limit 80.0
# Report the macro clock pins outside the clock stage's aim of 20 to 30 ps early (plan,
# Clocking), which the stage reads on its placement estimate
set macro_window {20.0 30.0}

# Fail a macro clock less than 10 ps or more than 194.4 ps early. The routed paths
# allow up to 194.4 ps (plan, Window from the routed paths), and each pin's own
# lower end is its hold at FF, which sign-off times on every path.
set macro_limits {10.0 194.4}

source tests/clock/clock_setup.tcl

# Measure each clock's insertion delay and skew over its registers, crediting the
# pessimism of the path that all of them share
foreach clock {clk_core clk_rx clk_sb} {
  set spread [clock_spread $clock]
  if {![llength $spread]} {
    fail "$clock reaches no register"
    continue
  }
  lassign $spread count insertion first_late first_early credit skew
  puts [format "Clock %s: %d registers, insertion %.1f ps, skew %.1f ps (late %.1f to %.1f, early from %.1f, %.1f ps shared credit)" \
    $clock $count $insertion $skew $first_late $insertion $first_early $credit]
  if {$clock eq "clk_core"} {
    if {$insertion > $insertion_limit} {
      fail [format "clk_core insertion delay %.1f ps is over %.0f ps" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "clk_core skew %.1f ps is over %.0f ps" $skew $skew_limit]
    }
  }
}

# Check the slew at every input pin of a clock net, late at the slow corner, against
# the requirements' limit on clock nets; sign-off judges every pin against the data
# limit only
set clock_slew_limit 60.0
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set net_worst 0.0
  set net_pin ""
  set net_over 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pins
    if {$slew > $net_worst} {
      set net_worst $slew
      set net_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
      incr net_over
    }
  }
  if {$net_worst > $worst} {
    set worst $net_worst
    set worst_pin $net_pin
  }
  if {$net_over} {
    lappend over [list $net_worst $net_pin $net_over]
  }
}
if {!$pins} {
  fail "no pin on a clock net found"
} else {
  puts [format "Clock nets: %d input pins, slew up to %.1f ps at %s" $pins $worst $worst_pin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry slew pin count
  fail [format "%s has %.1f ps of slew, over %.0f ps on a clock net (%d pins of its net over)" $pin $slew $clock_slew_limit $count]
}
if {[llength $over] > 10} {
  fail "[expr {[llength $over] - 10}] more clock nets have pins over $clock_slew_limit ps"
}

# Find the registers that launch the inputs that a macro clock pin samples
proc launching_registers {pin} {
  set inputs {}
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] eq "setup"} {
      lappend inputs [$edge to_pin]
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {![is_macro $clock_pin]} {
        lappend registers $clock_pin
      }
    }
  }
  return $registers
}

# Report each macro clock pin against the mean of its launching registers, late at the
# slow corner; positive is early
lassign $macro_window low high
lassign $macro_limits least most
set outside 0
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {![llength $macro_pins]} {
  fail "no macro clock pin found"
}
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set registers [launching_registers $pin]
  if {![llength $registers]} {
    fail "$name samples no register"
    continue
  }
  set launch [mean [lmap register $registers {get_property $register arrival_max_rise}]]
  set offset [expr {$launch - [get_property $pin arrival_max_rise]}]
  set note ""
  if {$offset < $low || $offset > $high} {
    set note ", outside the aim"
    incr outside
  }
  puts [format "Macro clock %s: %.1f ps early against %d registers%s" $name $offset [llength $registers] $note]
  if {$offset < $least || $offset > $most} {
    fail [format "%s is clocked %.1f ps early, outside %.0f to %.0f ps" $name $offset $least $most]
  }
}
puts "$outside macro clock pins are outside $low to $high ps early"

if {$failures} {
  puts "$failures clock checks failed"
  exit 1
}
puts "The clocks pass"
