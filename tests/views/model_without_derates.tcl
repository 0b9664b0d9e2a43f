# Slow timing model without derates, for comparison

# Read the netlist with the constraints of the views' model, which lack the derates
source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set arcs_dir $::env(ARCS_DIR)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $views_dir/lphy.v
link_design $top_module
set ::clock_tree_built 1
read_sdc $build_dir/model_slow/lphy_model.sdc
read_spef $views_dir/lphy_slow.spef

# Write the model from the kit's cells without annotated delays
write_timing_model -library_name lphy_slow -cell_name $top_module $arcs_dir/lphy_slow.lib
puts "Wrote $arcs_dir/lphy_slow.lib"
