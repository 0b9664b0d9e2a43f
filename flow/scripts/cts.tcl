# Clock tree synthesis

source flow/scripts/corners.tcl
read_db $build_dir/10_place.odb
source flow/scripts/read_sdc.tcl
source flow/scripts/cts_trunk.tcl
source flow/scripts/cts_balance.tcl
source flow/scripts/cts_split.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set stage_start [clock seconds]

# Estimate clock wires on the trunk layer rather than at the kit's 51 ohm/um, because
# the nets above the leaves are routed on M6 and M7 and the leaf wires are short
set_wire_rc -clock -layer M6

# Keep the clock nets above the leaf level on the trunk layers. The range is stored in
# the database, and the global router applies it to every clock net that drives no
# register.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# Make the rule of the trunk nets, triple width and double spacing on the trunk layers.
# The deck forbids M6 and M7 wires whose width is an even multiple of the minimum
# (M6.W.3, M7.W.3), so double width is not drawable there. A triple-width wire needs
# the spacing table's wide spacing (72 nm), more than double the minimum (64 nm), and
# the router takes the rule's spacing in place of the table's, so the rule takes the
# larger of the two.
set spacings {}
set widths {}
foreach name $clock_trunk_layers {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set width [expr {3 * [$layer getWidth]}]
  set spacing [expr {max(2 * [$layer getSpacing], [$layer getSpacing $width 0])}]
  lappend spacings $name [expr {double($spacing) / [$block getDbUnitsPerMicron]}]
  lappend widths $name [expr {double($width) / [$block getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -spacing $spacings -width $widths

# Take the macro clock pins off the tree, to be hung back early once it is built
set macro_clocks [detach_macro_clocks]
puts "Detached [llength $macro_clocks] macro clock pins"

# Build the clk_core trunk from its pin and an H-tree of 8 taps over the registers,
# buffered at the halves and at the taps
set core_taps [build_trunk clk_core {{x 1} {y 0} {x 1}}]
puts "Built the clk_core trunk with [llength $core_taps] taps"

# Build the clk_rx trunk from its pin along the south band, with 4 taps
set rx_taps [build_trunk clk_rx {{x 1} {x 1}}]
puts "Built the clk_rx trunk with [llength $rx_taps] taps"

# Put the clk_core registers without a clock gate behind cluster buffers
set clock_cluster_size 128
set clock_cluster_buffer BUFx4_ASAP7_75t_L
set cluster_nets {}
foreach net $core_taps {
  lappend cluster_nets {*}[cluster_direct_loads $net $clock_cluster_size $clock_cluster_buffer]
}
puts "Put the ungated clk_core registers behind [llength $cluster_nets] cluster buffers"

# Give the trunk nets their rule
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "Assigned the trunk rule to [llength $trunk_nets] nets"

# Build the clk_sb root beside its pin, so that the port's driving cell sees one
# buffer input over a short wire. The tree builder's own two root buffers lie 39 and
# 56 um from the pin, which left 122 ps of slew on the port net at SS. The root net
# is listed with the trunks, so that the macro clocks hang below it.
set sb_root [lindex [build_root clk_sb $clock_root_buffer] 0]
set sb_root_location [[[[$block findNet $sb_root] getFirstOutput] getInst] getLocation]
lappend trunk_nets $sb_root
puts "Built the clk_sb root beside its pin"

# Build the leaf trees below the taps, below every clock gate and for clk_sb. The
# tree builder skipped the clk_sb root net as already buffered (CTS-0105) when its
# root was a BUFx12f, the master of the builder's own roots, so it is a BUFx16f.
set clock_leaf_root_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gated_nets [gated_clock_nets [concat $core_taps $sb_root]]
set leaf_nets [concat $cluster_nets $gated_nets $rx_taps $sb_root]
clock_tree_synthesis -clk_nets [join $leaf_nets] \
  -root_buf $clock_leaf_root_buffer -buf_list $clock_leaf_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
puts "Built leaf trees on [llength $leaf_nets] nets, [llength $gated_nets] of them gated"

# Put the clk_sb root back beside its pin, because the tree builder moves the driver
# of each net that it buffers to the middle of the net's registers
set sb_root_cell [[[$block findNet $sb_root] getFirstOutput] getInst]
$sb_root_cell setLocation {*}$sb_root_location
estimate_parasitics -placement

# Move each clk_core gate and cluster buffer, with its tree's root buffer, beside its tap
set moved 0
foreach net $core_taps {
  incr moved [pull_gates $net]
}
puts "Moved $moved gates and cluster buffers beside their taps"

# Move the gates whose tree roots would reach more than 35 um toward their loads
set clock_root_reach 35.0
puts "Moved [place_far_gates [concat $cluster_nets $gated_nets] $clock_root_reach] gates toward their loads, so that no tree root reaches more than $clock_root_reach um"

# Legalize the tree and connect the supplies of its buffers
global_connect
detailed_placement

# Share each clk_core tap net between its tap and a clone of the tap, once the gates
# and cluster buffers stand legal around it, and legalize the clones
set clone_nets [lmap net $core_taps {clone_tap $net}]
lappend core_taps {*}$clone_nets
global_connect
detailed_placement
puts "Cloned [llength $clone_nets] clk_core taps, each driving half of its tap net"

# Upsize the clock buffers that leave more than 50 ps of slew at the slow corner, to
# keep 10 ps under the limit of the constraints
set_propagated_clock [all_clocks]
puts "Upsized [upsize_clock_buffers 50.0 3] clock buffers for slew"

# Split the clock nets below the taps that read over the aim on global-route wires,
# then size the new buffers and their drivers
set clock_split_aim 50.0
set split_nets [split_clock_nets $clock_split_aim [concat $trunk_nets $core_taps $rx_taps]]
puts "Split $split_nets clock nets that read over $clock_split_aim ps on global-route wires"
puts "Upsized [upsize_clock_buffers 50.0 3] clock buffers for slew after the splits"

# Delay the clk_core gates and clusters that are early, so that the taps' registers
# meet the latest gates
set delay_buffers [balance_gates $core_taps 16.0 50.0 4]
puts "Kept $delay_buffers delay buffers to balance the clk_core gates"

# Lock the balanced tree. The macro clocks and the hold buffers
# crowd the cells beside the taps, and moving a gate or its delay buffers by 10 um
# shifts its registers by up to 20 ps after the tree was balanced.
set locked [lock_clock_cells]
puts "Locked [llength $locked] clock tree cells"

# Hang the macro clock pins back on their trees, early
puts "Hung [hang_macro_clocks $macro_clocks 4 60.0 50.0] macro clock pins early"

# Upsize the buffers whose nets the macro clocks pushed over the slew aim, then lock
# them again once legal
set hang_drivers [upsize_hang_drivers 50.0 3]
puts "Upsized [llength $hang_drivers] buffers that drive the macro clocks' nets, for slew"
global_connect
detailed_placement
foreach inst $hang_drivers {
  $inst setPlacementStatus LOCKED
}

# Make the macro clock pins that read under 30 ps early on a global route of the
# finished trees one delay buffer earlier
set macro_clock_route_least 30.0
set trimmed [trim_macro_clocks_on_route $macro_clocks $macro_clock_route_least]
puts "Moved [llength $trimmed] macro clock pins that read under $macro_clock_route_least ps early on global-route wires"
puts "Built the clock trees in [expr {[clock seconds] - $stage_start}] s"

# Read the constraints again, so that the port budgets count from the tree's mean
# arrival at each corner
set ::clock_tree_built 1
set clock_wire_layer M6
set parasitics placement
source flow/scripts/read_sdc.tcl

# Restitch the scan chains by leaf cluster ahead of the repairs, so that hold repair
# sees the new links and repair_design buffers their wires
source flow/scripts/cts_scan.tcl

# Repair slew, capacitance and fanout, then setup at the slow corner and hold at both,
# keeping a few ps of hold in hand
set hold_margin 5.0
repair_design
repair_timing -setup -repair_tns 100
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - [dict size $cells_before]}]

# Sort the hold buffers by the pins at the end of their chains: a scan input, a macro
# input, or any other data pin
proc hold_buffer_class {inst cells_before} {
  set classes {}
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    if {![dict exists $cells_before [$cell getName]]} {
      lappend classes [hold_buffer_class $cell $cells_before]
    } elseif {[[$cell getMaster] isBlock]} {
      lappend classes macro
    } elseif {[[$load getMTerm] getName] eq "SI"} {
      lappend classes scan
    } else {
      lappend classes functional
    }
  }
  foreach class {macro functional scan} {
    if {$class in $classes} {
      return $class
    }
  }
  return functional
}
set hold_classes [dict create scan 0 functional 0 macro 0]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict incr hold_classes [hold_buffer_class $inst $cells_before]
  }
}

