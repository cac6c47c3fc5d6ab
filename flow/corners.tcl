source flow/config.tcl
set_thread_count $threads

# slow corner for setup, fast corner for hold; the macros have a typical view only, read into both
suppress_message STA 1212
define_corners ss ff
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $cell_libs(FF) $macro_libs] {
  read_liberty -corner ff $lib
}
