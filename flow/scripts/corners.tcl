# Stage setup with the slow and fast corners

source flow/settings.tcl
set_thread_count $threads

# Name the corners before any Liberty is read. The ECO's checks add the typical
# corner, at which sign-off also judges slew.
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners

# Read the cells of each corner first, so that the SDC is taken in ps and fF. The
# macros have only a typical view, which serves every corner under its derates, and
# reading it again for another corner is reported as a library read twice.
suppress_message STA 1212
suppress_message STA 1140
set corner_libs [dict create slow _SS_ typical _TT_ fast _FF_]
foreach corner $flow_corners {
  foreach lib [concat [string map [list _SS_ [dict get $corner_libs $corner]] $slow_libs] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
