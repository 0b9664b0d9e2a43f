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
# otherwise spreads them to either side of the macro. Every register behind a
# gate is pulled, because the receive queue's ring heads share one gate between
# two or three heads for each data bit, and a head left behind is placed by its
# readers, away from the macro.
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
      set gate [$load getInst]
      set flops [list $gate]
      if {[[$gate getMaster] getName] ne $scan_flop} {
        set flops {}
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[[[$next getInst] getMaster] getName] eq $scan_flop && [[$next getMTerm] getName] eq "D"} {
                lappend flops [$next getInst]
              }
            }
          }
        }
      }
      if {![llength $flops]} {
        continue
      }

      # Set the registers side by side, the gate on the first
      foreach flop $flops {
        set column [expr {$index % 3}]
        set width [[$flop getMaster] getWidth]
        set x [expr {$west ? [$box xMin] - $halo - ($column + 1) * $width : [$box xMax] + $halo + $column * $width}]
        $flop setLocation $x $pin_y
        incr index
        incr pulled
      }
      $gate setLocation {*}[[lindex $flops 0] getLocation]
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
