# Scan chains by leaf cluster

set scan_masters "^[regsub {x[0-9]+_} $scan_flop {x[0-9]+_}]\$"
set scan_corners {fast slow}
array unset clock_paths
array unset clock_credits
array unset flop_clocks

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  global scan_masters
  return [regexp $scan_masters [[$inst getMaster] getName]]
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the clock nets from the root down to the given net, through buffers and the
# clock input of each gate
proc clock_path {net} {
  global clock_paths
  set name [$net getName]
  if {[info exists clock_paths($name)]} {
    return $clock_paths($name)
  }
  set path [list $net]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        error "clock net $name is driven by [$inst getName], not a buffer or gate"
      }
      set input [lindex $inputs 0]
    }
    set path [concat [clock_path [$input getNet]] $path]
  }
  set clock_paths($name) $path
  return $path
}

# Find a clock path's tap, the first net below the trunk rule, and the root of its
# leaf tree, the net below the deepest clock gate or cluster buffer (the tap where
# there is none); return their levels
proc tree_levels {path} {
  set tap 0
  set gate 0
  set level 0
  foreach net $path {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set tap [expr {$level + 1}]
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match *_cluster_* [$inst getName]]} {
        set gate $level
      }
    }
    incr level
  }
  set tap [expr {min($tap, [llength $path] - 1)}]
  return [list $tap [expr {max($tap, $gate)}]]
}

# Return a pin's early and late rising clock arrival at each corner, in ps, as a dict
# keyed by corner and min or max
proc clock_arrivals {pin} {
  set arrivals [dict create]
  foreach min_max {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      set key [list [lindex [$path tag] 1] $min_max]
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrivals $key] ||
          ($min_max eq "max" ? $arrival > [dict get $arrivals $key] : $arrival < [dict get $arrivals $key])} {
        dict set arrivals $key $arrival
      }
    }
    $paths finish
  }
  return $arrivals
}

# Return the pessimism that a hold or setup check removes at the last net that two
# clock paths share, the late less the early arrival at its driver
proc common_credit {net corner} {
  global clock_credits
  set key "[$net getName] $corner"
  if {![info exists clock_credits($key)]} {
    set driver [net_driver $net]
    set clock_credits($key) 0.0
    if {$driver ne ""} {
      set arrivals [clock_arrivals [iterm_pin $driver]]
      set clock_credits($key) [expr {[dict get $arrivals [list $corner max]] - [dict get $arrivals [list $corner min]]}]
    }
  }
  return $clock_credits($key)
}

# Record each scan flop's clock path, tree levels and arrivals
proc read_flop_clocks {} {
  global flop_clocks scan_corners
  sta::find_timing
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set path [clock_path [$clock getNet]]
    set arrivals [clock_arrivals [iterm_pin $clock]]
    foreach corner $scan_corners {
      foreach min_max {min max} {
        if {![dict exists $arrivals [list $corner $min_max]]} {
          error "no $min_max clock arrival at [$inst getName] at the $corner corner"
        }
      }
    }
    set flop_clocks([$inst getName]) [list $path [tree_levels $path] $arrivals]
  }
}

# Return a link's shared branch (leaf net, leaf tree, tap or none) and, at each corner,
# the capture's late arrival less the launch's early one less the common pessimism,
# as the hold check on the scan input takes them
proc link_skew {launch capture} {
  global flop_clocks scan_corners
  lassign $flop_clocks($launch) launch_path - launch_arrivals
  lassign $flop_clocks($capture) capture_path levels capture_arrivals
  lassign $levels tap gate
  set common 0
  while {$common < min([llength $launch_path], [llength $capture_path]) &&
         [lindex $launch_path $common] eq [lindex $capture_path $common]} {
    incr common
  }
  if {$common == [llength $launch_path] && $common == [llength $capture_path]} {
    set class leaf
  } elseif {$common > $gate} {
    set class tree
  } elseif {$common > $tap} {
    set class tap
  } else {
    set class other
  }
  set skews {}
  foreach corner $scan_corners {
    set credit [expr {$common ? [common_credit [lindex $capture_path [expr {$common - 1}]] $corner] : 0.0}]
    lappend skews [expr {[dict get $capture_arrivals [list $corner max]] - [dict get $launch_arrivals [list $corner min]] - $credit}]
  }
  return [list $class {*}$skews]
}

