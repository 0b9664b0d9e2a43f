# Port arcs of a top made of the block's models

source flow/settings.tcl
source tests/views/arcs_paths.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set arcs_dir $::env(ARCS_DIR)
set reference $::env(ARCS_REFERENCE)/block_$corner.txt

# Allow a model arc this far on the optimistic side of the block's own timing, for
# hold and for setup. The early model's output tables are interpolated between load
# points. The late model comes from annotated delays, which for cells with
# conditional arcs lie up to about 1 ps from the timer's own, against a setup
# uncertainty of 30 ps.
set early_tolerance 1.0
set late_tolerance 2.0

# Read the late model for setup and the early one for hold, as a top does
sta::redirect_string_begin
read_liberty -max $views_dir/lphy_$corner.lib
read_liberty -min $views_dir/lphy_${corner}_early.lib

# Write a top holding one instance of the block, with the netlist's ports
set handle [open $views_dir/lphy.v]
set netlist [read $handle]
close $handle
if {![regexp "module $top_module \\((\[^;\]*)\\);" $netlist -> port_list]} {
  error "no module $top_module in $views_dir/lphy.v"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist]
set names [regsub -all {\s+} [string trim $port_list] ""]
set connections {}
foreach name [split $names ","] {
  lappend connections ".$name\($name\)"
}
set top_file $arcs_dir/lphy_views_top.v
set handle [open $top_file w]
puts $handle "module lphy_views_top ([join [split $names ,] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top_module block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design lphy_views_top
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $warnings]} {
  puts [join $warnings "\n"]
  error "the $corner models read back with [llength $warnings] warnings"
}
puts "Timing [file tail $top_file] with lphy_$corner.lib for max and lphy_${corner}_early.lib for min"

# Clocks of the func constraints, loads and budgets at the top's ports
set handle [open flow/sdc/lphy_func.sdc]
set sdc [read $handle]
close $handle
foreach line [regexp -all -inline -line {^create_clock .*$} $sdc] {
  eval $line
}
set_propagated_clock [all_clocks]
if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]} $sdc -> output_load]} {
  error "no output load in flow/sdc/lphy_func.sdc"
}
set_load $output_load [all_outputs]
set outputs [group_ports $output_groups output]
set inputs [group_ports $input_groups input]
budget_ports $outputs $inputs

# Read the block's arcs
set block {}
set handle [open $reference]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name transition kind early late early_end late_end
  dict set block [list $name $transition $kind] [list $early $late $early_end $late_end]
}
close $handle

# Take the same arcs from the models
set model {}
dict for {key arc} [output_arcs $outputs] {
  if {[dict exists $arc min] && [dict exists $arc max]} {
    dict set model [list {*}$key output] [list [lindex [dict get $arc min] 0] [lindex [dict get $arc max] 0]]
  }
}
foreach name $listed_inputs {
  foreach transition {rise fall} {
    set hold [input_arc $name $transition min]
    set setup [input_arc $name $transition max]
    if {$hold ne "" && $setup ne ""} {
      dict set model [list $name $transition input] [list [lindex $hold 0] [lindex $setup 0]]
    }
  }
}
dict for {key arc} [input_slack_arcs $inputs] {
  dict set model [list {*}$key input_slack] $arc
}

# Compare them. An early arc fails where it lies later than the block's early timing
# (an output) or asks less hold (an input), and a late arc where it is earlier than
# the block's late timing or asks less setup.
set failures {}
set worst {}
set rows {}
dict for {key arc} $block {
  lassign $key name transition kind
  lassign $arc early late early_end late_end
  if {![dict exists $model $key]} {
    lappend failures "FAIL $name $transition $kind has no $corner model arc"
    continue
  }
  lassign [dict get $model $key] model_early model_late
  set early_difference [expr {$model_early - $early}]
  set late_difference [expr {$model_late - $late}]
  set early_miss [expr {$kind eq "output" ? $early_difference : -$early_difference}]
  if {$early_miss > $early_tolerance} {
    lappend failures [format "FAIL %s %s %s early arc %.1f ps, block %.1f ps" $name $transition $kind $model_early $early]
  }
  if {-$late_difference > $late_tolerance} {
    lappend failures [format "FAIL %s %s %s late arc %.1f ps, block %.1f ps" $name $transition $kind $model_late $late]
  }
  dict lappend worst [port_group $name] [list $early_miss [expr {-$late_difference}]]
  dict set rows $key [format "%-16s %-4s %-6s %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f  %s" $name $transition $kind \
    $model_early $model_late $early $late $early_difference $late_difference $early_end]
}
foreach name $listed_outputs {
  if {![dict exists $rows [list $name rise output]] || ![dict exists $rows [list $name fall output]]} {
    lappend failures "FAIL the listed output $name has no arc at one of its edges"
  }
}
foreach name $listed_inputs {
  if {![dict exists $rows [list $name rise input]] || ![dict exists $rows [list $name fall input]]} {
    lappend failures "FAIL the listed input $name has no arc at one of its edges"
  }
}
foreach key [dict keys $model] {
  if {![dict exists $block $key]} {
    lappend failures "FAIL [join $key] has a $corner model arc and no path in the block"
  }
}

# Report the listed arcs and the most optimistic arc of each group
puts ""
puts "Arcs at $corner in ps: model early and late, block early and late, model less block"
puts [format "%-16s %-4s %-6s %8s %8s %8s %8s %7s %7s  %s" Port Edge Kind Early Late Early Late Early Late "Register of the early path"]
foreach name $listed_outputs {
  foreach transition {rise fall} {
    if {[dict exists $rows [list $name $transition output]]} {
      puts [dict get $rows [list $name $transition output]]
    }
  }
}
foreach name $listed_inputs {
  foreach transition {rise fall} {
    if {[dict exists $rows [list $name $transition input]]} {
      puts [dict get $rows [list $name $transition input]]
    }
  }
}
puts ""
puts "Most optimistic arcs at $corner in ps, where a positive figure is optimistic"
dict for {group misses} $worst {
  set early_worst [tcl::mathfunc::max {*}[lmap miss $misses {lindex $miss 0}]]
  set late_worst [tcl::mathfunc::max {*}[lmap miss $misses {lindex $miss 1}]]
  puts [format "%-7s %5d arcs, early %+.1f, late %+.1f" $group [llength $misses] $early_worst $late_worst]
}
if {[llength $failures]} {
  puts [join [lrange $failures 0 19] "\n"]
  puts "[llength $failures] $corner arcs lie on the optimistic side of the block by more than $early_tolerance ps early or $late_tolerance ps late"
  exit 1
}
puts "Every $corner arc lies within $early_tolerance ps early and $late_tolerance ps late of the block or on its safe side"
