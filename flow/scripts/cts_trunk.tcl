# Clock trunks, taps and macro clocks

set clock_trunk_layers {M6 M7}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_centre_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L

# The clk_core root and centre buffers are BUFx12f. On the routed clk_core tree of run
# prove-ba30dfb, a BUFx12f in place of each BUFx16f brought every register 1.9 ps
# (root) and 0.8 ps (centre) earlier at SS with the extracted wires, since its input
# loads the net before it less; a BUFx24 at either made them 3.6 to 4.6 ps later.
set clock_trunk_masters [dict create clk_core [dict create root BUFx12f_ASAP7_75t_L centre BUFx12f_ASAP7_75t_L]]
set clock_trunk_span 160.0

# Keep the trunk buffers 5 um clear of the macros, whose own M5 to M7 straps leave the
# trunk rule no room there, so that the global router keeps the rule on their nets
set clock_trunk_clearance 5.0
set trunk_nets {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Move a point out of every macro's box grown by a margin, to the nearest side that
# is clear of them all and inside the core; return the point
proc clear_of_macros {x y margin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limits [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
        [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
  }
  set best [list $x $y]
  set best_distance ""
  set pending [list [list $x $y]]
  for {set step 0} {$step < 3 && [llength $pending]} {incr step} {
    set next {}
    foreach point $pending {
      lassign $point px py
      set inside {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set inside $box
          break
        }
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$inside eq ""} {
        lassign $limits cx0 cy0 cx1 cy1
        if {$px >= $cx0 && $px <= $cx1 && $py >= $cy0 && $py <= $cy1 && ($best_distance eq "" || $distance < $best_distance)} {
          set best $point
          set best_distance $distance
        }
        continue
      }
      lassign $inside x0 y0 x1 y1
      lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
    }
    set pending $next
  }
  return $best
}

# Insert a clock buffer at a point, driving the given loads of a net; return the new net
proc insert_clock_buffer {net iterms name x y {master ""} {clearance 0.0}} {
  global clock_trunk_buffer
  if {$master eq ""} {
    set master $clock_trunk_buffer
  }
  if {$clearance > 0.0} {
    lassign [clear_of_macros $x $y $clearance] x y
  }
  set pins {}
  foreach iterm $iterms {
    lappend pins [iterm_pin $iterm]
  }
  set options [list -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
  if {[llength $pins] > 1} {
    lappend options -net $net
  }
  set buffer [insert_buffer {*}$options]
  set output [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  $output setSigType CLOCK

  # Drop the rule that the new net takes over from a trunk net; the trunk gets its
  # rule once it is built
  $output setNonDefaultRule NULL
  return [$output getName]
}

# Location that decides a load's tap: a clock gate's registers' centroid, through the
# gates and buffers below it, else the pin itself
proc load_location {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [iterm_location $iterm]
  }
  set loads [register_loads $inst]
  if {![llength $loads]} {
    return [iterm_location $iterm]
  }
  return [centroid $loads]
}

# Take every macro clock pin off its net; return {instance pin net} for each
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[get_property [iterm_pin $iterm] is_clock]} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Split the loads of a net in half along each level's axis, with a buffer at the
# centre of each half where the level is buffered, else a bare wire; return the
# nets that the last level drives, the taps
proc split_branch {net iterms box levels name {tap_master ""}} {
  global trunk_nets clock_trunk_clearance
  if {![llength $levels]} {
    return [list $net]
  }
  if {$net ni $trunk_nets} {
    lappend trunk_nets $net
  }
  lassign $box x0 y0 x1 y1
  lassign [lindex $levels 0] axis buffered
  if {$axis eq "x"} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set halves [list west [list $x0 $y0 $middle $y1] east [list $middle $y0 $x1 $y1]]
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set halves [list south [list $x0 $y0 $x1 $middle] north [list $x0 $middle $x1 $y1]]
  }
  set parts [dict create west {} east {} south {} north {}]
  foreach iterm $iterms {
    lassign [load_location $iterm] x y
    set value [expr {$axis eq "x" ? $x : $y}]
    if {$value < $middle} {
      dict lappend parts [lindex $halves 0] $iterm
    } else {
      dict lappend parts [lindex $halves 2] $iterm
    }
  }
  set taps {}
  foreach {side half} $halves {
    set loads [dict get $parts $side]
    if {![llength $loads]} {
      continue
    }
    lassign $half hx0 hy0 hx1 hy1
    set child $net
    if {$buffered} {
      set master [expr {[llength $levels] == 1 ? $tap_master : ""}]
      set child [insert_clock_buffer $net $loads ${name}_$side [expr {($hx0 + $hx1) / 2.0}] [expr {($hy0 + $hy1) / 2.0}] $master $clock_trunk_clearance]
    }
    foreach tap [split_branch $child $loads $half [lrange $levels 1 end] ${name}_$side $tap_master] {
      if {$tap ni $taps} {
        lappend taps $tap
      }
    }
  }
  return $taps
}