# Walk back from a scan input through buffers to the flop or port that drives it;
# return {flop|port object buffers reader}, the reader being the pin on the source's net
proc scan_source {iterm} {
  set buffers {}
  set reader $iterm
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan input [[$reader getInst] getName]/[[$reader getMTerm] getName] is open"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {![llength [$net getBTerms]]} {
        error "scan net [$net getName] has no driver"
      }
      return [list port [lindex [$net getBTerms] 0] $buffers $reader]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst $buffers $reader]
    }
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}]
    if {[llength $inputs] != 1} {
      error "scan net [$net getName] is driven by [$inst getName], not a buffer"
    }
    lappend buffers $inst
    set reader [lindex $inputs 0]
    set net [$reader getNet]
  }
}

# Trace every chain from its scan input port to its scan output port; set chain_flops,
# chain_heads (the net at the first scan input), chain_tails (the scan output ports)
# and link_buffers (the buffers in front of each scan input,
# nearest the input first)
proc trace_chains {} {
  global chain_flops chain_heads chain_tails chain_clocks link_buffers
  set block [ord::get_db_block]
  set successor [dict create]
  set first [dict create]
  set link_buffers [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [scan_source [$inst findITerm SI]] kind source buffers
    dict set link_buffers [$inst getName] $buffers
    if {$kind eq "port"} {
      dict set first [$source getName] $inst
    } else {
      dict set successor [$source getName] $inst
    }
  }
  set chain_flops {}
  set chain_heads {}
  set chain_tails {}
  set chained 0
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set port "scan_in\\\[$chain\\\]"
    if {![dict exists $first $port]} {
      error "no flop on $port"
    }
    set inst [dict get $first $port]
    lappend chain_heads [[$inst findITerm SI] getNet]
    set order {}
    while {1} {
      lappend order [$inst getName]
      if {![dict exists $successor [$inst getName]]} {
        break
      }
      set inst [dict get $successor [$inst getName]]
    }
    lassign [scan_source [$block findBTerm "scan_out\\\[$chain\\\]"]] kind last buffers
    if {$kind ne "flop" || [$last getName] ne [lindex $order end]} {
      error "chain $chain does not end on scan_out\[$chain\]"
    }
    dict set link_buffers "scan_out\[$chain\]" $buffers
    lappend chain_flops $order
    # Reconnect the port itself, since a buffer in front of it can also drive the
    # last flop's functional loads, which must stay on that flop
    lappend chain_tails [$block findBTerm "scan_out\\\[$chain\\\]"]
    incr chained [llength $order]
  }
  if {$chained != [dict size $first] + [dict size $successor]} {
    error "[expr {[dict size $first] + [dict size $successor] - $chained}] scan flops are in no chain"
  }
  return $chained
}