# Legalize and connect the new cells' supplies, with the macro clock cells locked too.
# The clock cells stay locked through routing and the ECO, since the later legalizations
# would otherwise move them beside the new repair buffers and undo the balance. Cells
# are not mirrored, because optimize_mirroring flipped a different set of cells on
# each run from the same database, and the layout must repeat.
set locked [concat $locked [lock_clock_cells]]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the worst paths
set report $build_dir/11_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} >> $report

# Sum the setup slack of every endpoint by capturing clock at the slow corner, and
# find the worst hold at the fast corner
proc endpoint_slacks {clock delay scene file} {
  report_checks -path_delay $delay -scenes $scene -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -format end > $file
  set handle [open $file]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $handle
  return [list $worst $total $failing]
}
foreach clock {clk_core clk_rx clk_sb} {
  lassign [endpoint_slacks $clock max slow $build_dir/11_cts_$clock.rpt] worst total failing
  puts [format "Setup at slow on %s: WNS %s ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $failing]
  lassign [endpoint_slacks $clock min fast $build_dir/11_cts_${clock}_hold.rpt] worst total failing
  puts [format "Hold at fast on %s: worst %s ps, %d failing endpoints" $clock $worst $failing]
}

# Report each clock's insertion delay and skew over its registers at the slow corner.
# Skew is the latest late arrival less the earliest early one, less the pessimism of
# the path from the pin that every register shares.
proc early_arrival {pin corner} {
  set early ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$early eq "" || $arrival < $early} {
        set early $arrival
      }
    }
  }
  $paths finish
  return $early
}
proc shared_credit {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set credit 0.0
  while {1} {
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[llength $loads] != 1 || $output eq "NULL"} {
      return $credit
    }
    set pin [iterm_pin $output]
    set credit [expr {[get_property $pin arrival_max_rise] - [early_arrival $pin slow]}]
    set net [$output getNet]
  }
}
set clock_report $build_dir/11_cts_clocks.rpt
set handle [open $clock_report w]
foreach clock {clk_core clk_rx clk_sb} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [early_arrival $pin slow]
  }
  set latest [tcl::mathfunc::max {*}$late]
  set slew [tcl::mathfunc::max {*}[lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin slew_max_rise}]]
  set line [format "Clock %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps, clock pin slew up to %.1f ps at slow" \
    $clock [llength $late] [tcl::mathfunc::min {*}$late] $latest [expr {$latest - [tcl::mathfunc::min {*}$early] - [shared_credit $clock]}] $slew]
  puts $line
  puts $handle $line
}

