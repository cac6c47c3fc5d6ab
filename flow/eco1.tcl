source flow/corners.tcl

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "change"}]
set timing_report $build_dir/eco1_timing.txt
set hold_margin 10

set new_cells {}
set new_nets {}
set touched_nets {}
set cell_count 0

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  if {$net ni $::new_nets && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# new names take the module path of the cell they are drawn beside
proc module_of {inst} {
  set path [file dirname [$inst getName]]
  return [expr {$path eq "." ? "" : "$path/"}]
}

proc new_net {prefix} {
  set name "${prefix}eco1_net_[llength $::new_nets]"
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

# a new cell starts on the cell it is drawn beside, and legalization moves it to the nearest free site
proc new_cell {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  if {$name eq ""} {
    set name "[module_of $near]eco1_cell_[incr ::cell_count]"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  lappend ::new_cells $inst
  return $inst
}

proc gate {master_name near output inputs} {
  set inst [new_cell $master_name "" $near]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set net [new_net [module_of $near]]
  connect $inst $output $net
  return $net
}

# the scan input of the flop after the template, or the buffer that leads to it, or the scan output port
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master] && [chain_successor [pin_net $inst Y]] ne "NULL"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return NULL
}

# a new scan flop on the template's clock leaf, stitched into the chain directly after it
proc add_flop {name template} {
  set flop [new_cell [[$template getMaster] getName] $name $template]
  connect $flop CLK [pin_net $template CLK]
  connect $flop SE [pin_net $template SE]
  set template_qn [pin_net $template QN]
  set successor [chain_successor $template_qn]
  if {$successor eq "NULL"} {
    error "eco1: no scan successor after [$template getName]"
  }
  set qn [new_net [module_of $flop]]
  connect $flop QN $qn
  $successor disconnect
  $successor connect $qn
  touch $template_qn
  connect $flop SI $template_qn
  return $flop
}

proc stops_cone {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(SDF|DFF|ICG|fakeram|TIE)} $master] || [[$inst getMaster] getType] ne "CORE"}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc depends {net} {
  if {[dict exists $::substitute $net]} {
    return 1
  }
  if {[dict exists $::depends_memo $net]} {
    return [dict get $::depends_memo $net]
  }
  set result 0
  set driver [driver_iterm $net]
  if {$driver ne "NULL" && ![stops_cone [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet]]} {
        set result 1
      }
    }
  }
  dict set ::depends_memo $net $result
  return $result
}

# the net that carries for the new bit what the given net carries for the template bit: every gate of the cone that
# sees a substituted net is copied beside its original, hold buffers too, and the rest of the cone is shared
proc clone {net} {
  if {[dict exists $::substitute $net]} {
    return [dict get $::substitute $net]
  }
  if {![depends $net]} {
    return $net
  }
  set driver [driver_iterm $net]
  set original [$driver getInst]
  set copy [new_cell [[$original getMaster] getName] "" $original]
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      connect $copy [[$iterm getMTerm] getName] [clone [$iterm getNet]]
    }
  }
  set copy_net [new_net [module_of $original]]
  connect $copy [[$driver getMTerm] getName] $copy_net
  dict set ::substitute $net $copy_net
  return $copy_net
}

# the buffered copy of a synchronized reset whose driver lies nearest to a cell
proc reset_near {root_name near} {
  set queue [list [[ord::get_db_block] findNet $root_name]]
  if {[lindex $queue 0] eq "NULL"} {
    error "eco1: no reset net $root_name"
  }
  lassign [$near getLocation] x y
  set best NULL
  set best_distance inf
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_iterm $net]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return $best
}

proc new_cell_names {} {
  set names {}
  set file [open $::build_dir/eco1_cells.txt]
  while {[gets $file line] >= 0} {
    regexp {^(\S+)} $line -> name
    lappend names $name
  }
  close $file
  return $names
}

