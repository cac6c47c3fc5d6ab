# cells of the clock trees: buffers, clock gates and delay chains reached from the clock ports
proc clock_cells {block} {
  set cells {}
  set queue {}
  foreach port {clk_core clk_cfg clk_aon} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!(([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK"))} continue
      if {[dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  dict keys $cells
}

# legalization after timing repair leaves the balanced clock cells where they are; a delay chain pushed away from a
# macro's clock pin by hold buffers made that macro 54 ps later at FF in the first try of run R6
proc legalize_around_clocks {args} {
  set locked {}
  foreach inst [clock_cells [ord::get_db_block]] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
