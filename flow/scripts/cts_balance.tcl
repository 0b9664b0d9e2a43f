# Gate balancing and early macro clocks

set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_early {20.0 30.0}
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Late arrival at the slow corner, in ps
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the register clock terms below an instance's clock output, through buffers and gates
proc register_loads {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
          lappend pending [$load getInst]
        } else {
          lappend found $load
        }
      }
    }
  }
  return $found
}

proc registers_below {inst} {
  return [lmap load [register_loads $inst] {iterm_pin $load}]
}

# Find the root buffer of the tree that a gate drives, or "" if it drives no single buffer
proc tree_root {gate} {
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[lindex $loads 0] getInst]
    }
  }
  return ""
}

# Worst slew at the loads of an instance's output, in ps
proc load_slew {inst} {
  set slew 0.0
  set output [$inst findITerm Y]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      set slew [expr {max($slew, [get_property [iterm_pin $load] slew_max_rise])}]
    }
  }
  return $slew
}

# Bring the gates on the given nets toward a common mean arrival of their registers.
# The aim sits a little over half a buffer's delay below the latest gate at the start,
# because a late gate cannot be made earlier and a tree is only as tight as its latest
# gate. A gate that is early by half a buffer's delay or more gets a chain of buffers
# at its clock input, unless its latest register would pass the latest register at the
# start, and a delayed gate that ends up late by as much, or past that register, loses
# one. This keeps a gate whose registers are spread from setting the insertion delay.
# A smaller miss is trimmed by sizing the root buffer of the gate's tree one step down,
# where its slew leaves room. Each round legalizes the new buffers before it reads the
# timing, because buffers stacked at a gate move by up to 10 um, and learns a buffer's
# delay from the last round.
proc balance_gates {nets tolerance slew_limit rounds} {
  global clock_delay_buffer clock_buffer_sizes
  set block [ord::get_db_block]
  set gates {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gates [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set step 20.0
  set previous {}
  set counts {}
  set chains {}
  for {set round 0} {$round <= $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set means {}
    set latest {}
    foreach gate $gates {
      lassign $gate name pin
      set arrivals [lmap register [registers_below [$block findInst $name]] {late_arrival $register}]
      dict set means $gate [mean $arrivals]
      dict set latest $gate [tcl::mathfunc::max {*}$arrivals]
    }

    # Learn the step from the gates delayed or relieved in the last round
    set steps {}
    dict for {gate count} $counts {
      lappend steps [expr {([dict get $means $gate] - [dict get $previous $gate]) / $count}]
    }
    if {[llength $steps] >= 5} {
      set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }

    set sorted [lsort -real [dict values $means]]
    if {$round == 0} {
      set top [tcl::mathfunc::max {*}[dict values $latest]]
      set target [expr {max([lindex $sorted [expr {int(0.75 * ([llength $sorted] - 1))}]], [lindex $sorted end] - $step / 2.0 - $tolerance / 4.0)}]
    }
    puts [format "Gate balance round %d: gates %.1f to %.1f ps, aim %.1f ps, latest register %.1f ps, %.1f ps a buffer" $round [lindex $sorted 0] [lindex $sorted end] $target [tcl::mathfunc::max {*}[dict values $latest]] $step]
    if {$round == $rounds || [lindex $sorted end] - [lindex $sorted 0] <= $tolerance} {
      break
    }

    # Decide every change before making any, so that timing is read only once a round
    set previous $means
    set counts {}
    set resizes {}
    dict for {gate value} $means {
      lassign $gate name pin
      set miss [expr {$target - $value}]
      set above [expr {[dict get $latest $gate] - $top}]
      set count [expr {min(int(floor($miss / $step + 0.5)), int(floor(0.25 - $above / $step)))}]
      if {($count < 0 || $above > $step / 4.0) && [dict exists $chains $gate] && [llength [dict get $chains $gate]]} {
        dict set counts $gate -1
        continue
      }
      if {$count > 0} {
        dict set counts $gate $count
        continue
      }
      set root [tree_root [$block findInst $name]]
      if {$root eq "" || $miss < $tolerance / 4.0} {
        continue
      }
      set size [lsearch $clock_buffer_sizes [[$root getMaster] getName]]
      if {$size < 1 || [load_slew $root] > 0.7 * $slew_limit} {
        continue
      }
      lappend resizes $root [lindex $clock_buffer_sizes [expr {$size - 1}]]
    }

    # Delay the early gates, relieve the late ones and downsize the roots
    set relieved 0
    dict for {gate count} $counts {
      lassign $gate name pin
      if {$count < 0} {
        set chain [dict get $chains $gate]
        bypass_buffer [lindex $chain end]
        dict set chains $gate [lrange $chain 0 end-1]
        incr relieved
        continue
      }
      set iterm [[$block findInst $name] findITerm $pin]
      for {set index 0} {$index < $count} {incr index} {
        dict lappend chains $gate [[place_clock_buffer $iterm clock_delay $clock_delay_buffer] getName]
      }
    }
    foreach {root master} $resizes {
      $root swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set resized [expr {[llength $resizes] / 2}]
    puts "  [expr {[dict size $counts] - $relieved}] gates delayed, $relieved relieved, $resized root buffers resized"
  }
  set ::clock_delay_step $step
  set kept 0
  dict for {gate chain} $chains {
    incr kept [llength $chain]
  }
  return $kept
}

# Find the nets of a clock's tree that no gate follows, from its pin through buffers
proc ungated_nets {root} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Find the registers that launch the inputs that a macro clock pin samples
proc launching_registers {macro pin} {
  set inputs {}
  foreach edge [get_timing_edges -from [get_pins $macro/$pin]] {
    if {[$edge role] eq "setup"} {
      lappend inputs [$edge to_pin]
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach register_pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend registers $register_pin
    }
  }
  return $registers
}

# Give each detached macro clock pin a buffer of its own beside the pin, because a
# macro clock pin loads 25 fF, too much to share a tree net. Hang the buffer on the
# ungated net of its clock near the macro, behind a chain of delay buffers, so that
# the macro is clocked in the middle of the early window. Each pass then adds or
# takes out delay buffers where a macro is outside the window.
proc hang_macro_clocks {detached passes reach slew_limit} {
  global macro_clock_early macro_clock_buffer clock_buffer_sizes
  set block [ord::get_db_block]
  lassign $macro_clock_early low high
  set aim [expr {($low + $high) / 2.0}]

  # Find the ungated nets within reach of each pin that a buffer of BUFx8 or more
  # drives, with their latest load's arrival and their distance. Keep to the nets below
  # the trunks where there is one. A macro on a trunk net delays every gate after they
  # were balanced, and on the shared path from the pin it ends the share early.
  global trunk_nets
  set found {}
  foreach entry $detached {
    lassign $entry macro pin clock
    set macro_pin [[$block findInst $macro] findITerm $pin]
    lassign [iterm_location $macro_pin] macro_x macro_y
    set registers [launching_registers $macro $pin]
    if {![llength $registers]} {
      error "$macro/$pin samples no register output"
    }
    set nets {}
    set trunk {}
    foreach net [ungated_nets $clock] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [lsearch $clock_buffer_sizes [[[$driver getInst] getMaster] getName]] < 1} {
        continue
      }
      set distance Inf
      set arrival [late_arrival [iterm_pin $driver]]
      foreach net_pin [$net getITerms] {
        lassign [iterm_location $net_pin] x y
        set distance [expr {min($distance, abs($x - $macro_x) + abs($y - $macro_y))}]
        if {[$net_pin isInputSignal]} {
          set arrival [expr {max($arrival, [late_arrival [iterm_pin $net_pin]])}]
        }
      }
      if {$distance <= $reach && [$net getName] in $trunk_nets} {
        lappend trunk [list $net $arrival $distance]
      } elseif {$distance <= $reach} {
        lappend nets [list $net $arrival $distance]
      }
    }
    if {![llength $nets]} {
      set nets $trunk
    }
    if {![llength $nets]} {
      error "$macro/$pin has no ungated clock net within $reach um"
    }
    lappend found [list $macro_pin $registers $nets $macro_x $macro_y]
  }

  # Drive each macro pin from a buffer of its own on its nearest net, and measure the
  # buffer's delay there. Here and below, the parasitics are estimated between moving
  # pins and inserting buffers, because insert_buffer after a move stops with EST-0104.
  foreach entry $found {
    lassign $entry macro_pin registers nets
    $macro_pin connect [lindex [lsort -real -index 2 $nets] 0 0]
  }
  estimate_parasitics -placement
  set pins {}
  foreach entry $found {
    lassign $entry macro_pin registers nets macro_x macro_y
    set net [insert_clock_buffer [[$macro_pin getNet] getName] [list $macro_pin] macro_clock $macro_x $macro_y $macro_clock_buffer]
    set buffer [[[$block findNet $net] getFirstOutput] getInst]
    dict set pins [$buffer findITerm A] [dict create macro $macro_pin registers $registers nets $nets chain {}]
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {iterm state} $pins {
    dict set pins $iterm delay [expr {[late_arrival [iterm_pin [dict get $state macro]]] - [late_arrival [iterm_pin $iterm]]}]
  }

  # Choose for each buffer the net, and the number of delay buffers behind it, that best
  # meet the aim, a delay buffer taken as the gate balance last measured it. Every choice
  # is made before any change, so that timing is read only between changes.
  set step $::clock_delay_step
  set choices {}
  dict for {iterm state} $pins {
    set launch [mean [lmap register [dict get $state registers] {late_arrival $register}]]
    set choice ""
    foreach candidate [dict get $state nets] {
      lassign $candidate net arrival distance
      set count [expr {max(0, int(round(($launch - $arrival - [dict get $state delay] - $aim) / $step)))}]
      set miss [expr {abs($launch - $arrival - [dict get $state delay] - $count * $step - $aim) + 0.5 * $distance + 2.0 * $count}]
      if {$choice eq "" || $miss < [lindex $choice 0]} {
        set choice [list $miss $net $count]
      }
    }
    lappend choices $iterm [lrange $choice 1 2]
  }
  foreach {iterm choice} $choices {
    lassign $choice net count
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement
  foreach {iterm choice} $choices {
    lassign $choice net count
    for {set index 0} {$index < $count} {incr index} {
      add_macro_delay pins $iterm
    }
  }

  # Add or take out delay buffers while a macro's offset is outside the window. A miss
  # of less than half a delay buffer is trimmed by sizing the macro's own buffer one
  # step, down for a macro that is too early and up for one that is too late, until
  # the trim would turn back. A buffer is sized down only below half the slew limit,
  # since half the drive about doubles the slew. Each pass legalizes the new buffers
  # before it reads the timing.
  set open [dict keys $pins]
  for {set pass 0} {$pass < $passes && [llength $open]} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set changes {}
    foreach iterm $open {
      set state [dict get $pins $iterm]
      set offset [expr {[mean [lmap register [dict get $state registers] {late_arrival $register}]] - [late_arrival [iterm_pin [dict get $state macro]]]}]
      if {$offset < $low || $offset > $high} {
        lappend changes $iterm [expr {int(round(($offset - $aim) / $step))}] [expr {$offset > $high ? -1 : 1}]
      }
    }
    set open {}
    foreach {iterm change direction} $changes {
      set chain [dict get $pins $iterm chain]
      if {$change > 0} {
        for {set index 0} {$index < $change} {incr index} {
          add_macro_delay pins $iterm
        }
        lappend open $iterm
      } elseif {$change < 0 && [llength $chain]} {
        set removed [lrange $chain 0 [expr {-$change - 1}]]
        foreach name $removed {
          bypass_buffer $name
        }
        dict set pins $iterm chain [lrange $chain [llength $removed] end]
        lappend open $iterm
      } else {
        set buffer [$iterm getInst]
        set size [expr {[lsearch $clock_buffer_sizes [[$buffer getMaster] getName]] + $direction}]
        set trim [expr {[dict exists $pins $iterm trim] ? [dict get $pins $iterm trim] : $direction}]
        set room [expr {$direction > 0 || [load_slew $buffer] < 0.5 * $slew_limit}]
        if {$trim == $direction && $room && $size >= 0 && $size < [llength $clock_buffer_sizes]} {
          $buffer swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes $size]]
          dict set pins $iterm trim $direction
          lappend open $iterm
        }
      }
    }

    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement

  # Report where each macro clock hangs
  dict for {iterm state} $pins {
    set macro [dict get $state macro]
    set offset [expr {[mean [lmap register [dict get $state registers] {late_arrival $register}]] - [late_arrival [iterm_pin $macro]]}]
    puts [format "  %s/%s behind %d delay buffers, %.1f ps early" [string map {\\ {}} [[$macro getInst] getName]] [[$macro getMTerm] getName] [llength [dict get $state chain]] $offset]
  }
  return [dict size $pins]
}

# Read each macro clock pin's offset on a global route of the finished trees, and take
# the delay buffer at the head of its chain out of each pin that reads under least ps
# early; a pin without one hangs as early as its net allows. Return the pins changed.
# The placement estimate reads the wires of the macro clocks' nets and of the
# registers' leaf trees apart from the routed ones: routed, the pins of runs
# prove-ba30dfb and prove-c51d085 read from 23.0 ps less to 7.8 ps more early than on
# the estimate, and from 10.9 ps less to 7.8 ps more than on a global route of the
# clock stage's database. One pin fell to 6.8 and one to 9.0 ps early, under the 10 ps
# lower end of the window. A delay buffer taken out makes a pin about 27 ps earlier,
# which the window's upper end of 194.4 ps leaves room for.
proc trim_macro_clocks_on_route {detached least} {
  set block [ord::get_db_block]
  route_clock_estimate
  set changed {}
  dict for {pin offset} [macro_offsets $detached] {
    set name [string map {\\ {}} $pin]
    puts [format "Macro clock %s: %.1f ps early on global-route wires" $name $offset]
    if {$offset >= $least} {
      continue
    }
    set buffer [[[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput] getInst]
    set head ""
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match macro_delay_* [[$driver getInst] getName]]} {
      set head [$driver getInst]
      set driver [[[$head findITerm A] getNet] getFirstOutput]
    }
    if {$head eq ""} {
      puts "  $name hangs behind no delay buffer, and stays"
      continue
    }
    puts "  $name: took out [$head getName]"
    bypass_buffer [$head getName]
    lappend changed $pin
  }
  grt::clear_route_guides
  estimate_parasitics -placement
  return $changed
}

