# Receive data path size check
yosys -import

set root [file normalize [file join [file dirname [info script]] ../..]]
set lanes $::env(COMPARE_LANES)
set out $root/build/rx
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Unpack the LVT SS libraries
file mkdir $out/lib
set libs [list $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach group {SIMPLE AO OA INVBUF} {
  set packed [glob $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
  set unpacked $out/lib/[file rootname [file tail $packed]]
  if {![file exists $unpacked]} {
    exec gzip -dc $packed > $unpacked
  }
  lappend libs $unpacked
}

# Read the clock gate cell and the macro as black boxes
read_liberty -lib [lindex $libs 0]
read_verilog -lib $root/tb/models/fakeregfile_64x64.v

read_slang -G COMPARE_LANES=$lanes --top lphy_rx \
  $root/rtl/lphy_pkg.sv \
  $root/rtl/lphy_sync.sv \
  $root/rtl/lphy_clock_gate.sv \
  $root/rtl/lphy_ram_64x64.sv \
  {*}[lsort [glob $root/rtl/lphy_rx*.sv]]

# Map to the library
synth -top lphy_rx -flatten
dfflibmap -liberty [lindex $libs 0]
set abc_args {}
foreach lib $libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args
opt_clean -purge

set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_lanes$lanes.rpt stat {*}$stat_args
write_verilog -noattr $out/lphy_rx_lanes$lanes.v
