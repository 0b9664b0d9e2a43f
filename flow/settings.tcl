# Flow settings for lphy

# Design
set top_module lphy_top
set build_dir build/lphy
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# Kit files
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_32x46.lef]

# Read the cell libraries before the macros, whose Liberty is in ns and pF, so that
# the SDC is taken in ps and fF.
set slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set macro_libs [list \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeregfile_32x46.lib]

# Cells barred from mapping and from repair from the clock tree on
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}

# Cells barred from the repair after placement. The scan flops that the flow swaps in
# may be sized there, since some drive 40 um of wire. Once the tree is built they keep
# their size, because a resized flop is moved and its clock net rerouted. Timing-driven
# global placement keeps them barred, since its repair with the scan flops free had
# not finished one pass after 16 minutes.
set placement_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_L}

# Synthesis
set abc_delay_ps 1000
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set pass_buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set core_utilization 0.52
set die_width_limit 196.182
set core_aspect 0.5
set core_margin 1.08
set site asap7sc7p5t
set scan_flop SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 3.24
set macro_halo 1.0
set macro_grid 0.432
set west_block_width 35.0
set south_strip_height 8.1
set pin_layer_north_south M5
set pin_layer_west_east M4

# Power grid
set signal_layers {M2 M7}
set supply_layers {M8 M9}

# Bumps: one VSS and one VDD in each tile, VSS at a quarter of the tile width and VDD at
# three quarters, on M9 straps; pads of 15 um fed at three points along the strap
set bump_columns 6
set bump_rows 3
set bump_pad 15.0
set m9_width 4.0

# Placement
set place_density 0.62
set tie_separation 5

# Scan chains for each domain, set from the flop counts at first synthesis
set scan_chains {clk_core 13 clk_rx 2 clk_sb 1}

# Threads, fixed so that runs repeat exactly
set threads 4
set route_threads 8

# Routing, finish and layout checks, kept apart so that a change there redoes only the
# stages from the clock tree on
source flow/route_settings.tcl
