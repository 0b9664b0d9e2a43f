# Cells named as their nets

# Rename the clock buffers that share their name with their output net, as
# insert_buffer gives both the same number. A Verilog netlist cannot declare both, and
# a SPEF node such as macro_clock18926:8 of that net reads as a pin of the cell, so
# the net's parasitics are lost and its wire delay reads zero.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "Renamed $renamed cells that shared a net's name"
