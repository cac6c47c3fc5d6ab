source flow/corners.tcl

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc

# fill, which has no pins, so the routed wires stay as they are; each gap takes the threshold voltage of its neighbours
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

set block [ord::get_db_block]
# port nets take their ports' names, since the netlist writer names a port's net after the port and a second net of
# that name then drives it too; run R6's placement had moved each buffered port onto a new net (port_net_N)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    $other rename "[$net getName]_inner"
  }
  $net rename [$bterm getName]
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v

# routed picture
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} $build_dir/final.png
