# macros by master and bank
set banks {}
set staging {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {u_bank[^0-9]*([0-9]+)} $name -> bank]} {
      error "macros: $name has no bank index"
    }
    set half [expr {[string match *u_lo* $name] ? "lo" : "hi"}]
    if {[dict exists $banks $bank $half]} {
      error "macros: bank $bank has two $half halves"
    }
    dict set banks $bank $half $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend staging $inst
  }
}
if {[dict size $banks] != 8 || [llength $staging] != 2} {
  error "macros: expected 8 record banks and 2 staging macros, found [dict size $banks] and [llength $staging]"
}

set record_master [[dict get $banks 0 lo] getMaster]
set record_width [ord::dbu_to_microns [$record_master getWidth]]
set record_height [ord::dbu_to_microns [$record_master getHeight]]
set staging_master [[lindex $staging 0] getMaster]
set staging_width [ord::dbu_to_microns [$staging_master getWidth]]
set staging_height [ord::dbu_to_microns [$staging_master getHeight]]

# record store in the north-west, banks 0-3 in the west column pair and 4-7 in the east one
# the low half is mirrored so that both halves have their pins on the shared channel
set pair_width [expr {2 * $record_width + $bank_channel}]
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [expr {$bank / 4}]
  set row [expr {$bank % 4}]
  set x [expr {$core_lx + $west_band + $pair * ($pair_width + $macro_gap)}]
  set y [expr {$core_uy - $macro_halo - ($row + 1) * $record_height - $row * $macro_gap}]
  place_macro -macro_name [[dict get $banks $bank lo] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $banks $bank hi] getName] \
    -location [list [expr {$x + $record_width + $bank_channel}] $y] -orientation R0
}
set store_right [expr {$core_lx + $west_band + 2 * $pair_width + $macro_gap + $macro_halo}]
set store_bottom [expr {$core_uy - $macro_halo - 4 * $record_height - 3 * $macro_gap - $macro_halo}]

# staging column on the east, above the southern strip, pins facing west
set x [expr {$core_ux - $staging_gap - $staging_width}]
set y [expr {$core_ly + $strip_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$y + $staging_height + $macro_gap}]
}
set staging_top [expr {$y - $macro_gap + $macro_halo}]
set centre_column [expr {$x - $macro_halo - $store_right}]

puts [format "macros: record store right %.2f bottom %.2f, centre column %.2f um, staging top %.2f" \
  $store_right $store_bottom $centre_column $staging_top]
if {$store_bottom < $core_ly + $strip_height || $staging_top > $core_uy || $centre_column < $minimum_centre_column} {
  error "macros: the outline is too small for the record store and the staging column"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
