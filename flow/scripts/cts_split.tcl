# Clock nets split on global-route wires

# The placement estimate reads some clock nets below the taps up to 1.8 times faster
# than their extracted wires, because the router takes them round the macros and the
# crowd beside the taps. In run prove-cc6cfbf a gate's root net read 64 ps at the
# clock stage and 114 ps routed (122 ps at FF), over the clock-net limit of 60 ps and
# the sign-off limit of 120 ps, and ten nets were over 60 ps routed. A global route of
# the same tree read those nets at 0.7 to 1.1 times their extracted slew, and ranked
# the same nets highest. Each net below the taps that reads over the aim there has its loads
# split in two halves across the longer side of their box, with a buffer at the
# middle of each half, so that its driver sees two short loads and each half a short
# net. A driver with one load far from it gets a buffer beside it. Macro clock pins
# stay on the driver, early as they were hung. The trunk and tap nets keep their own
# sizing and rule. The guides of this route are cleared once it is read.
set clock_split_buffer BUFx12f_ASAP7_75t_L

# Worst slew at the input loads of a net, in ps, at the slow corner of the session
proc net_load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [iterm_pin $iterm]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

# Route the design globally, congestion allowed, and read the wires' parasitics
proc route_clock_estimate {} {
  global layer_adjustments route_threads threads
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_thread_count $route_threads
  global_route -allow_congestion
  set_thread_count $threads
  estimate_parasitics -global_routing
}

# Split each clock net below the taps whose loads read over aim ps on global-route
# wires; skip lists the nets left alone. Return the number of nets split.
proc split_clock_nets {aim skip} {
  global clock_split_buffer
  set block [ord::get_db_block]
  route_clock_estimate
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $skip || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set slew [net_load_slew $net]
    if {$slew > $aim} {
      lappend over [list [$net getName] $slew]
    }
  }
  grt::clear_route_guides
  set split 0
  foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry name slew
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    set driver [[$net getFirstOutput] getInst]
    set base clock_split_[incr split]
    if {[llength $loads] == 1} {
      lassign [iterm_location [$net getFirstOutput]] x y
      insert_clock_buffer $name $loads $base $x $y $clock_split_buffer
      puts [format "Split clock net %s (%.1f ps, one load): a buffer beside its driver %s" $name $slew [$driver getName]]
      continue
    }
    set index 0
    foreach half [cluster_loads $loads [expr {([llength $loads] + 1) / 2}]] {
      if {[llength $half] < 2} {
        continue
      }
      lassign [centroid $half] x y
      insert_clock_buffer $name $half ${base}_$index $x $y $clock_split_buffer 1.0
      incr index
    }
    puts [format "Split clock net %s (%.1f ps, %d loads) behind %d buffers" $name $slew [llength $loads] $index]
  }
  estimate_parasitics -placement
  return $split
}
