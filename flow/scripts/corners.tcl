# Stage setup with the slow and fast corners

source flow/settings.tcl
set_thread_count $threads

# Name the corners before any Liberty is read
define_corners slow fast

# Take the fast cells from the same kit files at FF
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}

# Read the cells of each corner first, so that the SDC is taken in ps and fF. The
# macros have only a typical view, which serves both corners under their derates, and
# reading it for the second corner is reported as a library read twice.
suppress_message STA 1212
suppress_message STA 1140
foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
