# Strict SDC reading

# Set the wire parasitics of the kit, with the top layers that it leaves out and the
# capacitances fitted to extraction
source $platform_dir/setRC.tcl
source flow/calibration/layer_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# Load the wires named by parasitics: an estimate (placement or global_routing), or a
# dict of corner and SPEF file. Stop on any warning of the SPEF reader, since a node
# that it cannot place leaves its net without parasitics.
proc load_parasitics {source} {
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } else {
    dict for {corner file} $source {
      utl::teeStringBegin
      read_spef -corner $corner $file
      set messages [utl::teeStringEnd]
      if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages message]} {
        error "$file: $message"
      }
    }
  }
}

# Once the tree is built, the port budgets count from the register nearest the mean
# clock arrival, which the SDC picks as it is read. Load the wires first, so that the
# pick is made on the wires that sign-off sees, and again after the SDC, because a load
# that it sets is timed wrongly until they are read again.
if {[info exists parasitics]} {
  load_parasitics $parasitics
}

# Read the func constraints and stop on any warning, such as a name that matches nothing
if {![info exists sdc_file]} {
  set sdc_file flow/sdc/lphy_func.sdc
}
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "$sdc_file: $message"
}
if {[info exists parasitics]} {
  load_parasitics $parasitics
}
