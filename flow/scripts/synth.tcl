# Synthesis of lphy

yosys -import
source flow/settings.tcl
set out_dir $build_dir

# Read the kit cells and the macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL, package first
read_slang --top $top_module {*}$::env(RTL_FILES)
hierarchy -check -top $top_module

# Elaborate and flatten without the generic ABC pass
synth -top $top_module -flatten -noabc
opt_clean -purge

# Name every flop after the register it holds, for equivalence and the SDC
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to DFFHQNx1, which the scan swap replaces by SDFHx1
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lindex $slow_libs end]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner, with no adder cells
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -D $abc_delay_ps {*}$lib_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# Tie constants and buffer pass-through nets
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell
check -assert -mapped

# Keep the netlist with the RTL's bus ports for sign-off and the gate-level bench, and
# give the layout flow one with a port for each bit, as its scripts name bits
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth_bus.v
splitnets -ports
opt_clean -purge
check -assert -mapped

# Report cells, flops and area
tee -o $out_dir/1_synth_cells.rpt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Print the cell, flop and area totals
set handle [open $out_dir/1_synth_cells.rpt]
set stat [read $handle]
close $handle
regexp -line {^\s+(\d+)\s+\S+\s+cells$} $stat -> cells
set flops 0
foreach {line count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+DFF\S+$} $stat] {
  incr flops $count
}
regexp {Chip area for module '\\lphy_top': ([0-9.]+)} $stat -> area
puts "Synthesized: $cells cells, $flops flops, $area um2"
