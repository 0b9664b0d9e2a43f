# Bad clock tree for the clock check

# Start from the clock tree stage's database
source flow/scripts/load.tcl
set source_odb $build_dir/11_cts.odb
set bad_odb $build_dir/bad_clock.odb
read_db $source_odb
set block [ord::get_db_block]

# Hang the first lane buffer's read clock on the clock pin net of a register far away,
# so that it is clocked after the registers that launch its inputs
set macro [$block findInst {u_rx.u_buffer.g_lane_ram\[0\].u_ram.u_macro}]
set late_net [[[$block findInst {u_rx.read_address\[0\]_reg}] findITerm CLK] getNet]
set read_clock [$macro findITerm rclk]
$read_clock disconnect
$read_clock connect $late_net
puts "Moved [$macro getName]/rclk to [$late_net getName]"

# Delay the first clock gate of clk_core by six buffers, which skews its registers
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set clock_pin [$gate findITerm CLK]
for {set index 0} {$index < 6} {incr index} {
  set pin [get_pins [$gate getName]/CLK]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name bad_delay_$index -net_name bad_delay_$index
}
puts "Delayed [$gate getName] by six buffers"

# Shrink the first tree root below a clock gate to the smallest buffer, which leaves
# its net's loads with a slow edge
set root ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_0_* [$inst getName]]} {
    set root $inst
    break
  }
}
$root swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "Shrank [$root getName] to BUFx2_ASAP7_75t_L"

write_db $bad_odb