# Summarize the flop-to-flop links of the given chains by shared branch, with the
# skew that the hold check sees at each corner, the links later than the window and
# the hold buffers in front of their scan inputs where the chains are built; write one
# line a link to the file
proc link_table {label chains window file {built 1}} {
  global link_buffers scan_corners
  set block [ord::get_db_block]
  set classes {leaf tree tap other}
  foreach class $classes {
    set stats($class) {0 0.0 "" 0 0 0}
  }
  set histogram [dict create]
  set wire 0.0
  sta::find_timing
  set handle [open $file w]
  puts $handle "launch capture branch skew_fast_ps skew_slow_ps hold_buffers wire_um"
  foreach order $chains {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      lassign [link_skew $launch $capture] class fast slow
      set buffers [expr {$built ? [llength [lsearch -all -regexp [lmap inst [dict get $link_buffers $capture] {$inst getName}] {^hold[0-9]+$}]] : 0}]
      set length [distance [inst_location [$block findInst $launch]] [inst_location [$block findInst $capture]]]
      set wire [expr {$wire + $length}]
      puts $handle [format "%s %s %s %.1f %.1f %d %.1f" $launch $capture $class $fast $slow $buffers $length]
      lassign $stats($class) count total worst late buffered buffer_count
      set stats($class) [list [incr count] [expr {$total + $fast}] [expr {$worst eq "" ? $fast : max($worst, $fast)}] \
        [expr {$late + ($fast > $window)}] [expr {$buffered + ($buffers > 0)}] [expr {$buffer_count + $buffers}]]
      foreach corner $scan_corners skew [list $fast $slow] {
        dict incr histogram [list $corner [expr {int(floor($skew / 5.0)) * 5}]]
      }
    }
  }
  close $handle

  puts "Scan links $label at the fast corner, capture late less launch early less common pessimism:"
  puts [format "  %-12s %6s %8s %8s %14s %14s %8s" "shared" links "mean ps" "max ps" "over [format %.1f $window] ps" "with buffers" buffers]
  set names {leaf "leaf net" tree "leaf tree" tap "tap" other "none"}
  set summary [dict create]
  foreach class $classes {
    lassign $stats($class) count total worst late buffered buffer_count
    puts [format "  %-12s %6d %8s %8s %14d %14d %8d" [dict get $names $class] $count \
      [expr {$count ? [format %.1f [expr {$total / $count}]] : "-"}] [expr {$count ? [format %.1f $worst] : "-"}] \
      $late $buffered $buffer_count]
    dict set summary $class $stats($class)
  }
  puts [format "  flop-to-flop wire %.0f um (Manhattan)" $wire]
  dict set summary wire $wire
  if {$built} {
    set port_buffers 0
    set chain 0
    foreach order $chains {
      foreach key [list [lindex $order 0] "scan_out\[$chain\]"] {
        incr port_buffers [llength [lsearch -all -regexp [lmap inst [dict get $link_buffers $key] {$inst getName}] {^hold[0-9]+$}]]
      }
      incr chain
    }
    puts "  hold buffers between the scan ports and the chains: $port_buffers"
  }

  puts "Scan link skew histogram $label, links a 5 ps bin:"
  puts [format "  %12s %8s %8s" "bin ps" {*}$scan_corners]
  set bins [lsort -integer -unique [lmap key [dict keys $histogram] {lindex $key 1}]]
  foreach bin $bins {
    set counts [lmap corner $scan_corners {expr {[dict exists $histogram [list $corner $bin]] ? [dict get $histogram [list $corner $bin]] : 0}}]
    puts [format "  %5d to %4d %8d %8d" $bin [expr {$bin + 5}] {*}$counts]
  }
  return $summary
}

# Order units depth first down the clock tree, from the cursor. Above the leaf trees
# the branches of each net are taken latest clock first. Inside a leaf tree each net
# starts on its earliest branch and ends on its latest, with the rest nearest first
# in between, so that the link from one leaf tree to the next leaves late and lands
# early. The units of one leaf net are taken nearest first.
proc tree_order {units depth} {
  global unit_path unit_location unit_arrival unit_levels
  set items {}
  set branches [dict create]
  foreach unit $units {
    if {[llength $unit_path($unit)] > $depth} {
      dict lappend branches [lindex $unit_path($unit) $depth] $unit
    } else {
      lappend items [list {*}$unit_location($unit) $unit_arrival($unit) unit [list $unit]]
    }
  }
  if {![dict size $branches]} {
    return [nearest_order $units]
  }
  dict for {net members} $branches {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit_location($unit) 0]}]
      set y [expr {$y + [lindex $unit_location($unit) 1]}]
      set arrival [expr {$arrival + $unit_arrival($unit)}]
    }
    set count [llength $members]
    lappend items [list [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] branch $members]
  }
  set inside [expr {$depth > [lindex $unit_levels([lindex $units 0]) 1]}]
  set last ""
  set order {}
  if {$inside && [llength $items] > 1} {
    set items [lsort -real -index 2 $items]
    set last [lindex $items end]
    lappend order {*}[take_item [lindex $items 0] $depth]
    set items [lrange $items 1 end-1]
  }
  while {[llength $items]} {
    set best [pick_item $items $inside]
    lappend order {*}[take_item [lindex $items $best] $depth]
    set items [lreplace $items $best $best]
  }
  if {$last ne ""} {
    lappend order {*}[take_item $last $depth]
  }
  return $order
}

# Return the index of the nearest item to the cursor, or of the latest
proc pick_item {items nearest} {
  global cursor
  set best 0
  set best_value ""
  set index 0
  foreach item $items {
    set value [expr {$nearest ? [distance $item $cursor] : -[lindex $item 2]}]
    if {$best_value eq "" || $value < $best_value} {
      set best $index
      set best_value $value
    }
    incr index
  }
  return $best
}

