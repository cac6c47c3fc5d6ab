# one record macro moved one site east, and the pin wb_credit moved one track up the east edge
set source [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "build/strip/final.odb"}]
set cases [expr {[info exists ::env(CASE_DIR)] ? $::env(CASE_DIR) : "build/strip/cases"}]
read_db $source
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName] by 0.054 um"
    break
  }
}

set bterm [$block findBTerm wb_credit]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2 + 48}]]
place_pin -pin_name wb_credit -layer $layer -location [list $x $y] \
  -pin_size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]] -force_to_die_boundary
puts "moved wb_credit up by 0.048 um"

file mkdir $cases
write_db $cases/macro_pin_moved.odb
