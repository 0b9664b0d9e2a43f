# Bad layout for the layout check

source flow/settings.tcl
set good_odb $build_dir/final.odb
if {[info exists ::env(GOOD_ODB)]} {
  set good_odb $::env(GOOD_ODB)
}
read_db $good_odb
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# Remove three fill cells with no BUFx2 within 2 um in their row, so that the
# upsized buffers below cannot cover the gaps they leave
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    lappend buffers [$inst getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || $removed == 3} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach buffer $buffers {
    if {[$buffer yMin] == [$box yMin] && [$buffer xMax] > [$box xMin] - $reach && [$buffer xMin] < [$box xMax] + $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed fill cells"

# Upsize every BUFx2 to a BUFx24, which raises utilization by several points
set large [$db findMaster BUFx24_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    $inst swapMaster $large
    incr upsized
  }
}
puts "Upsized $upsized buffers"

# Swap every third remaining LVT logic cell to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  if {[incr index] % 3} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"

# Reroute one signal net as a single M8 segment
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M8] ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 30000 20000
$encoder end
puts "Moved [$net getName] to M8"

write_db $build_dir/bad_layout.odb
