source flow/corners.tcl

# the ECO's threshold-voltage swaps, put on the routed database, or with ECO_DATABASE=final on the final one
set database [expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "route"}]
set prefix [expr {$database eq "final" ? "eco_final" : "eco"}]
if {$database eq "final" && [file size $build_dir/${prefix}_swaps.txt] == 0} {
  puts "eco: no swap, the final database stands"
  exit
}
read_db $build_dir/$database.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# the global router follows the swaps in incremental mode, which is never ended, so that no net is routed again
global_route -start_incremental
set file [open $build_dir/${prefix}_swaps.txt]
set swapped 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no cell $name or master $master_name"
  }
  set before [$inst getMaster]
  if {[$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]} {
    error "eco: $master_name has another outline than [$before getName]"
  }
  $inst swapMaster $master
  incr swapped
}
close $file

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    error "eco: net [$net getName] has no routed wire"
  }
}
puts "eco: $swapped cells swapped to another threshold voltage"

if {$database eq "final"} {
  set fillers {}
  foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v
} else {
  write_db $build_dir/eco.odb
}
