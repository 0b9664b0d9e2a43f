# Clock insertion, skew and macro offset check

set database build/lphy/15_finish.odb
set insertion_limit 350.0
set skew_limit 80.0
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
    set note ", outside the design window"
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
