# Final views of one corner

# Read one corner's cells alone, since a session with both corners gives the fast
# view the slow corner's clock-to-output and hides hold misses at the top
source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db $build_dir/final.odb

# Write the netlist without fill, decap and taps, and the abstract, from a session
# that reads the bus ports of the renamed port terminals
if {$corner eq "slow"} {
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
}

# Drop set_driving_cell from the func constraints, because the model would count the
# port driver into every arc and the top adds its own
set source [open flow/sdc/lphy_func.sdc]
set sdc_file $build_dir/lphy_model.sdc
set handle [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $source
close $handle

# Write the timing model on the extracted parasitics
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
read_spef $build_dir/final_$corner.spef
write_timing_model -library_name lphy_$corner -cell_name lphy_top $build_dir/lphy_$corner.lib
puts "Wrote the $corner timing model lphy_$corner.lib"
