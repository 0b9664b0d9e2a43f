# Strict SDC reading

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

# Set the wire parasitics of the kit, with the top layers that it leaves out and the
# capacitances fitted to extraction
source $platform_dir/setRC.tcl
source flow/calibration/layer_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