# only the new cells move: every other placed cell is locked around legalization
proc legalize_new {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc write_cells {cells} {
  set file [open $::build_dir/eco1_cells.txt w]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts $file [format "%-44s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  close $file
}

proc read_lines {name} {
  set lines {}
  set file [open $::build_dir/$name]
  while {[gets $file line] >= 0} {
    lappend lines $line
  }
  close $file
  return $lines
}

# a buffer ahead of one endpoint, beside its flop
proc delay_pin {endpoint} {
  set pin [file tail $endpoint]
  set inst [find_inst [file dirname $endpoint]]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set buffer [new_cell BUFx2_ASAP7_75t_R "" $inst]
  connect $buffer A $net
  set delayed [new_net [module_of $inst]]
  connect $buffer Y $delayed
  $iterm disconnect
  $iterm connect $delayed
  return $buffer
}

# hold on the new paths, from the placement estimate: delay buffers until every endpoint has the margin, then the
# slack of each endpoint in the timing report
proc hold_repair {mode cells} {
  set endpoints [read_lines eco1_endpoints.txt]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach endpoint $endpoints {
      if {[get_property [get_pins $endpoint] slack_min] < $::hold_margin} {
        lappend short $endpoint
      }
    }
    if {![llength $short]} break
    foreach endpoint $short {
      lappend cells [delay_pin $endpoint]
    }
    puts "eco1: $mode round $round, [llength $short] delay buffers"
    legalize_new $cells
  }
  estimate_parasitics -placement
  set report [open $::timing_report a]
  set failed 0
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "%-6s %-48s setup %9.2f  hold %8.2f" $mode [get_full_name $pin] $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr failed
    }
  }
  close $report
  if {$failed} {
    error "eco1: $failed endpoints of the new paths miss in mode $mode on the placement estimate"
  }
  return $cells
}

# the signal nets, other than the given ones, whose wires come within a margin of a box on one of the layers
proc nets_near {boxes layers margin skip} {
  set names {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getName] in $skip} continue
    set near 0
    $paths begin $wire
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} continue
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$shape xMax] + $margin > $x1 && [$shape xMin] - $margin < $x2 && [$shape yMax] + $margin > $y1 &&
              [$shape yMin] - $margin < $y2} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

