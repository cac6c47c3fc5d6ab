# strip revision: keep the base's routed wires where nothing they connect has changed
#
# flow/strip.tcl removes the wires of the base's final database, and the global-route stage repairs and routes the
# strip revision as it does the base. This step then compares every net of the strip revision with the same net of
# the base, and copies the base's wires onto it only if it connects the same pins of the same cells, each of the same
# master at the same location and orientation, if its port pins (if any) have the same shapes, if none of the base's
# wire lies below the reduced core edge, and if it has no non-default rule. The clock tree's nets carry the tree
# builder's non-default rule, and the router reads their routed wires back with spacing markers that it cannot
# repair: on the platform's example design, a base routed to no violation read 4 markers on its two clock nets when
# routed again without a change, and kept them over 20 passes, while the same nets routed afresh left none. Every
# other net is routed from its global-route guides, so the detailed router works on the nets that the strip changed
# and not on the whole die (a full route of the strip revision took about as long as the base's, about 3 hours, run
# S10). The copy keeps the base's layers, points and vias; the nets it is made for connect the same cells, which keep
# their names in the strip revision.
source flow/corners.tcl

read_db $build_dir/groute.odb
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DIR)/final.odb
set base_block [[$base_db getChip] getBlock]

# the pins, cells, masters, locations and orientations that a net's wires connect
proc net_signature {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend parts [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend parts [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $parts]
}

# the lowest point of a net's wires
proc wire_floor {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set floor Inf
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set floor [expr {min($floor, [lindex [$decoder getPoint] 1])}]
    }
  }
  return $floor
}

set core_floor [[$block getCoreArea] yMin]
set kept 0
set changed 0
set low 0
set rule 0
set new 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    error "strip wires: [$net getName] has a wire before the base's are copied"
  }
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
    incr new
  } elseif {[net_signature $net] ne [net_signature $base_net]} {
    incr changed
  } elseif {[$net getNonDefaultRule] ne "NULL" || [$base_net getNonDefaultRule] ne "NULL"} {
    incr rule
  } elseif {[wire_floor [$base_net getWire]] < $core_floor} {
    incr low
  } else {
    [odb::dbWire_create $net] append [$base_net getWire]
    incr kept
  }
}
puts "strip wires: $kept nets take the base's wires; $changed changed nets, $rule nets with a non-default rule,\
  $low nets whose wires reach below the core edge and $new nets new or unrouted in the base do not; the detailed\
  router routes [expr {$changed + $rule + $low + $new}] nets"
if {$kept == 0} {
  error "strip wires: no net took the base's wires"
}

# the nets without wires are routed globally again among the copied wires: the global router skips a net that has
# wires and takes the tracks of its wires out of the capacity, where the stage's own global route, run before the
# copy, counted none of them and sent the rerouted nets through full tracks (run S12: 48,766 violations after the
# router's first pass, 13,386 of them shorts on M3 to M7)
# the constraints name the clocks, whose nets the global router keeps to the clock layers
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion_strip.rpt -verbose
write_db $build_dir/groute.odb
