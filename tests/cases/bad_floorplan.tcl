# Bad floorplan for the floorplan check

source flow/scripts/load.tcl
read_db $build_dir/10_place.odb
set block [ord::get_db_block]

# Turn the ninth lane buffer's pins east, into the core edge
set ninth ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {$ninth eq "" || [[$inst getBBox] xMin] > [[$ninth getBBox] xMin]} {
      set ninth $inst
    }
  }
}
lassign [$ninth getLocation] x y
$ninth setPlacementStatus PLACED
$ninth setOrient MY
$ninth setLocation $x $y
$ninth setPlacementStatus FIRM
puts "Turned [$ninth getName] to MY"

# Move an RDI pin to the west edge
set pin [lindex [[$block findBTerm "lp_data\\\[0\\\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 20000 240 20024
puts "Moved lp_data\[0\] to the west edge"

# Break chain 3 by tying its first flop's SI to scan_en
set first [lindex [[[$block findBTerm "scan_in\\\[3\\\]"] getNet] getITerms] 0]
$first disconnect
$first connect [[$block findBTerm scan_en] getNet]
puts "Broke chain 3 at [[$first getInst] getName]"

write_db $build_dir/bad_place.odb