# Put a clock's loads behind one root buffer at its pin, inside the core and clear of
# the macros; return the root buffer's net and the point at the pin
proc build_root {clock master} {
  global clock_trunk_clearance
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  set iterms [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set core [$block getCoreArea]
  set root_x [expr {min(max($pin_x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 1.0)}]
  set root_y [expr {min(max($pin_y, [microns [$core yMin]] + 0.5), [microns [$core yMax]] - 0.5)}]
  return [list [insert_clock_buffer $clock $iterms ${clock}_root $root_x $root_y $master $clock_trunk_clearance] $root_x $root_y]
}

# Build a clock's trunk: a root buffer at its pin, buffers along an L to the centre
# of its registers (first along the pin's edge), and a tree of halves from there.
# Return the tap nets.
proc build_trunk {clock levels} {
  global clock_trunk_span trunk_nets clock_root_buffer clock_centre_buffer clock_trunk_clearance clock_trunk_masters
  set masters [dict create root $clock_root_buffer centre $clock_centre_buffer tap ""]
  if {[dict exists $clock_trunk_masters $clock]} {
    set masters [dict merge $masters [dict get $clock_trunk_masters $clock]]
  }
  set root_master [dict get $masters root]
  set centre_master [dict get $masters centre]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }

  # Find the box of the registers
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [load_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]

  # Place the root buffer at the pin
  lassign [build_root $clock $root_master] current root_x root_y

  # Place repeaters along the L, first leg along the edge of the pin
  set first [expr {abs($centre_x - $root_x)}]
  set second [expr {abs($centre_y - $root_y)}]
  set length [expr {$first + $second}]
  set count [expr {int(ceil($length / $clock_trunk_span))}]
  for {set index 1} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $first} {
      set x [expr {$root_x + ($centre_x > $root_x ? 1 : -1) * $distance}]
      set y $root_y
    } else {
      set x $centre_x
      set y [expr {$root_y + ($centre_y > $root_y ? 1 : -1) * ($distance - $first)}]
    }
    lappend trunk_nets $current
    set current [insert_clock_buffer $current $iterms ${clock}_trunk_$index $x $y "" $clock_trunk_clearance]
  }

  # Place the centre buffer and split from there
  lappend trunk_nets $current
  set current [insert_clock_buffer $current $iterms ${clock}_centre $centre_x $centre_y $centre_master $clock_trunk_clearance]
  return [split_branch $current $iterms $box $levels ${clock}_tap [dict get $masters tap]]
}

# Find the nets behind the clock gates that the given nets reach, gates behind gates too
proc gated_clock_nets {nets} {
  set block [ord::get_db_block]
  set found {}
  set pending $nets
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL" && [$gated getName] ni $found} {
        lappend found [$gated getName]
        lappend pending [$gated getName]
      }
    }
  }
  return $found
}

# Split loads in half across the longer side of their box until each part has at
# most size loads; return the parts
proc cluster_loads {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster_loads [lrange $sorted $half end] $size]]
}

