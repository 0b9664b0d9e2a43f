# Delays of one corner for its timing model

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set model_dir $build_dir/model_$corner
file mkdir $model_dir

# Read this corner's cells alone
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db $build_dir/final.odb

# Drop the port drivers, loads and derates from the func constraints. The model would
# count the clock port's driver into every arc, and the top adds its own drivers and
# loads. A load kept here shifts every output table by the output driver's delay at
# that load. The derates are applied to the delays instead.
set source [open flow/sdc/lphy_func.sdc]
set sdc_file $model_dir/lphy_model.sdc
set handle [open $sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(set_driving_cell|set_load|set_timing_derate) } $line]} {
    puts $handle $line
  }
}
close $source
close $handle

# Write the delays of every arc on the extracted parasitics
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
read_spef $build_dir/final_$corner.spef
write_sdf -no_timestamp -no_version $model_dir/lphy.sdf
puts "Wrote the $corner delays"
