# Netlist for gate-level simulation

set odb $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)
read_db $odb
set block [ord::get_db_block]

# Leave out cells without signal pins, such as taps, fill and decap
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $master
  }
}
puts "Leaving out physical-only cells: $physical"

write_verilog -remove_cells $physical $netlist
puts "Wrote $netlist from $odb with [llength [$block getInsts]] instances"
