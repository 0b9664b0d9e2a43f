# Clock insertion, skew and macro offset check

source flow/scripts/load.tcl
set database build/lphy/15_finish.odb
if {[info exists ::env(CHECK_CLOCK_ODB)]} {
  set database $::env(CHECK_CLOCK_ODB)
}
set insertion_limit 350.0
set skew_limit 80.0
set macro_window {20.0 30.0}

# Fail a macro clock less than 10 ps or more than 194.4 ps early. The routed paths
# allow up to 194.4 ps (plan, Window from the routed paths), and each pin's own
# lower end is its hold at FF, which sign-off times on every path.
set macro_limits {10.0 194.4}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Read the database at the slow corner with the func constraints and their derates
puts "Checking the clocks in $database at the slow corner"
if {![file exists $database]} {
  puts "FAIL could not run: $database does not exist"
  exit 1
}
read_db $database
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
set block [ord::get_db_block]

# Annotate the extracted parasitics if given, else estimate them from placement
if {[info exists ::env(CHECK_CLOCK_SPEF)]} {
  puts "Reading parasitics from $::env(CHECK_CLOCK_SPEF)"
  read_spef $::env(CHECK_CLOCK_SPEF)
} else {
  puts "Estimating parasitics from placement, clock wires as M6"
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the last pin that every register of a clock shares: follow the clock from its
# port through buffers while each net has one load
proc shared_pin {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set shared ""
  while {1} {
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set shared [get_pins [[$output getInst] getName]/Y]
    set net [$output getNet]
  }
  return $shared
}

# Measure each clock's insertion delay and skew over its registers, crediting the
# pessimism of the path that all of them share
foreach clock {clk_core clk_rx clk_sb} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_macro $pin]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    fail "$clock reaches no register"
    continue
  }
  set credit 0.0
  set shared [shared_pin $clock]
  if {$shared ne ""} {
    set credit [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]
  }
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$early] - $credit}]
  puts [format "Clock %s: %d registers, insertion %.1f ps, skew %.1f ps (late %.1f to %.1f, early from %.1f, %.1f ps shared credit)" \
    $clock [llength $late] $insertion $skew [tcl::mathfunc::min {*}$late] $insertion [tcl::mathfunc::min {*}$early] $credit]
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
