# Bad macro clocks for the macro window script

set source_odb $::env(MACRO_WINDOW_BUILD)/15_finish.odb
set bad_odb $::env(MACRO_WINDOW_REPORTS)/bad_macro_window.odb
read_db $source_odb
set block [ord::get_db_block]

# Cut the read clock of the first lane buffer, so that it yields no path at all
set first [$block findInst {u_rx.u_buffer.g_lane_ram\[0\].u_ram.u_macro}]
[$first findITerm rclk] disconnect
puts "Cut [$first getName]/rclk"

# Cut every read data output of the second, so that its read clock launches nothing
set second [$block findInst {u_rx.u_buffer.g_lane_ram\[1\].u_ram.u_macro}]
set cut 0
foreach iterm [$second getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr cut
  }
}
puts "Cut $cut outputs of [$second getName]"

write_db $bad_odb