# Report each macro clock pin's offset from the registers that launch its inputs
set offsets [macro_offsets $macro_clocks]
set inside 0
dict for {pin offset} $offsets {
  puts $handle [format "Macro clock %s: %.1f ps early" [string map {\\ {}} $pin] $offset]
  if {$offset >= [lindex $macro_clock_early 0] && $offset <= [lindex $macro_clock_early 1]} {
    incr inside
  }
}
close $handle
puts [format "Macro clocks: %d of %d pins %.0f to %.0f ps early, all from %.1f to %.1f ps" $inside [dict size $offsets] {*}$macro_clock_early \
  [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]

# Count the clock tree's buffers and the hold buffers
set clock_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts "Clock buffers: $clock_buffers, $delay_buffers of them balancing gates"
puts [format "Hold buffers: %d, %d on scan shift paths, %d on functional paths, %d at macro inputs" $hold_buffers \
  [dict get $hold_classes scan] [dict get $hold_classes functional] [dict get $hold_classes macro]]
report_design_area
puts "Instances after the clock tree: [llength [$block getInsts]]"

write_db $build_dir/11_cts.odb

# Draw the trunk nets on M6 and M7 and the tap nets on M2 and M3 as straight wires
# from their drivers, and save a picture of them. The database is written already,
# so the wires stay out of it.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach name [concat $trunk_nets $core_taps $rx_taps] {
  set net [$block findNet $name]
  set layers [expr {$name in $trunk_nets ? {M6 M7} : {M2 M3}}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  lassign [iterm_location [$net getFirstOutput]] x0 y0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [iterm_location $load] x1 y1
    $encoder newPath [$tech findLayer [lindex $layers 0]] ROUTED
    $encoder addPoint [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
    $encoder addPoint [expr {round($x1 * $dbu)}] [expr {round($y0 * $dbu)}]
    $encoder newPath [$tech findLayer [lindex $layers 1]] ROUTED
    $encoder addPoint [expr {round($x1 * $dbu)}] [expr {round($y0 * $dbu)}]
    $encoder addPoint [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  $encoder end
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $build_dir/cts.png
