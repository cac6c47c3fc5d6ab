if {[info exists ::env(BUFFER_KIND)] && $::env(BUFFER_KIND) eq "clock" &&
    (![info exists ::env(ECO_STEP)] || $::env(ECO_STEP) eq "change")} {
  # the clock slew limit holds at TT, and a session with several corners mixes them, so the typical corner alone
  source flow/config.tcl
  set_thread_count $threads
  suppress_message STA 1212
  foreach lib [concat $cell_libs(TT) $macro_libs] {
    read_liberty $lib
  }
} else {
  source flow/corners.tcl
}

# the routed base's last slew misses: a net whose loads miss the slew limit on sign-off's parasitics gets a buffer that
# drives its farther loads, placed among them in free sites, and only the changed nets (and those that cross the new
# cells) are routed, in a scratch session that holds every other net's wires as obstructions, as late change 1's layout
# change does (flow/eco1.tcl, whose procedures and route steps this script repeats). In run R15 a net of 60 loads
# along 63 um of a record bank's column read 341 ps at SS and 356 ps at FF against the limit of 320 ps, which no
# threshold-voltage swap could take up (its driver in SLVT: 332 ps at SS), while global route had put it at 216 ps.
# With no pin over the limit, the step changes nothing.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "change"}]
# the rounds of the step (make runs up to three, each on sign-off's parasitics of the last), which name their cells and
# nets apart
set round [expr {[info exists ::env(BUFFER_ROUND)] ? $::env(BUFFER_ROUND) : 1}]
# BUFFER_KIND=clock: a round for the clock nets after the data rounds, against the clock slew limit of 60 ps at TT,
# timed in a session of the typical corner alone (run R15c: the always-on domain's leaf net reached two reset
# synchronizer flops 85 um west of its buffer and the rest 21 to 30 um east, 83.6 ps at the far flops)
set kind [expr {[info exists ::env(BUFFER_KIND)] ? $::env(BUFFER_KIND) : "data"}]
set clock_aim 55.0
set kind_tag [expr {$kind eq "clock" ? "c" : ""}]
# the limit of the specification (ps), and the slew that a split net is aimed at
set slew_limit 320.0
set slew_aim 300.0

set new_cells {}
set new_nets {}
set touched_nets {}
set cell_count 0

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "buffer: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "buffer: [$inst getName]/$pin is not connected"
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

# a net's ends are cell pins or ports: a port over the slew aim is a load of the net inside, and an input port drives
# its net (run R16s: the output port lk_rsp_hit at 335 ps stopped the step, which looked it up as a cell pin)
proc is_port {term} {
  string match *dbBTerm* $term
}