# Order the units of one item, a unit or a branch below the given depth
proc take_item {item depth} {
  global cursor
  lassign $item x y - kind members
  if {$kind eq "unit"} {
    set cursor [list $x $y]
    return $members
  }
  return [tree_order $members [expr {$depth + 1}]]
}

# Order units from the cursor to the nearest unit left, each in turn
proc nearest_order {units} {
  global unit_location cursor
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set length [distance $unit_location($unit) $cursor]
      if {$best_distance eq "" || $length < $best_distance} {
        set best $index
        set best_distance $length
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set cursor $unit_location($unit)
  }
  return $order
}

# Plan new chains from the traced ones: return the flops of each chain in order
proc plan_chains {} {
  global chain_flops chain_clocks scan_chains flop_clocks unit_flops unit_path unit_location unit_arrival unit_levels cursor
  set block [ord::get_db_block]

  # Keep each synchronizer's two stages together, in order, as one unit placed at
  # their mean location under the first stage's leaf net
  array unset unit_flops
  array unset unit_path
  array unset unit_location
  array unset unit_arrival
  array unset unit_levels
  set domain_units [dict create]
  set pairs 0
  foreach order $chain_flops clock $chain_clocks {
    for {set position 0} {$position < [llength $order]} {incr position} {
      set name [lindex $order $position]
      set flops [list $name]
      if {[regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} $name]} {
        if {$position == [llength $order] - 1} {
          error "chain ends on the synchronizer stage $name"
        }
        lappend flops [lindex $order [incr position]]
        incr pairs
      }
      set unit_flops($name) $flops
      set locations [lmap flop $flops {inst_location [$block findInst $flop]}]
      set unit_location($name) [list [expr {([lindex $locations 0 0] + [lindex $locations end 0]) / 2.0}] \
        [expr {([lindex $locations 0 1] + [lindex $locations end 1]) / 2.0}]]
      set unit_path($name) [lindex $flop_clocks($name) 0]
      set unit_arrival($name) [dict get [lindex $flop_clocks($name) 2] {fast min}]
      set unit_levels($name) [lindex $flop_clocks($name) 1]
      dict lappend domain_units $clock $name
    }
  }
  puts "Grouped [array size unit_flops] units, $pairs of them synchronizer pairs"

  # Order each domain's units down its clock tree from its first scan input, and cut
  # the order into the domain's chains at the present lengths, one flop longer or
  # shorter where a synchronizer pair straddles a cut
  set planned {}
  set chain 0
  dict for {clock units} $domain_units {
    set cursor [port_location "scan_in\\\[$chain\\\]"]
    set order [tree_order $units 0]
    set leaves [lsort -unique [lmap unit $units {lindex $unit_path($unit) end}]]
    puts "Ordered [llength $units] $clock units under [llength $leaves] leaf nets"
    set target 0
    set placed 0
    set position 0
    set last [expr {$chain + [dict get $scan_chains $clock] - 1}]
    for {} {$chain <= $last} {incr chain} {
      incr target [llength [lindex $chain_flops $chain]]
      set chain_units {}
      while {$position < [llength $order] && ($placed < $target || $chain == $last)} {
        set unit [lindex $order $position]
        lappend chain_units $unit
        incr placed [llength $unit_flops($unit)]
        incr position
      }
      lappend planned $chain_units
    }
  }

  # Never end a chain on a synchronizer pair: swap the pair with the last single flop
  set chain 0
  set ordered {}
  foreach units $planned {
    if {[llength $unit_flops([lindex $units end])] > 1} {
      set position [llength $units]
      while {[incr position -1] >= 0 && [llength $unit_flops([lindex $units $position])] > 1} {}
      if {$position < 0} {
        error "chain $chain holds only synchronizers"
      }
      set pair [lindex $units end]
      lset units end [lindex $units $position]
      lset units $position $pair
    }
    lappend ordered [concat {*}[lmap unit $units {set unit_flops($unit)}]]
    incr chain
  }

  check_plan $ordered
  return $ordered
}

