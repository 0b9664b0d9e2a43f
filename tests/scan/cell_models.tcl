# Kit cell models from Liberty

yosys -import
source flow/settings.tcl

# Read each cell's function; read_liberty writes no model for the clock gate
foreach lib $slow_libs {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(SCAN_CELLS)