# Middle of the given terms, in um
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Put the given loads of a net behind buffers, one for each group of at most size
# loads, at the middle of its group; return the new nets
proc buffer_groups {net iterms size master suffix} {
  set nets {}
  set index 0
  foreach loads [cluster_loads $iterms $size] {
    lassign [centroid $loads] x y
    lappend nets [insert_clock_buffer $net $loads ${net}_${suffix}_$index $x $y $master]
    incr index
  }
  return $nets
}

# Put the registers that a tap clocks directly behind cluster buffers, so that they
# see one stage as the gated registers do through their clock gate; return the
# cluster nets
proc cluster_direct_loads {net size master} {
  set direct {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  return [buffer_groups $net $direct $size $master cluster]
}

# Move the gates and cluster buffers on a tap net, with the root buffer of the tree
# that each drives, beside the tap. The tap net is then short and the strong root
# buffer drives the wire to the gate's registers.
proc pull_gates {net} {
  set block [ord::get_db_block]
  lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
  set moved 0
  foreach iterm [[$block findNet $net] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    $gate setLocation $x $y
    incr moved
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        [[lindex $loads 0] getInst] setLocation $x $y
      }
    }
  }
  return $moved
}

# Drive the loads of a tap net from two tap buffers side by side, the tap and a clone
# of it on the same input net, each taking the half of the loads on its side across
# the longer side of their box; return the clone's net. The gates that place_far_gates
# moves toward their registers take their distance as long wires on the tap net, and
# one BUFx24 with 26 gates and cluster buffers left 62.8 ps of slew at two far loads
# in run prove-8a222b6, over the 60 ps limit on clock nets. Each clone halves the load
# of its tap and adds one buffer input to the H-tree net above it, the same at every
# tap, so that the taps stay alike.
proc clone_tap {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set tap [[$net getFirstOutput] getInst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 2} {
    error "tap net $name has [llength $loads] loads, too few to share"
  }
  set moved [lindex [cluster_loads $loads [expr {([llength $loads] + 1) / 2}]] 1]
  set clone [odb::dbInst_create $block [$tap getMaster] ${name}_clone]
  set output [odb::dbNet_create $block ${name}_clone]
  $output setSigType CLOCK
  $clone setLocation {*}[$tap getLocation]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$tap findITerm A] getNet]
  [$clone findITerm Y] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  return [$output getName]
}

# Farthest distance from a point to any of the given loads, in um
proc reach_from {x y iterms} {
  set far 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $far
}

# Move each gate whose tree root reaches more than limit um, with that root, from
# where it stands toward the middle of the root's loads, to the first tenth of the
# way from which the root reaches no more than limit. The gate's clock input then
# takes the rest of the distance, as one load on its tap's net, and no root drives a
# long wire to several loads. The roots below the clock gates stand at their taps, up
# to 66 um from the leaf buffers that they drive. Such a net needs its M6 and M7 wire
# to meet the slew limit, and the global router leaves some of them on M4 and M5
# although their layer range is M6 and M7 (23 of 361 nets above the leaves in one
# run, among them a gate's root net at 145 to 164 ps). Return the number of gates
# moved.
proc place_far_gates {nets limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    if {$root_net eq "NULL"} {
      continue
    }
    set leaves [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [iterm_location [$root findITerm Y]] start_x start_y
    if {[llength $leaves] < 2 || [reach_from $start_x $start_y $leaves] <= $limit} {
      continue
    }
    lassign [centroid $leaves] middle_x middle_y
    for {set step 1} {$step <= 10} {incr step} {
      set x [expr {$start_x + ($middle_x - $start_x) * $step / 10.0}]
      set y [expr {$start_y + ($middle_y - $start_y) * $step / 10.0}]
      if {[reach_from $x $y $leaves] <= $limit} {
        break
      }
    }
    lassign [clear_of_macros $x $y 1.0] x y
    foreach inst [list $gate $root] {
      $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    }
    incr moved
  }
  return $moved
}
