source flow/config.tcl
set_thread_count $threads

# timing views, slow corner
suppress_message STA 1212
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
