# Floorplan

source flow/scripts/load.tcl
read_db $build_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the synthesized cells and macros, every flop counted as its scan twin
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / double($dbu) / $dbu}]

# Size a 2:1 core for the starting utilization, on whole sites and rows
set site_width 0.054
set row_height 0.270
set core_area [expr {$cell_area / $core_utilization}]
set core_height [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# Keep the outline of the RTL freeze, the die area limit, where a later RTL change
# adds cells. The starting utilization then rises a little above the setting.
set core_width_limit [expr {floor(($die_width_limit - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_width [expr {min($core_width, $core_width_limit)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# Give each tie load its own tie cell
repair_tie_fanout -separation $tie_separation [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]

write_db $build_dir/2_floorplan.odb