proc term_xy {term} {
  if {[is_port $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] ok x y
  return [list $x $y]
}

proc term_slew {term} {
  if {[is_port $term]} {
    set pin [sta::get_port_pin [get_ports [$term getName]]]
  } else {
    set pin [get_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
  }
  return [get_property $pin slew_max]
}

proc new_net {prefix} {
  set name "${prefix}slew${::round}${::kind_tag}_net_[llength $::new_nets]"
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

# a new cell starts on the cell it is drawn beside, and legalization moves it to the nearest free site
proc new_cell {master_name name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "buffer: no master $master_name"
  }
  if {$name eq ""} {
    set name "[module_of $near]slew${::round}${::kind_tag}_buffer_[incr ::cell_count]"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  lappend ::new_cells $inst
  return $inst
}

proc new_cell_names {} {
  set names {}
  set file [open $::build_dir/buffer_cells.txt]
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
  # the search for a free site reaches across the die, as in the flow's other legalizations: in the strip revision
  # (R16s's routed database) a buffer for a lookup net found no free site within the default reach (DPL-0036)
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc write_cells {cells} {
  set file [open $::build_dir/buffer_cells.txt w]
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
        error "buffer: opcode $opcode in [$net getName] is not copied"
      }
    }
  }
  $encoder end
}

if {$step eq "change" && $kind eq "clock"} {
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]
  set spef_dir $::env(ECO_SPEF_DIR)
  # sign-off extracts one set of wires for every corner
  read_spef [expr {[file exists $spef_dir/TT.spef] ? "$spef_dir/TT.spef" : "$spef_dir/SS.spef"}]
  # the clock pins of the registers, read one by one, as sign-off counts them (8,872 pins in R15c)
  set over [dict create]
  set file [open $build_dir/buffer_slews_clock.rpt w]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      set slew [get_property $pin slew_max]
      if {$slew <= $clock_aim} continue
      puts $file [format "%-60s %8.2f ps" [get_full_name $pin] $slew]
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
      dict set over [$net getName] 1
    }
  }
  close $file
} elseif {$step eq "change"} {
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]
  set spef_dir $::env(ECO_SPEF_DIR)
  read_spef -corner ss $spef_dir/SS.spef
  read_spef -corner ff $spef_dir/FF.spef

  # loads over the aim at either corner, by the net that drives them, read from the timer's report
  set_max_transition $slew_aim [current_design]
  set over [dict create]
  foreach corner {ss ff} {
    report_check_types -max_slew -violators -corner $corner > $build_dir/buffer_slews_$corner.rpt
    set file [open $build_dir/buffer_slews_$corner.rpt]
    while {[gets $file line] >= 0} {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } else {
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
          error "buffer: $pin_name in the slew report is neither a cell pin nor a port"
        }
        set net [$bterm getNet]
      }
      if {$net eq "NULL"} continue
      dict set over [$net getName] 1
    }
    close $file
  }
}
if {$step eq "change"} {
  set_max_transition $slew_limit [current_design]
  set file [open $build_dir/buffer_nets.txt w]
  close $file
  if {![dict size $over]} {
    puts "buffer: no pin over the slew limit, nothing changed"
    exit
  }
  set swapped {}
  foreach name [dict keys $over] {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] ne [expr {$kind eq "clock" ? "CLOCK" : "SIGNAL"}]} {
      error "buffer: $name is not a plain [expr {$kind eq "clock" ? "clock" : "signal"}] net"
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      } elseif {$driver eq "NULL"} {
        set driver $bterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads]} {
      error "buffer: $name has no driver or no load"
    }
    # a net whose loads come under the limit, less 5 ps, with its driver in the next faster threshold voltage (same
    # outline and pins) takes that swap and needs no route (run R15c: a neighbouring bank's net at 323 ps, driven by
    # an LVT buffer, after the first round)
    if {$kind eq "data" && ![is_port $driver]} {
      set master [[$driver getInst] getMaster]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base vt]} {
        set faster [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
        if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
          [$driver getInst] swapMaster $faster
          set worst 0.0
          foreach term $loads {
            set worst [expr {max($worst, [term_slew $term])}]
          }
          if {$worst <= $slew_limit - 5.0} {
            puts "buffer: [[$driver getInst] getName] takes [$faster getName], and the loads of $name reach\
              [format %.1f $worst] ps"
            lappend swapped [[$driver getInst] getName]
            continue
          }
          [$driver getInst] swapMaster $master
        }
      }
    }
    # the loads farther from the driver than the median go to the new buffer, which sits at their centre
    lassign [term_xy $driver] dx dy
    set ranked [lsort -integer -index 0 [lmap term $loads {
      lassign [term_xy $term] x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $term $x $y
    }]]
    if {$kind eq "clock"} {
      # a clock net's far cluster: the sinks farther than half the farthest one
      set reach [lindex $ranked end 0]
      set far {}
      foreach entry $ranked {
        if {[lindex $entry 0] > $reach / 2} {
          lappend far $entry
        }
      }
    } else {
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    }
    set sx 0
    set sy 0
    foreach entry $far {
      incr sx [lindex $entry 2]
      incr sy [lindex $entry 3]
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    # a few far loads: the buffer halves the wire to them
    if {[llength $far] < 4} {
      set cx [expr {($cx + $dx) / 2}]
      set cy [expr {($cy + $dy) / 2}]
    }
    # the new cell takes the module of a far cell, or of the driver when only ports are far
    set near NULL
    foreach entry $far {
      if {![is_port [lindex $entry 1]]} {
        set near [[lindex $entry 1] getInst]
        break
      }
    }
    if {$near eq "NULL"} {
      if {[is_port $driver]} {
        error "buffer: $name runs from a port to ports only"
      }
      set near [$driver getInst]
    }
    if {$kind eq "clock"} {
      # the clock trees' own buffer
      set buffer [new_cell BUFx12_ASAP7_75t_L {} $near]
    } else {
      set buffer [new_cell [expr {[llength $far] >= 16 ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}] {} $near]
    }
    $buffer setLocation $cx $cy
    set new [new_net [module_of $near]]
    $new setSigType [$net getSigType]
    touch $net
    foreach entry $far {
      set term [lindex $entry 1]
      if {[is_port $term]} {
        $term connect $new
        touch $new
      } else {
        connect [$term getInst] [[$term getMTerm] getName] $new
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new
    puts "buffer: [llength $far] of [llength $loads] loads of $name moved to [$buffer getName]      ([[$buffer getMaster] getName]) at [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] um"
  }

  if {![llength $new_cells]} {
    # swaps alone: every routed wire stands, and the final database is written here
    set fillers {}
    foreach flavor {L R SL} {
      lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    write_db $build_dir/final.odb
    write_def $build_dir/final.def
    write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build_dir/final.v
    puts "buffer: [llength $swapped] drivers swapped, no net changed"
    exit
  }
  remove_fillers
  legalize_new $new_cells

  # the slews, setup and hold again on the placement estimate of the new nets and sign-off's wires of the rest
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  if {$kind eq "clock"} {
    read_spef [expr {[file exists $spef_dir/TT.spef] ? "$spef_dir/TT.spef" : "$spef_dir/SS.spef"}]
    foreach inst $new_cells {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        puts "buffer: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps on the placement estimate"
      }
    }
  } else {
    read_spef -corner ss $spef_dir/SS.spef
    read_spef -corner ff $spef_dir/FF.spef
  }
  report_check_types -max_slew -violators
  puts "buffer: [sta::max_slew_violation_count] pins over the slew limit, worst setup [format %.2f [worst_slack -max]] ps, worst hold [format %.2f [worst_slack -min]] ps"

  write_cells $new_cells
  set file [open $build_dir/buffer_nets.txt w]
  puts $file [join [lmap net [concat $new_nets $touched_nets] {$net getName}] \n]
  close $file
  write_db $build_dir/buffer_placed.odb
}

# route: only the nets that the change touched are routed, in a scratch session in which every other net's wires are
# held as obstructions, and their wires are then copied into the database; a detailed route of the routed block
# reworks the whole die (run R6)
if {$step eq "route"} {
  if {![llength [read_lines buffer_nets.txt]]} {
    puts "buffer: no net changed, nothing routed"
    exit
  }
  read_db $build_dir/buffer_placed.odb
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set touched [lsort -unique [read_lines buffer_nets.txt]]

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
  puts "buffer: [llength $crossing] nets cross the new cells and are routed again"

  # a net that a violation names with a touched one is routed again with them, up to three rounds
  set start [clock seconds]
  for {set round 1} {1} {incr round} {
    foreach name $touched {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
        error "buffer: $name is not a plain signal net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
    set file [open $build_dir/buffer_touched.txt w]
    puts $file [join $touched \n]
    close $file
    # the scratch session reads a DEF, since the router crashes on nets held from a database
    write_def $build_dir/buffer_held.def
    exec env ECO_STEP=scratch openroad -no_init -exit -log $build_dir/log/buffer_scratch_$round.log flow/eco_buffer.tcl \
      >@ stdout 2>@ stderr
    set violations [lindex [read_lines buffer_violations.txt] 0]
    puts "buffer: round $round, [llength $touched] nets routed, $violations violations"
    if {$violations == 0} break
    if {$round == 3} {
      error "buffer: $violations violations left after $round rounds of the scratch route"
    }
    # held metal shows in the report as an unnamed obstruction, so the nets with wires at each marker are taken
    set file [open $build_dir/buffer_route_drc.rpt]
    set report [read $file]
    close $file
    set boxes {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
    }
    set touched [concat $touched [nets_near $boxes {M1 M2 M3 M4 M5 M6 M7} 100 $touched]]
  }
  puts "buffer: scratch route of [llength $touched] nets in [expr {[clock seconds] - $start}] s"

  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $build_dir/buffer_scratch.odb
  set routed_block [[$routed_db getChip] getBlock]
  foreach name $touched {
    set net [$block findNet $name]
    set source [$routed_block findNet $name]
    if {[$source getWire] eq "NULL"} {
      error "buffer: the scratch session left $name unrouted"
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
      error "buffer: net [$net getName] has no routed wire"
    }
  }

  # the router counts nothing against metal that it holds, so the rules are checked again around the change. A marker
  # that names a new cell, or a touched net together with another net or cell, is a fault between the change and the
  # metal that it was routed against, and stops the step. A marker that names one touched net alone lies between two
  # shapes of that net: the router checked those in the scratch session, and the signed-off base shows such markers on
  # untouched nets that the router routed clean (28 in the route trial's box), so they are counted against the
  # untouched nets' markers in the same box, written to buffer_single_net.rpt and left to sign-off's rule deck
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
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $build_dir/buffer_check_drc.rpt
  set file [open $build_dir/buffer_check_drc.rpt]
  set report [read $file]
  close $file
  set markers [regexp -all -inline {srcs:[^\n]*} $report]
  if {[llength $markers] != [regexp -all {violation type} $report]} {
    error "buffer: check_drc report has [regexp -all {violation type} $report] violations but [llength $markers] source lines"
  }
  set new_markers {}
  set single_net {}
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
    } else {
      lappend new_markers $marker
    }
  }
  set file [open $build_dir/buffer_single_net.rpt w]
  puts $file [join $single_net \n]
  close $file
  puts "buffer: check_drc around the change, [llength $markers] markers: [llength $new_markers] between the change and\
    other metal, [llength $single_net] on one touched net alone, $untouched on untouched nets and cells alone,\
    [llength $unnamed] that name nothing"
  foreach marker $unnamed {
    puts "buffer: marker that names nothing: $marker"
  }
  if {[llength $new_markers] > 0} {
    puts [join $new_markers \n]
    error "buffer: [llength $new_markers] rule violations between the rerouted nets or the new cells and other metal"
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
  read_def $build_dir/buffer_held.def
  set ::clock_tree_built 1
  read_sdc flow/rpc_func.sdc
  set block [ord::get_db_block]

  set touched [dict create]
  foreach name [read_lines buffer_touched.txt] {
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
  puts "buffer: $held nets held as obstructions"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
  global_route -verbose
  # a violation against held wiring cannot be repaired, so the router would run all its passes: eight are enough
  detailed_route -output_drc $build_dir/buffer_route_drc.rpt -droute_end_iter 8 -verbose 1
  set file [open $build_dir/buffer_violations.txt w]
  puts $file [detailed_route_num_drvs]
  close $file
  write_db $build_dir/buffer_scratch.odb
}
