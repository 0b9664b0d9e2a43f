# Level below the clk_core taps

set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_size 16
set clock_leaf_diameter 20.0
set clock_gate_root_buffer BUFx24_ASAP7_75t_L

# Size the clock gates up from ICGx1, which the clock gating maps. A gate drives only
# its root buffer beside it, and ICGx3, with the same 2.1 fF clock input, brings the
# gated registers 9 ps earlier at SS (run leaf-taps).
set clock_gate_cell ICGx3_ASAP7_75t_L

# Put the registers on each net behind leaf buffers, one at the centroid of each
# cluster of at most clock_leaf_size registers within clock_leaf_diameter, and the
# leaf buffers behind one root buffer. The net's driver, a clock gate or cluster
# buffer, then moves with its root buffer beside its tap, so that the tap net stays
# short and the root buffer drives the wire out to the leaves. Before the gate
# balance, every register lies three cells below its tap. Return the number of leaf
# buffers.
proc build_leaves {nets} {
  global clock_leaf_buffer clock_leaf_size clock_leaf_diameter clock_gate_root_buffer clock_gate_cell
  set block [ord::get_db_block]
  set moves {}
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    $net setSigType CLOCK
    set driver [[$net getFirstOutput] getInst]
    set registers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set leaves [buffer_groups $name $registers $clock_leaf_size $clock_leaf_buffer leaf $clock_leaf_diameter]
    set inputs [lmap leaf $leaves {[[[$block findNet $leaf] getFirstOutput] getInst] findITerm A}]
    set root [insert_clock_buffer $name $inputs ${name}_root {*}[iterm_location [$net getFirstOutput]] $clock_gate_root_buffer]
    set input A
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set input CLK
      $driver swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
    set tap [[[[$driver findITerm $input] getNet] getFirstOutput] getInst]
    lappend moves $driver $tap [[[$block findNet $root] getFirstOutput] getInst] $tap
    incr count [llength $leaves]
  }

  # Move the drivers and roots only once every buffer is in, because insert_buffer
  # after a move stops with EST-0104
  foreach {inst tap} $moves {
    $inst setLocation {*}[$tap getLocation]
  }
  estimate_parasitics -placement
  return $count
}