# Take a delay buffer out of a chain, its loads moved to its input net. This stands in
# for remove_buffers, after which the next legalization stops with EST-0104.
proc bypass_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Put one more delay buffer ahead of a macro clock buffer, and add it to the buffer's
# chain in the caller's pins
proc add_macro_delay {pins_name iterm} {
  global clock_delay_buffer
  upvar $pins_name pins
  set buffer [place_clock_buffer $iterm macro_delay $clock_delay_buffer]
  dict set pins $iterm chain [concat [dict get $pins $iterm chain] [list [$buffer getName]]]
}

# Put a buffer ahead of one clock input, beside it; return the buffer. It is made in
# the database directly, because insert_buffer stops with EST-0104 on some nets once
# legalization has moved cells.
proc place_clock_buffer {iterm name master} {
  set block [ord::get_db_block]
  set index [incr ::clock_buffer_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
  set output [odb::dbNet_create $block ${name}_$index]
  $output setSigType CLOCK
  set dbu [$block getDbUnitsPerMicron]
  lassign [iterm_location $iterm] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set input [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Report the offset of every macro clock pin
proc macro_offsets {detached} {
  set offsets {}
  foreach entry $detached {
    lassign $entry macro pin
    set registers [launching_registers $macro $pin]
    set launch [mean [lmap register $registers {late_arrival $register}]]
    dict set offsets $macro/$pin [expr {$launch - [late_arrival [get_pins $macro/$pin]]}]
  }
  return $offsets
}

# Lock every placed clock gate and every placed cell that drives a clock net; return them
proc lock_clock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clocked [string match ICG* [[$inst getMaster] getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Upsize each clock buffer whose loads see more than the slew limit at the slow
# corner, one size a round; return the number of buffers changed
proc upsize_clock_buffers {limit rounds} {
  global clock_buffer_sizes
  set block [ord::get_db_block]
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach inst [$block getInsts] {
      set size [lsearch $clock_buffer_sizes [[$inst getMaster] getName]]
      set output [$inst findITerm Y]
      if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1 || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set slew 0.0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set slew [expr {max($slew, [get_property [iterm_pin $load] slew_max_rise])}]
        }
      }
      if {$slew > $limit} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$size + 1}]]]
        incr upsized
      }
    }
    incr changed $upsized
    if {!$upsized} {
      break
    }
  }
  return $changed
}

# Upsize, one size a round, each buffer that drives a net on which macro clocks hang and
# whose loads see more than the slew limit at the slow corner. The macro clock buffers
# hang on their nets after the tree's buffers were sized, and six of them on the root
# net of the clk_sb registers' tree left it at 82 ps in the estimate and 108 ps routed.
# The upsized buffers are left free to move, since a locked buffer that grows would
# overlap its neighbours; return them.
proc upsize_hang_drivers {limit rounds} {
  global clock_buffer_sizes
  set block [ord::get_db_block]
  set upsized {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set drivers {}
    foreach inst [$block getInsts] {
      if {![string match macro_clock* [$inst getName]] && ![string match macro_delay* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![string match macro_* [$driver getName]] && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
    set changed 0
    foreach driver $drivers {
      set size [lsearch $clock_buffer_sizes [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1 || [load_slew $driver] <= $limit} {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffer_sizes [expr {$size + 1}]]]
      $driver setPlacementStatus PLACED
      if {$driver ni $upsized} {
        lappend upsized $driver
      }
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $upsized
}
