source flow/corners.tcl

set unit_gate_cell ICGx1_ASAP7_75t_R
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

read_db $build_dir/place.odb
read_sdc flow/rpc_func.sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# scan enable tree
# scan_en is constant in the functional constraints, so repair_design would leave its 9,000 loads on the port
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports scan_en]

# unit-group clock gates, cloned near their registers
# one gate drives 500 to 1,300 registers across its unit, so its subtree is about 350 ps deep and its enable would have
# that much less than the cycle; clones that each drive one group of nearby registers keep the subtree shallow
set clone_sinks 160
set unit_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $unit_gate_cell} {
    lappend unit_gates $inst
  }
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

foreach gate $unit_gates {
  set gate_name [$gate getName]
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [expr {max(1, int(ceil(double([llength $sinks]) / $clone_sinks)))}]

  # k-means on the register positions, seeded along the x axis
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $sinks]
  set seeds {}
  for {set k 0} {$k < $groups} {incr k} {
    set chunk [lrange $sorted [expr {$k * [llength $sorted] / $groups}] [expr {($k + 1) * [llength $sorted] / $groups - 1}]]
    lappend seeds [centre $chunk]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $groups {}]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $seeds $k] seed_x seed_y
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set seeds {}
    for {set k 0} {$k < $groups} {incr k} {
      if {[llength [lindex $members $k]] == 0} {
        error "cts: empty register group for $gate_name"
      }
      lappend seeds [centre [lindex $members $k]]
    }
  }

  # the first group keeps the original gate, each other group gets a clone on the same clock, enable and test enable
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set k 0} {$k < $groups} {incr k} {
    lassign [lindex $seeds $k] seed_x seed_y
    if {$k == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone$k]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gclk getName]_clone$k]
      [$cell findITerm GCLK] connect $net
      foreach iterm [lindex $members $k] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $cell setLocation [expr {int($seed_x)}] [expr {int($seed_y) / $row_height * $row_height}]
    $cell setPlacementStatus PLACED
  }
  global_connect
  puts [format "cts: %s in %d copies of about %d registers" $gate_name $groups [expr {[llength $sinks] / $groups}]]
}
detailed_placement

# the tree builder would put the macros on a tree of their own, so their clock pins wait until the register tree is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# each macro clock pin gets a buffer of its own beside it, fed from the tree above the nearest leaf buffer of its
# own net, at the level that arrives a little before the earliest register that drives the macro; a macro tapped
# onto a trunk buffer loaded that trunk and came 250 ps after its write-data registers, and its 50 ps hold time
# then took 1,585 inputs and 7,000 hold buffers (run R2)
set ::clock_tree_built 1
read_sdc flow/rpc_func.sdc
estimate_parasitics -placement
set macro_buffer_delay 30.0
set macro_clock_lead 60.0
set index 0
dict for {name net_name} $macro_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  set leaf {}
  set leaf_distance 0
  foreach buffer [$block getInsts] {
    set buffer_name [$buffer getName]
    if {![string match "clkbuf_*_$net_name" $buffer_name] && ![string match "clkbuf_*_${net_name}_regs" $buffer_name]} continue
    # a leaf drives no further buffer of the tree
    set leaf_level 1
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
        set leaf_level 0
        break
      }
    }
    if {!$leaf_level} continue
    set box [[$buffer findITerm Y] getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $buffer
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "cts: no leaf buffer of $net_name for $name"
  }

  set target {}
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
    if {$clock_pin eq ""} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($target eq "" || $arrival < $target)} {
      set target $arrival
    }
  }
  if {$target eq ""} {
    error "cts: no clocked register drives $name"
  }

  # climb from the leaf while the level above still arrives late enough
  set feed [[$leaf findITerm A] getNet]
  while {1} {
    set driver [lindex [lmap term [$feed getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set above [[[$driver getInst] findITerm A] getNet]
    # stay inside the macro's own net, below its clock gate
    if {[string first $net_name [$above getName]] < 0} break
    set above_driver [lindex [lmap term [$above getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$above_driver eq ""} break
    set above_arrival [get_property [get_pins [$above_driver getName]] arrival_max_rise]
    if {$above_arrival + $macro_buffer_delay < $target - $macro_clock_lead} break
    set feed $above
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by clkbuf_macro_%d from %s, its earliest register at %.0f ps" \
    $name $index [$feed getName] $target]
  incr index
}
global_connect
detailed_placement

write_db $build_dir/cts_tree.odb
