# Tap cells and macro keep-outs

source flow/scripts/load.tcl
read_db $build_dir/4_macros.odb

# Cut the rows around each macro by its halo, drop rows too short to meet an M5
# strap pair, then place taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

write_db $build_dir/5_taps.odb
