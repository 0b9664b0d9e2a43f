# Global placement

source flow/scripts/load.tcl
read_db $build_dir/7_scan_swap.odb
source flow/scripts/read_sdc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# Place for timing at the slow corner, with the derates of the constraints
global_placement -timing_driven -density $place_density

# Connect the supplies of the buffers that timing-driven placement kept
global_connect

# Pull each macro's read capture registers into the channel that its pins face,
# beside the read data pins, for detailed placement to legalize. The placer
# otherwise spreads them to either side of the macro.
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set pulled 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set west [expr {[$macro getOrient] in {R0 MX}}]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_y [[$iterm getBBox] yMin]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cells [list [$load getInst]]
      if {[[[$load getInst] getMaster] getName] ne $scan_flop} {
        set cells {}
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[[[$next getInst] getMaster] getName] eq $scan_flop && [[$next getMTerm] getName] eq "D"} {
                set cells [list [$next getInst] [$load getInst]]
              }
            }
          }
        }
      }
      if {![llength $cells]} {
        continue
      }
      set column [expr {$index % 3}]
      foreach cell $cells {
        set width [[[lindex $cells 0] getMaster] getWidth]
        set x [expr {$west ? [$box xMin] - $halo - ($column + 1) * $width : [$box xMax] + $halo + $column * $width}]
        $cell setLocation $x $pin_y
      }
      incr index
      incr pulled
    }
  }
}
puts "Pulled $pulled read capture registers beside their macros"

# Fail on an untimed endpoint
source flow/scripts/check_constraints.tcl

# Fail on a supply pin off its net or a grid that falls apart; the rails reach
# each cell once it is legalized, where check_power_grid runs in full
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected, first: [lindex $floating 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/8_global_place.odb
