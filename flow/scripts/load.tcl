# Stage setup for every OpenROAD script

source flow/settings.tcl
set_thread_count $threads

# Read the slow corner, cells first
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
