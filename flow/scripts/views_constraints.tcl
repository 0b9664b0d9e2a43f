# Signed-off constraints of one mode

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final_slow.spef

# Read the mode's constraints on the extracted layout, as sign-off does, and write them
# out with every pin list and port budget reference resolved, so that they read without
# the sign-off helper they source
set ::clock_tree_built 1
set sdc_file flow/sdc/lphy_$mode.sdc
source flow/scripts/read_sdc.tcl
write_sdc -no_timestamp $views_dir/lphy_$mode.sdc
puts "Wrote the $mode constraints lphy_$mode.sdc"
