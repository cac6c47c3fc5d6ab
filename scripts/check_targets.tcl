source flow/config.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
if {![file exists $database]} {
  puts "check_targets: FAIL, no database $database"
  exit 1
}
read_db $database

# the specification gives 51% and no tolerance, so the floorplan check's is used
set utilization_tolerance 0.02
set slvt_limit 0.28
set failures 0

proc verdict {name passed text} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr failures }
}

proc microns {value} { ord::dbu_to_microns $value }

proc box_area {box} {
  lassign $box lx ly ux uy
  expr {max(0.0, $ux - $lx) * max(0.0, $uy - $ly)}
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  list [expr {max($alx, $blx)}] [expr {max($aly, $bly)}] [expr {min($aux, $bux)}] [expr {min($auy, $buy)}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# standard cells, without taps, fill and decaps (LEF class CORE SPACER in ASAP7)
set block [ord::get_db_block]
set macros {}
set cells {}
set left_out 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr left_out
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} { incr unplaced }
  }
}
if {![llength $cells] || $unplaced} {
  puts "check_targets: FAIL, [llength $cells] standard cells, $unplaced of them not placed, in $database"
  exit 1
}

# utilization of the free placement area
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set free_area [box_area $core_box]
foreach inst $macros {
  lassign [inst_box $inst] lx ly ux uy
  set halo [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
  set free_area [expr {$free_area - [box_area [overlap $halo $core_box]]}]
}
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [inst_box $inst]]}]
}
set utilization [expr {$cell_area / $free_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% (%.0f um2 of cells in %.0f um2 free, %d macros with %.1f um halos), target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $cell_area $free_area [llength $macros] $macro_halo \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# slvt share of the cell count, clock buffers and clock gates included
set slvt 0
set clock_cells 0
set clock_slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  set is_slvt [string match *_SL $name]
  set is_clock [string match ICG* $name]
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set is_clock 1
      }
    }
  }
  incr slvt $is_slvt
  incr clock_cells $is_clock
  incr clock_slvt [expr {$is_slvt && $is_clock}]
}
set share [expr {double($slvt) / [llength $cells]}]
verdict slvt [expr {$share <= $slvt_limit}] \
  [format "%.2f%% (%d of %d cells, %d of them in %d clock cells), limit %.0f%%" \
    [expr {100 * $share}] $slvt [llength $cells] $clock_slvt $clock_cells [expr {100 * $slvt_limit}]]
puts "counted      [llength $cells] standard cells, $left_out taps, fill and decaps left out"

if {$failures} {
  puts "check_targets: $failures checks failed on $database"
  exit 1
}
puts "check_targets: all checks pass on $database"
