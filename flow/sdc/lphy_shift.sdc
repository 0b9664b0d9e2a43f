# Hornero-LPHY constraints, shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_rx -period 10000 [get_ports clk_rx]
create_clock -name clk_sb -period 10000 [get_ports clk_sb]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_rx}]
set_clock_uncertainty -setup 150 [get_clocks clk_sb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_rx clk_sb}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift on and hand the resets to their pins, as the tester does.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates for OCV and aging
set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.16 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]

# Transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set rx_edge [at_mean_arrival clk_rx]
set sb_edge [at_mean_arrival clk_sb]

# RDI on clk_core, north edge
set_input_delay {*}$core_edge -max 400 [get_ports lp_*]
set_input_delay {*}$core_edge -min 0 [get_ports lp_*]
set_output_delay {*}$core_edge -max 450 [get_ports pl_*]
set_output_delay {*}$core_edge -min 0 [get_ports pl_*]

# Lane outputs and electrical PHY controls on clk_core, south edge
set_output_delay {*}$core_edge -max 350 [get_ports tx_*]
set_output_delay {*}$core_edge -min 0 [get_ports tx_*]

# Lane inputs on clk_rx, south edge
set_input_delay {*}$rx_edge -max 350 [get_ports rx_*]
set_input_delay {*}$rx_edge -min 0 [get_ports rx_*]

# Sideband on clk_sb
set_input_delay {*}$sb_edge -max 2000 [get_ports sb_rx_*]
set_input_delay {*}$sb_edge -min 0 [get_ports sb_rx_*]
set_output_delay {*}$sb_edge -max 2000 [get_ports sb_tx_*]
set_output_delay {*}$sb_edge -min 0 [get_ports sb_tx_*]

# Scan chains 0 to 12 on clk_core, 13 and 14 on clk_rx, 15 on clk_sb, 30% of the period outside
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core_edge -max 3000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$rx_edge -max 3000 [get_ports {scan_in[13] scan_in[14]}]
set_input_delay {*}$rx_edge -min 0 [get_ports {scan_in[13] scan_in[14]}]
set_output_delay {*}$rx_edge -max 3000 [get_ports {scan_out[13] scan_out[14]}]
set_output_delay {*}$rx_edge -min 0 [get_ports {scan_out[13] scan_out[14]}]
set_input_delay {*}$sb_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$sb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$sb_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$sb_edge -min 0 [get_ports {scan_out[15]}]

# Scan enable reaches all three domains
set_input_delay {*}$core_edge -max 3000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$rx_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$rx_edge -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$sb_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$sb_edge -min 0 -add_delay [get_ports scan_en]

# Synchronizer first stages, by the lphy_sync register name and the clock that samples them
set sync_inputs [dict create clk_core {} clk_rx {} clk_sb {}]
foreach clock [dict keys $sync_inputs] {
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[regexp {\.meta(\\?\[[0-9]+\\?\])?_reg/D$} [get_full_name $pin]]} {
      dict lappend sync_inputs $clock $pin
    }
  }
  if {![llength [dict get $sync_inputs $clock]]} {
    error "no synchronizer samples on $clock"
  }
}

# Crossings into clk_core are Gray pointers and synchronized controls. Bound them by
# one period of the faster clock so that pointer bits keep their order.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_rx clk_sb}] -to [dict get $sync_inputs clk_core]
# Crossings are sampled asynchronously, so no hold check applies.
set_false_path -hold -from [get_clocks {clk_rx clk_sb}] -to [dict get $sync_inputs clk_core]

# Crossings into clk_rx are synchronized controls from clk_core, bounded by one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [dict get $sync_inputs clk_rx]
# Crossings are sampled asynchronously, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [dict get $sync_inputs clk_rx]

# Crossings into clk_sb are the transmit queue pointer and controls from clk_core,
# bounded by one period of clk_core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [dict get $sync_inputs clk_sb]
# Crossings are sampled asynchronously, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [dict get $sync_inputs clk_sb]

# Resets assert asynchronously and, with test_mode at 1, reach every register directly.
# Bound each pin by one period of its clock so that release stays within a cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_rx_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_sb_n]
# Reset assertion is asynchronous to every clock, so no removal or hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_sb_n}]
