# Timing model of one corner

# Read one corner's cells alone, since a session with both corners gives the fast
# model the slow corner's clock-to-output and hides hold misses at the top
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set model_dir $build_dir/model_$corner
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the derated copies of the cells, macros last
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  set name [file tail $lib]
  if {[file extension $name] eq ".gz"} {
    set name [file rootname $name]
  }
  if {$corner eq "fast"} {
    set name [string map {_SS_ _FF_} $name]
  }
  read_liberty $model_dir/lib/$name
}
read_db $build_dir/final.odb

# Annotate the derated delays. write_timing_model leaves out set_timing_derate, so the
# derates come in this way. write_sdf adds a plain IOPATH beside the conditional ones
# of some cells, which have no such arc, and read_sdf warns about each.
set ::clock_tree_built 1
set sdc_file $model_dir/lphy_model.sdc
source flow/scripts/read_sdc.tcl
read_spef $build_dir/final_$corner.spef
suppress_message STA 191
read_sdf $model_dir/lphy_derated.sdf

# Stop unless exactly the output drivers are left to their tables, one cell arc for each port
utl::teeStringBegin
report_annotated_delay
set annotation [utl::teeStringEnd]
if {![regexp {cell arcs\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)} $annotation -> total annotated left]} {
  error "no annotation report"
}
set outputs [llength [get_ports -filter "direction == output"]]
if {$left != $outputs} {
  error "$left cell arcs have no derated delay, and the block has $outputs outputs"
}

# Write the model
write_timing_model -library_name lphy_$corner -cell_name lphy_top $views_dir/lphy_$corner.lib
puts "Wrote the $corner timing model lphy_$corner.lib"
