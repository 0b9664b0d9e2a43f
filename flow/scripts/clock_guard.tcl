# Clock tree guard

# The tree is built and balanced in the clock stage alone. The later stages record it
# before their repairs and stop if any repair or legalization changed it.

# Find the clock gates and every cell that drives a clock net
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clocked [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      lappend cells $inst
    }
  }
  return $cells
}

# Record the pins of each clock net, and of each net into a clock cell's clock input,
# and each clock cell's master, place and orientation. The clock ports' nets come in by
# the second rule, since the flow marks them as clock nets only at global routing.
proc clock_snapshot {} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  foreach inst [clock_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
        lappend clock_nets [$iterm getNet]
      }
    }
  }
  set nets [dict create]
  foreach net [lsort -unique $clock_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells [dict create]
  foreach inst [clock_cells] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

# Count the clock nets and clock cells that differ from a snapshot, new ones included,
# print them, and stop the stage if there are any. A recorded net is found again by
# its name, since the repairs reset the signal type of the clock port nets.
proc check_clock_tree {before step} {
  lassign $before nets_before cells_before
  lassign [clock_snapshot] nets_after cells_after
  set block [ord::get_db_block]
  set nets_changed {}
  dict for {name pins} $nets_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend nets_changed $name
      continue
    }
    set pins_after {}
    foreach iterm [$net getITerms] {
      lappend pins_after [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins_after [$bterm getName]
    }
    if {[lsort $pins_after] ne $pins} {
      lappend nets_changed $name
    }
  }
  foreach name [dict keys $nets_after] {
    if {![dict exists $nets_before $name]} {
      lappend nets_changed $name
    }
  }
  set cells_changed {}
  foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    if {![dict exists $cells_before $name] || ![dict exists $cells_after $name] ||
        [dict get $cells_before $name] ne [dict get $cells_after $name]} {
      lappend cells_changed $name
    }
  }
  puts [format "%s changed %d of %d clock nets and %d of %d clock cells" $step \
    [llength $nets_changed] [dict size $nets_before] [llength $cells_changed] [dict size $cells_before]]
  foreach name [lrange $nets_changed 0 19] {
    puts "  clock net changed: $name"
  }
  foreach name [lrange $cells_changed 0 19] {
    puts "  clock cell changed: $name"
  }
  if {[dict size $nets_before] == 0 || [dict size $cells_before] == 0} {
    error "$step: the snapshot holds no clock nets or no clock cells"
  }
  if {[llength $nets_changed] + [llength $cells_changed] > 0} {
    error "$step changed the clock tree"
  }
}
