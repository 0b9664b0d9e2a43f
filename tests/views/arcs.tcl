# Port arcs of the block, timed with the sign-off constraints and parasitics

source flow/settings.tcl
source tests/views/arcs_paths.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set arcs_dir $::env(ARCS_DIR)

# Read the corner's cells and the block with its parasitics
foreach lib [concat $slow_libs $macro_libs] {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_verilog $views_dir/lphy.v
link_design $top_module
read_spef $views_dir/lphy_$corner.spef

# Read the func constraints with their derates and loads. The port drivers are left out,
# as in the models, the port budgets are set again by budget_ports, and the clock
# uncertainty goes, which a model arc leaves to the top.
set source [open flow/sdc/lphy_func.sdc]
set sdc_file $arcs_dir/lphy_func_$corner.sdc
set handle [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty) } $line]} {
    puts $handle $line
  }
}
close $source
close $handle
set ::clock_tree_built 1
read_sdc $sdc_file
set outputs [group_ports $output_groups output]
set inputs [group_ports $input_groups input]
budget_ports $outputs $inputs
puts "Timing [llength $outputs] outputs and [llength $inputs] inputs at $corner with $sdc_file"

# Write each arc as port, transition, kind, early, late and the registers of both
set handle [open $arcs_dir/block_$corner.txt w]
dict for {key arc} [output_arcs $outputs] {
  if {![dict exists $arc min] || ![dict exists $arc max]} {
    error "[lindex $key 0] has a path at one of min and max alone"
  }
  lassign [dict get $arc min] early early_start
  lassign [dict get $arc max] late late_start
  puts $handle [list {*}$key output [format %.3f $early] [format %.3f $late] $early_start $late_start]
}
foreach name $listed_inputs {
  foreach transition {rise fall} {
    set hold [input_arc $name $transition min]
    set setup [input_arc $name $transition max]
    if {$hold eq "" || $setup eq ""} {
      error "$name has no checked path at its $transition edge"
    }
    puts $handle [list $name $transition input [format %.3f [lindex $hold 0]] [format %.3f [lindex $setup 0]] \
      [lindex $hold 1] [lindex $setup 1]]
  }
}
dict for {key arc} [input_slack_arcs $inputs] {
  puts $handle [list {*}$key input_slack {*}[lmap value $arc {format %.3f $value}] - -]
}
close $handle
puts "Wrote $arcs_dir/block_$corner.txt"
