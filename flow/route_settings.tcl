# Flow settings for lphy from the clock tree on; flow/settings.tcl sources this file

# Routing
set layer_adjustments {M2 0.65 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set setup_margin 5
set hold_margin 5
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds]
set gds_allow_empty {fake.*}
set utilization_limit 0.65
set slvt_share_limit 0.28
