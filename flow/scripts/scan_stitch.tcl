# Scan chain stitching by placement

source flow/scripts/load.tcl
read_db $build_dir/8_global_place.odb
source flow/scripts/read_sdc.tcl
set block [ord::get_db_block]

# Find each scan flop's clock domain
set domain {}
foreach clock [dict keys $scan_chains] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $scan_flop} {
      if {[dict exists $domain [$inst getName]]} {
        error "[$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
      }
      dict set domain [$inst getName] $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop && ![dict exists $domain [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# Check the chain split against the flop counts: its longest chain must be within 5% of
# the best split's
set counts {}
set longest 0
dict for {clock chains} $scan_chains {
  set count [llength [lsearch -all -exact [dict values $domain] $clock]]
  dict set counts $clock $count
  set longest [expr {max($longest, ceil(double($count) / $chains))}]
  puts [format "%s: %d scan flops in %d chains" $clock $count $chains]
}
lassign [dict values $counts] core_flops rx_flops sb_flops
set best 1e9
for {set core 1} {$core <= 14} {incr core} {
  for {set rx 1} {$core + $rx <= 15} {incr rx} {
    set sb [expr {16 - $core - $rx}]
    set split_longest [expr {max(ceil(double($core_flops) / $core), ceil(double($rx_flops) / $rx), ceil(double($sb_flops) / $sb))}]
    if {$split_longest < $best} {
      set best $split_longest
      set best_split [list $core $rx $sb]
    }
  }
}
puts [format "Longest chain %d flops, %d with the best split %s" [expr {int($longest)}] [expr {int($best)}] $best_split]
if {$longest > 1.05 * $best} {
  error "the split [dict values $scan_chains] is far from the best $best_split: update scan_chains and the SDC's scan ports"
}

# Find the second stage that a synchronizer's first stage feeds, through the gate that
# applies its synchronous reset and any buffers that placement added
proc second_stage {first} {
  global scan_flop
  set candidates {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $scan_flop} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend candidates $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $candidates] != 1} {
    error "synchronizer stage [$first getName] feeds [llength $candidates] flops"
  }
  return [lindex $candidates 0]
}

# Group each synchronizer's stages into one unit, in order
set seconds {}
set units {}
foreach name [lsort [dict keys $domain]] {
  if {[regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} $name]} {
    set first [$block findInst $name]
    set second [second_stage $first]
    dict set seconds [$second getName] 1
    lappend units [list $name [$second getName]]
  }
}
foreach name [lsort [dict keys $domain]] {
  if {![dict exists $seconds $name] && ![regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} $name]} {
    lappend units [list $name]
  }
}

proc unit_location {unit} {
  set x 0.0
  set y 0.0
  foreach name $unit {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]]
}

# Cut each domain into horizontal bands of equal flop count, one chain a band, top band
# first. Each chain runs east along the lower half of its band and back west along the
# upper half, so that it starts and ends near the west scan pins.
set chain_units {}
set chain_clock {}
dict for {clock chains} $scan_chains {
  set placed {}
  foreach unit $units {
    if {[dict get $domain [lindex $unit 0]] eq $clock} {
      lappend placed [list {*}[unit_location $unit] $unit]
    }
  }
  set placed [lsort -real -decreasing -index 1 $placed]
  set flops 0
  foreach entry $placed {
    incr flops [llength [lindex $entry 2]]
  }
  set band {}
  set band_flops 0
  set band_index 0
  foreach entry $placed {
    lappend band $entry
    incr band_flops [llength [lindex $entry 2]]
    if {$band_flops >= ($band_index + 1) * double($flops) / $chains || $entry eq [lindex $placed end]} {
      set half [expr {[llength $band] / 2}]
      set upper [lsort -real -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
      set lower [lsort -real -index 0 [lrange $band $half end]]
      set order {}
      foreach entry [concat $lower $upper] {
        lappend order [lindex $entry 2]
      }
      lappend chain_units $order
      lappend chain_clock $clock
      set band {}
      incr band_index
    }
  }
  if {$band_index != $chains} {
    error "$clock: cut into $band_index chains instead of $chains"
  }
}

# Never end a chain on a synchronizer: swap its last unit with the last single flop
set chain_units [lmap order $chain_units {
  if {[llength [lindex $order end]] > 1} {
    set single [lsearch -exact -all -inline -not -regexp $order {\s}]
    set position [lsearch -exact $order [lindex $single end]]
    if {$position < 0} {
      error "a chain holds only synchronizers"
    }
    set last [lindex $order end]
    lset order end [lindex $order $position]
    lset order $position $last
  }
  set order
}]

# Remove a net and the tie or buffer cells left driving nothing behind it
proc remove_dangling {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# The database keeps bus bits of port names escaped, as scan_in\[0\]
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Connect each chain from scan_in to scan_out through SI and QN
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach order $chain_units clock $chain_clock {
  set previous [port_net "scan_in\\\[$chain\\\]"]
  set flops [concat {*}$order]
  foreach name $flops {
    [[$block findInst $name] findITerm SI] connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\\\[$chain\\\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  puts $report "$chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
  puts [format "Chain %2d on %s: %d flops" $chain $clock [llength $flops]]
  incr chain
}
close $report

# Connect scan_en to every SE and remove the temporary tie
set enable [port_net scan_en]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    [$inst findITerm SE] connect $enable
  }
}
set tie_net [$block findNet scan_tie_low]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "[[$iterm getInst] getName] is still tied"
  }
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

write_db $build_dir/9_scan_stitch.odb
