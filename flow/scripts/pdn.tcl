# Power grid

source flow/scripts/load.tcl
read_db $build_dir/5_taps.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sparse M7 straps join M6 to the top mesh and leave M7 to signals
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# Top mesh on M8, at its widest and densest, since no signal uses M8 and the macros draw
# about 9.5 mW each within 28 um
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 1.0

# Put one VSS and one VDD strap on M9 under each column of bumps (the grid starts with VSS). The bump tile is the
# die width divided by a whole number, so every copy of the block along the die edge
# finds its bumps over its own straps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bump_pitch [expr {$die_width / $bump_columns}]
set m9_offset [expr {round(($bump_pitch / 4 - $core_x) * $dbu) / double($dbu)}]
set m9_spacing [expr {round(($bump_pitch / 2 - $m9_width) * $dbu) / double($dbu)}]
set m9_pitch [expr {round($bump_pitch * $dbu) / double($dbu)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart because pdngen's default array breaks V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart because the default array breaks the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap the macros up to M8
# Each macro takes its current from its M4 rails. Dense M5 and M6 straps over it and M7
# straps joined to the M8 mesh carry that current up in place rather than out along the
# core's M6 straps to the sparse M7 ones.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Check the grid's own connectivity; the cells are checked once placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/6_pdn.odb