if {$step eq "change"} {
  read_db $::env(ECO_START)
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]

  # sequencer: the dropped-beat event is registered and held for two cycles, as the error event is
  set error_first [find_inst {u_seq/error_event_q$_SDFF_PN0_}]
  set error_event [find_inst {u_seq/seq_evt_error$_SDFF_PN0_}]
  set drop_step [find_inst {u_seq/count_step\[8\]$_SDFF_PN0_}]
  set drop_first [add_flop {u_seq/drop_event_q$_SDFF_PN0_} $drop_step]
  # the drop counter's first flop already registers the reset-qualified event
  connect $drop_first D [pin_net $drop_step D]
  set drop_event [add_flop {u_seq/seq_evt_drop$_SDFF_PN0_} $error_event]

  # register block: bit 3 of the interrupt status and enable, copied from bit 2
  set status2 [find_inst {u_regs/irq_status\[2\]$_SDFF_PN0_}]
  set enable2 [find_inst {u_regs/irq_enable\[2\]$_SDFFE_PN0P_}]
  set data2 [find_inst {u_regs/write_data\[2\]$_DFFE_PP_}]
  set data3 [find_inst {u_regs/write_data\[3\]$_DFFE_PP_}]
  set status3 [add_flop {u_regs/irq_status\[3\]$_SDFF_PN0_} $status2]
  set enable3 [add_flop {u_regs/irq_enable\[3\]$_SDFFE_PN0P_} $enable2]

  set substitute [dict create]
  set depends_memo [dict create]
  dict set substitute [pin_net $error_first QN] [pin_net $drop_first QN]
  dict set substitute [pin_net $error_first D] [pin_net $drop_first D]
  connect $drop_event D [clone [pin_net $error_event D]]

  set substitute [dict create]
  set depends_memo [dict create]
  dict set substitute [pin_net $status2 QN] [pin_net $status3 QN]
  dict set substitute [pin_net $enable2 QN] [pin_net $enable3 QN]
  dict set substitute [pin_net $data2 QN] [pin_net $data3 QN]
  dict set substitute [pin_net $error_event QN] [pin_net $drop_event QN]
  connect $status3 D [clone [pin_net $status2 D]]
  connect $enable3 D [clone [pin_net $enable2 D]]

  # interrupt output: bit 3 joins the enabled sources
  set irq [find_inst {u_regs/cfg_irq$_SDFF_PN0_}]
  set irq_reset [reset_near cfg_rst_n $irq]
  set both [gate NOR2x1_ASAP7_75t_R $irq Y [list A [pin_net $status3 QN] B [pin_net $enable3 QN]]]
  set irq_old [pin_net $irq D]
  connect $irq D [gate AO21x1_ASAP7_75t_R $irq Y [list A1 $irq_reset A2 $both B $irq_old]]

  # read data: bit 3 of IRQ_STATUS and IRQ_ENABLE, and ID bits 1:0 from 01 to 10
  set address {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [pin_net [find_inst "u_regs/read_addr\\\[$bit\\\]\$_DFFE_PP_"] QN]
  }
  set read_valid [find_inst {u_regs/r_valid_q$_SDFFE_PP0P_}]
  set read_ready [find_inst {u_regs/ar_ready_q$_SDFFE_PP1P_}]
  set data0 [find_inst {u_regs/s_axi_rdata\[0\]$_SDFFE_PN0P_}]
  set data1 [find_inst {u_regs/s_axi_rdata\[1\]$_SDFFE_PN0P_}]
  set data3 [find_inst {u_regs/s_axi_rdata\[3\]$_SDFFE_PN0P_}]
  set read_reset [reset_near cfg_rst_n $data3]

  # address bits 11:5, 3, 1 and 0 clear, with the read response due (address low bits decoded by QN)
  set high_clear [gate AND5x1_ASAP7_75t_R $data3 Y [list A [lindex $address 11] B [lindex $address 10] \
    C [lindex $address 9] D [lindex $address 8] E [lindex $address 7]]]
  set low_clear [gate AND5x1_ASAP7_75t_R $data3 Y [list A [lindex $address 6] B [lindex $address 5] \
    C [lindex $address 3] D [lindex $address 1] E [lindex $address 0]]]
  set read_due [gate AND4x1_ASAP7_75t_R $data3 Y [list A [pin_net $read_valid QN] B [pin_net $read_ready QN] \
    C $high_clear D $low_clear]]

  # 0x010 and 0x014: bit 2 of the address picks status or enable
  set address4 [gate INVx1_ASAP7_75t_R $data3 Y [list A [lindex $address 4]]]
  set address2 [gate INVx1_ASAP7_75t_R $data3 Y [list A [lindex $address 2]]]
  set irq_bit [gate AOI22x1_ASAP7_75t_R $data3 Y [list A1 [lindex $address 2] A2 [pin_net $status3 QN] \
    B1 $address2 B2 [pin_net $enable3 QN]]]
  set irq_read [gate AND4x1_ASAP7_75t_R $data3 Y [list A $read_due B $address4 C $read_reset D $irq_bit]]
  set data3_old [pin_net $data3 D]
  connect $data3 D [gate OR2x2_ASAP7_75t_R $data3 Y [list A $data3_old B $irq_read]]

  # 0x000
  set id_read_n [gate NAND3x1_ASAP7_75t_R $data0 Y [list A $read_due B [lindex $address 4] C [lindex $address 2]]]
  set data0_old [pin_net $data0 D]
  connect $data0 D [gate AND2x2_ASAP7_75t_R $data0 Y [list A $data0_old B $id_read_n]]
  set id_read [gate AND3x1_ASAP7_75t_R $data1 Y [list A $read_due B [lindex $address 4] C [lindex $address 2]]]
  set data1_old [pin_net $data1 D]
  connect $data1 D [gate AO21x1_ASAP7_75t_R $data1 Y [list A1 $read_reset A2 $id_read B $data1_old]]

  puts "eco1: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $touched_nets] nets changed"

  # placement: the start database's cells are locked, so only the new cells move, each to the nearest free sites
  remove_fillers
  legalize_new $new_cells

  # endpoints of the new paths: the new flops' data and scan inputs, the changed flops' data inputs and the scan
  # input after each new flop
  set endpoints {}
  foreach flop [list $drop_first $drop_event $status3 $enable3] {
    lappend endpoints "[$flop getName]/D" "[$flop getName]/SI"
    set successor [chain_successor [pin_net $flop QN]]
    if {![catch {$successor getInst}]} {
      lappend endpoints "[[$successor getInst] getName]/[[$successor getMTerm] getName]"
    }
  }
  foreach flop [list $irq $data0 $data1 $data3] {
    lappend endpoints "[$flop getName]/D"
  }
  set file [open $build_dir/eco1_endpoints.txt w]
  puts $file [join $endpoints \n]
  close $file

  # the netlist writer names a port's net after the port, so no new net may reach one
  foreach net $new_nets {
    foreach bterm [$net getBTerms] {
      error "eco1: port [$bterm getName] is on the new net [$net getName]"
    }
  }

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  file delete $timing_report
  set new_cells [hold_repair func $new_cells]
  write_cells $new_cells
  set file [open $build_dir/eco1_nets.txt w]
  puts $file [join [lmap net [concat $new_nets $touched_nets] {$net getName}] \n]
  close $file
  write_db $build_dir/eco1_placed.odb
}