# Check a plan against the traced chains: the same flops, each chain's domain and
# length within one, and no chain ending on either stage of a synchronizer
proc check_plan {planned} {
  global chain_flops chain_clocks unit_flops
  set domains [dict create]
  foreach old $chain_flops clock $chain_clocks {
    foreach flop $old {
      dict set domains $flop $clock
    }
  }
  set chain 0
  foreach flops $planned old $chain_flops clock $chain_clocks {
    if {abs([llength $flops] - [llength $old]) > 1} {
      error "chain $chain would hold [llength $flops] flops instead of [llength $old]"
    }
    foreach flop $flops {
      if {![dict exists $domains $flop] || [dict get $domains $flop] ne $clock} {
        error "chain $chain on $clock would hold $flop from another domain"
      }
    }
    set last [lindex $flops end]
    if {![info exists unit_flops($last)] || [llength $unit_flops($last)] > 1} {
      error "chain $chain would end on the synchronizer stage $last"
    }
    incr chain
  }
  if {[lsort [concat {*}$planned]] ne [lsort [concat {*}$chain_flops]]} {
    error "the planned chains do not hold the traced chains' flops"
  }
}

# Connect each chain's scan inputs in the planned order, from the net at its first
# scan input to the pin at its scan output, and remove the buffers left driving
# nothing, nearest the scan inputs first
proc restitch {planned} {
  global chain_heads chain_tails link_buffers
  set block [ord::get_db_block]
  foreach flops $planned head $chain_heads tail $chain_tails {
    set net $head
    foreach name $flops {
      set input [[$block findInst $name] findITerm SI]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }
  }
  set removed 0
  dict for {input buffers} $link_buffers {
    foreach inst $buffers {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] ||
          [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]])} {
        break
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

set chain_clocks {}
dict for {clock chains} $scan_chains {
  lappend chain_clocks {*}[lrepeat $chains $clock]
}

# Count the links captured later than launched, or later by more than a given
# hold-free window
if {![info exists scan_window]} {
  set scan_window 0.0
}

# Trace the chains and read their clocks
puts "Traced [trace_chains] scan flops in [llength $chain_clocks] chains"
read_flop_clocks
set stitched [link_table "as stitched" $chain_flops $scan_window $build_dir/11_cts_scan_stitched.txt]
set planned [plan_chains]
if {[info exists scan_links_only] && $scan_links_only} {
  link_table "as planned" $planned $scan_window $build_dir/11_cts_scan_planned.txt 0
  return
}

# Restitch, trace again and check the chains against the plan
puts "Removed [restitch $planned] buffers left driving nothing"
estimate_parasitics -placement
trace_chains
if {$chain_flops ne $planned} {
  error "the traced chains differ from the plan"
}
set handle [open $build_dir/11_cts_scan_chains.txt w]
set chain 0
foreach flops $chain_flops clock $chain_clocks {
  puts $handle "$chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
  puts [format "Chain %2d on %s: %d flops" $chain $clock [llength $flops]]
  incr chain
}
close $handle
set restitched [link_table "restitched" $chain_flops $scan_window $build_dir/11_cts_scan_restitched.txt]
puts [format "Restitched %d chains: %d links within a leaf net, %d within a leaf tree, %d within a tap, %d across taps, flop-to-flop wire %.0f um (was %.0f um)" \
  [llength $chain_flops] {*}[lmap class {leaf tree tap other} {lindex [dict get $restitched $class] 0}] \
  [dict get $restitched wire] [dict get $stitched wire]]

# Put a buffer beside each scan output port, driving only the port, and return the
# number placed. The restitch connects each port to its chain's last flop, which can
# stand across the die from it, and the repairs of the later stages leave a net that
# drives an output port unrepaired: chains 5 and 12 came out at up to 236 ps of slew
# on 150 to 190 um port nets. With the buffer, the long wire ends at a cell input,
# which the repairs split like any other net. The port keeps a net of its own name.
proc buffer_scan_outputs {chains master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set placed 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\\\[$chain\\\]"]
    set net [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_out_buffer$chain]
    if {[$net getName] eq [$port getName]} {
      set inner [odb::dbNet_create $block scan_out_net$chain]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      if {[$block findNet [$port getName]] ne "NULL"} {
        error "scan_out\[$chain\]: a net named [$port getName] exists but is not the port's"
      }
      set outer [odb::dbNet_create $block [$port getName]]
      $port disconnect
      $port connect $outer
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr placed
  }
  return $placed
}
set scan_port_buffer BUFx4_ASAP7_75t_L
puts "Put [buffer_scan_outputs [llength $chain_flops] $scan_port_buffer] buffers beside the scan output ports"
estimate_parasitics -placement
