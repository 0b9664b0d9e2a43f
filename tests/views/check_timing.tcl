# Timing views of one corner read back in OpenSTA

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Read the kit's cells of the corner, then the block's model
foreach lib [concat $slow_libs $macro_libs] {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
puts "Reading $views_dir/lphy_$corner.lib"
read_liberty $views_dir/lphy_$corner.lib
set model [get_lib_cells lphy_$corner/$top_module]

# Count the model's arcs by role
set roles {}
foreach arc_set [$model timing_arc_sets] {
  dict incr roles [$arc_set role]
}
puts "  arcs: $roles"
foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
  if {![dict exists $roles $role]} {
    fail "the $corner model has no $role arc"
  }
}

# Link the netlist and annotate its parasitics
puts "Reading $views_dir/lphy.v and $views_dir/lphy_$corner.spef"
read_verilog $views_dir/lphy.v
link_design $top_module
sta::redirect_string_begin
read_spef $views_dir/lphy_$corner.spef
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
foreach line [split $annotation "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "parasitics: $line"
  }
}

# Accept an unannotated driver only where it drives nothing
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^(Found|Warning|Error)} $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
    if {$loaded <= 5} {
      fail "net [get_full_name $net] has loads and no parasitics"
    }
  }
}
puts "  $unannotated drivers without parasitics, $loaded of them with loads"

# Hold the model's pins against the netlist's ports. The model also carries the supply
# terminals of the database as inputs without capacitance.
set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [get_property $port direction]
}
set model_pins {}
foreach pin [get_lib_pins lphy_$corner/$top_module/*] {
  if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
}
puts "  [dict size $netlist_ports] ports in the netlist, [dict size $model_pins] pins in the model"
set mismatches 0
dict for {name direction} $netlist_ports {
  if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne $direction} {
    incr mismatches
  }
}
if {$mismatches || [dict size $model_pins] != [dict size $netlist_ports]} {
  fail "$mismatches netlist ports are missing from the $corner model or differ in direction"
}

# Read the mode's constraints, which must name nothing that the netlist lacks
puts "Reading $views_dir/lphy_$mode.sdc"
sta::redirect_string_begin
read_sdc $views_dir/lphy_$mode.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "constraints: $line"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$failures} {
  puts "$failures failures in the $corner timing views"
  exit 1
}
puts "Timing views of the $corner corner read back"
