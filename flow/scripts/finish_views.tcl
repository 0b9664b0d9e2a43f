# Netlist and abstract of the final layout

# Read the bus ports of the renamed port terminals in a session of their own
source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Write the netlist without fill, decap and taps, and the abstract
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
puts "Wrote final.v and final.lef"
