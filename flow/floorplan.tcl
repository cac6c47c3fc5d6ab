source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design_name
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells

# synthesis buffers go, repair_design buffers again after placement
remove_buffers

source flow/scan_swap.tcl

# outline from the cell area
set block [ord::get_db_block]
set cell_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$cell_area * $placement_growth * $final_growth / $target_utilization + $halo_area}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
set free_area [expr {$core_width * $core_height - $halo_area}]
set strip_height [expr {$strip_fraction * $free_area / $core_width + $macro_halo}]

puts [format "outline: cells %.1f um2, macros with halos %.1f um2, free %.1f um2" $cell_area $halo_area $free_area]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%% now, %.1f%% once placed and %.1f%% once routed, southern strip %.2f um" \
  $core_width $core_height [expr {100.0 * $cell_area / $free_area}] \
  [expr {100.0 * $cell_area * $placement_growth / $free_area}] \
  [expr {100.0 * $cell_area * $placement_growth * $final_growth / $free_area}] $strip_height]

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$die_margin + $core_width}]
set core_uy [expr {$die_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $die_margin}] [expr {$core_uy + $die_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# taps, and rows cut back to the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

write_db $build_dir/floorplan.odb
