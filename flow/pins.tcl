# ports of one edge, by prefix in the order given and by bit within a bus
proc edge_ports {block prefixes taken_name} {
  upvar $taken_name taken
  set ordered {}
  foreach prefix $prefixes {
    set keys {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $prefix* $name] || [dict exists $taken $name]} continue
      if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
      }
      lappend keys [list $base $bit $bterm]
      dict set taken $name $prefix
    }
    foreach key [lsort -index 0 [lsort -integer -index 1 $keys]] {
      lappend ordered [lindex $key 2]
    }
  }
  return $ordered
}

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set vertical_tracks [lrange [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX] 0 1]
set horizontal_tracks [lrange [[$block findTrackGrid [$tech findLayer $pin_layer_horizontal]] getGridY] 0 1]
set pin_width [ord::dbu_to_microns [[$tech findLayer $pin_layer_vertical] getWidth]]
set pin_length [expr {8 * $pin_width}]

# no east or west pin in the lowest part of the edge, which the strip revision also keeps clear
set side_low [expr {max($core_ly, $pin_keepout_fraction * $die_top + 1.0)}]

set taken {}
foreach {edge prefixes} [list \
    west $west_prefixes south $south_prefixes east $east_prefixes north $north_prefixes] {
  set ports [edge_ports $block $prefixes taken]
  if {$edge in {west east}} {
    lassign [list $side_low $core_uy] low high
    set layer $pin_layer_horizontal
    lassign $horizontal_tracks first second
  } else {
    lassign [list $core_lx $core_ux] low high
    set layer $pin_layer_vertical
    lassign $vertical_tracks first second
  }
  set step [expr {$second - $first}]
  set pitch [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach bterm $ports {
    set along [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $pitch}]]
    set along [ord::dbu_to_microns [expr {$first + round(double($along - $first) / $step) * $step}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_right $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_top] }
    }
    # the pin runs across the edge, along its layer's direction, so that the router reaches it from its track
    if {$edge in {west east}} {
      set size [list $pin_length $pin_width]
    } else {
      set size [list $pin_width $pin_length]
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-5s %4d at %.3f um pitch" $edge [llength $ports] $pitch]
}

foreach bterm [$block getBTerms] {
  if {![dict exists $taken [$bterm getName]]} {
    error "pins: [$bterm getName] matches no edge prefix"
  }
}
