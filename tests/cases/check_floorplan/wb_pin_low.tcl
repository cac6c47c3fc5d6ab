# wb_credit at 16% of the east edge: clear of the base no-pin zone, inside the strip revision's
read_db build/flow/place.odb
set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
place_pin -pin_name wb_credit -layer M4 -location [list $die_right [expr {0.16 * $die_top}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
file mkdir build/flow/cases
write_db build/flow/cases/wb_pin_low.odb