if {$step eq "shift"} {
  read_db $build_dir/eco1_placed.odb
  set ::clock_tree_built 1
  read_sdc flow/rpc_shift.sdc
  # scan_en is left free, as in the clock-tree stage, since a clock gate whose SE is held at 1 passes no edge here
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set block [ord::get_db_block]
  set new_cells [lmap name [new_cell_names] {find_inst $name}]
  set count [llength $new_cells]
  set new_cells [hold_repair shift $new_cells]
  if {[llength $new_cells] > $count} {
    write_cells $new_cells
    set file [open $build_dir/eco1_nets.txt a]
    puts $file [join [lmap net $new_nets {$net getName}] \n]
    close $file
    write_db $build_dir/eco1_placed.odb
  }
}

# the patches (RECT) of a wire, read from its raw entries, since the decoder returns a patch's box by reference: the
# opcode, then three operands, each an offset from the path's last point
proc wire_rects {wire} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
    }
  }
  return $rects
}

# every shape of a wire, as {via VIA X Y} or {rect LAYER X1 Y1 X2 Y2}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # the path iterator skips the patches, which sit at the last point of their path
  set rects [wire_rects $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set rects [lassign $rects rect]
      lassign $rect x1 y1 x2 y2
      lappend shapes [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# a wire of another database encoded again in this block, with its layers, vias and pins found by name
proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  set rects [wire_rects [$source getWire]]
  set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  while {1} {
    set opcode [lindex $opcodes [$decoder next]]
    switch -- $opcode {
      PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      JUNCTION {
        $encoder newPath [dict get $ids [$decoder getJunctionValue]] [$decoder getWireType]
      }
      SHORT {
        $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      VWIRE {
        $encoder newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      POINT {
        lassign [$decoder getPoint] x y
        dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      }
      TECH_VIA {
        dict set ids [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $block [$decoder getVia]]
        }
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      }
      RECT {
        set rects [lassign $rects rect]
        $encoder addRect {*}$rect
      }
      ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      END_DECODE {
        break
      }
      default {
        error "eco1: opcode $opcode in [$net getName] is not copied"
      }
    }
  }
  $encoder end
}

# route: only the nets that the change touched are routed, in a scratch session in which every other net's wires are
# held as obstructions, and their wires are then copied into the database; a detailed route of the routed block
# reworks the whole die (run R6)
if {$step eq "route"} {
  read_db $build_dir/eco1_placed.odb
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set touched [lsort -unique [read_lines eco1_nets.txt]]

  # a wire that crosses a new cell on M1 or M2 would short the cell's own M2 wiring, and one on M3 can block a pin,
  # while the router does not check the metal that it holds against a cell, so such nets are routed again too; the
  # margin covers M2's end-of-line keep-out along the track
  set footprints {}
  foreach name [new_cell_names] {
    set box [[find_inst $name] getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set crossing [nets_near $footprints {M1 M2 M3} 40 $touched]
  set touched [concat $touched $crossing]
  puts "eco1: [llength $crossing] nets cross the new cells and are routed again"

  # the router counts nothing against metal that it holds, so a held net that the check below finds too close to the
  # change is routed again with the touched ones (run R16e1: a corner-spacing marker on M3 between a new net and a
  # held one), up to three checks
  set start [clock seconds]
  set round 0
  for {set check 1} {1} {incr check} {
    # a net that a violation names with a touched one is routed again with them, up to three rounds
    for {set pass_round 1} {1} {incr pass_round} {
      incr round
      foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
          error "eco1: $name is not a plain signal net"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
      }
      set file [open $build_dir/eco1_touched.txt w]
      puts $file [join $touched \n]
      close $file
      # the scratch session reads a DEF, since the router crashes on nets held from a database
      write_def $build_dir/eco1_held.def
      exec env ECO_STEP=scratch openroad -no_init -exit -log $build_dir/log/eco1_scratch_$round.log flow/eco1.tcl \
        >@ stdout 2>@ stderr
      set violations [lindex [read_lines eco1_violations.txt] 0]
      puts "eco1: round $round, [llength $touched] nets routed, $violations violations"
      if {$violations == 0} break
      if {$pass_round == 3} {
        error "eco1: $violations violations left after $pass_round rounds of the scratch route"
      }
      # held metal shows in the report as an unnamed obstruction, so the nets with wires at each marker are taken
      set file [open $build_dir/eco1_route_drc.rpt]
      set report [read $file]
      close $file
      set boxes {}
      foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
      }
      set touched [concat $touched [nets_near $boxes {M1 M2 M3 M4 M5 M6 M7} 100 $touched]]
    }
    puts "eco1: scratch route of [llength $touched] nets in [expr {[clock seconds] - $start}] s"

    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $build_dir/eco1_scratch.odb
    set routed_block [[$routed_db getChip] getBlock]
    foreach name $touched {
      set net [$block findNet $name]
      set source [$routed_block findNet $name]
      if {[$source getWire] eq "NULL"} {
        error "eco1: the scratch session left $name unrouted"
      }
      copy_wire $source $net
      foreach guide [$source getGuides] {
        set via_layer [$guide getViaLayer]
        if {$via_layer ne "NULL"} {
          set via_layer [$tech findLayer [$via_layer getName]]
        }
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] \
          [$guide isCongested]
      }
    }
    odb::dbDatabase_destroy $routed_db

    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        error "eco1: net [$net getName] has no routed wire"
      }
    }

    # the router counts nothing against metal that it holds, so the rules are checked again around the change. A marker
    # that names a new cell, or a touched net together with another net or cell, is a fault between the change and the
    # metal that it was routed against, and stops the step. A marker that names one touched net alone lies between two
    # shapes of that net: the router checked those in the scratch session, and the signed-off base shows such markers on
    # untouched nets that the router routed clean (28 in the route trial's box), so they are counted against the
    # untouched nets' markers in the same box, written to eco1_single_net.rpt and left to sign-off's rule deck. A marker
    # between two touched nets is treated the same way, since both were routed in one scratch session that counted no
    # violation between them; the signed-off base shows corner-spacing markers between two nets in the same box
    # (run R16e1: three, between nets of u_seq and u_regs that the change did not touch)
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    set names [new_cell_names]
    foreach name $names {
      set box [[find_inst $name] getBBox]
      set x1 [expr {min($x1, [$box xMin] - 2000)}]
      set y1 [expr {min($y1, [$box yMin] - 2000)}]
      set x2 [expr {max($x2, [$box xMax] + 2000)}]
      set y2 [expr {max($y2, [$box yMax] + 2000)}]
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $build_dir/eco1_check_drc.rpt
    set file [open $build_dir/eco1_check_drc.rpt]
    set report [read $file]
    close $file
    set markers [regexp -all -inline {srcs:[^\n]*} $report]
    if {[llength $markers] != [regexp -all {violation type} $report]} {
      error "eco1: check_drc report has [regexp -all {violation type} $report] violations but [llength $markers] source lines"
    }
    set new_markers {}
    set single_net {}
    set touched_pair {}
    set untouched 0
    set unnamed {}
    foreach marker $markers {
      set objects [lsort -unique [lmap {match kind name} [regexp -all -inline {(net|inst|obs|bterm|iterm):(\S+)} $marker] {
        list $kind $name
      }]]
      set mine [lmap object $objects {
        lassign $object kind name
        expr {($kind eq "net" && $name in $touched) || ($kind eq "inst" && $name in $names)}
      }]
      if {[llength $objects] == 0} {
        lappend unnamed $marker
      } elseif {1 ni $mine} {
        incr untouched
      } elseif {[llength $objects] == 1 && [lindex $objects 0 0] eq "net"} {
        lappend single_net $marker
      } elseif {0 ni $mine && [lsearch -exact -index 0 -not $objects net] < 0} {
        lappend touched_pair $marker
      } else {
        lappend new_markers $marker
      }
    }
    set file [open $build_dir/eco1_single_net.rpt w]
    puts $file [join [concat $single_net $touched_pair] \n]
    close $file
    puts "eco1: check_drc around the change, [llength $markers] markers: [llength $new_markers] between the change and\
      other metal, [llength $single_net] on one touched net alone, [llength $touched_pair] between touched nets alone,\
      $untouched on untouched nets and cells alone, [llength $unnamed] that name nothing"
    foreach marker $unnamed {
      puts "eco1: marker that names nothing: $marker"
    }
    if {[llength $new_markers] == 0} break
    puts [join $new_markers \n]
    set others {}
    foreach marker $new_markers {
      foreach {match kind name} [regexp -all -inline {(net|inst|obs|bterm|iterm):(\S+)} $marker] {
        if {$kind eq "net" && $name ni $touched} {
          lappend others $name
        }
      }
    }
    set others [lsort -unique $others]
    if {$check == 3 || [llength $others] == 0} {
      error "eco1: [llength $new_markers] rule violations between the rerouted nets or the new cells and other metal"
    }
    puts "eco1: check $check, [llength $new_markers] markers between the change and other metal, routed again with\
      [join $others]"
    set touched [concat $touched $others]
  }

  # fill, as in the finish stage
  set fillers {}
  foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  global_connect
  check_placement

  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v
  save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} $build_dir/final.png
}

if {$step eq "scratch"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $build_dir/eco1_held.def
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]

  set touched [dict create]
  foreach name [read_lines eco1_touched.txt] {
    dict set touched $name 1
  }
  # the other nets' wires become routing obstructions, against which the router keeps every spacing rule; as special
  # wiring they are exempt from the end-of-line and corner rules (route trial, run E1)
  set held 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    incr held
  }
  puts "eco1: $held nets held as obstructions"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
  global_route -verbose
  # a violation against held wiring cannot be repaired, so the router would run all its passes: eight are enough
  detailed_route -output_drc $build_dir/eco1_route_drc.rpt -droute_end_iter 8 -verbose 1
  set file [open $build_dir/eco1_violations.txt w]
  puts $file [detailed_route_num_drvs]
  close $file
  write_db $build_dir/eco1_scratch.odb
}
