# Clock check setup

source flow/scripts/load.tcl
if {[info exists ::env(CHECK_CLOCK_ODB)]} {
  set database $::env(CHECK_CLOCK_ODB)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Read the database at the slow corner with the func constraints and their derates
puts "Reading $database at the slow corner"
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

# Measure a clock's registers, macros aside: return the count, the latest late
# arrival, the earliest late and early arrivals, the credit of the shared path and
# the skew, in ps
proc clock_spread {clock} {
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
    return {}
  }
  set credit 0.0
  set shared [shared_pin $clock]
  if {$shared ne ""} {
    set credit [expr {[get_property $shared arrival_max_rise] - [get_property $shared arrival_min_rise]}]
  }
  set insertion [tcl::mathfunc::max {*}$late]
  set first_early [tcl::mathfunc::min {*}$early]
  return [list [llength $late] $insertion [tcl::mathfunc::min {*}$late] $first_early $credit [expr {$insertion - $first_early - $credit}]]
}
