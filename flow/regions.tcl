# lock table and request logic beside the snoop and fill pins
set request_top $core_ly
foreach bterm [$block getBTerms] {
  if {![string match sn_* [$bterm getName]] && ![string match fl_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set request_top [expr {max($request_top, [ord::dbu_to_microns [[$bpin getBBox] yMax]])}]
  }
}

set lock_insts {}
set lock_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_lock/* [$inst getName]] && ![string match u_request/* [$inst getName]]} continue
  lappend lock_insts $inst
  set master [$inst getMaster]
  set lock_area [expr {$lock_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# the west band up to the last snoop or fill pin, and as much of the south-west band as the rest needs
set band_right [expr {$core_lx + $west_band - $macro_halo}]
set band_area [expr {($band_right - $core_lx) * ($request_top - $core_ly)}]
set needed_area [expr {$lock_area * $placement_growth / $place_density}]
set south_height [expr {$store_bottom - $core_ly}]
set south_right [expr {$band_right + max(0.0, $needed_area - $band_area) / $south_height}]

set region [odb::dbRegion_create $block lock_request]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $core_lx $core_ly $band_right $request_top] {ord::microns_to_dbu $value}]
if {$south_right > $band_right} {
  odb::dbBox_create $region {*}[lmap value [list $band_right $core_ly $south_right $store_bottom] {ord::microns_to_dbu $value}]
}
foreach inst $lock_insts {
  $region addInst $inst
}
puts [format "regions: lock_request holds %d cells of %.1f um2, west band to %.2f um, south-west band to %.2f um" \
  [llength $lock_insts] $lock_area $request_top $south_right]
