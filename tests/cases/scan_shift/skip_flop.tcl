# the 200th flop of chain 3 taken out of the chain: its successor's SI moves to the net that feeds it, and its own SI is left open
read_db build/flow/place.odb
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[3]}] getNet]
for {set position 1} {$position <= 201} {incr position} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next eq ""} { error "chain 3 has no direct SI load at position $position" }
  if {$position == 200} {
    set skipped [$next getInst]
    set feed $net
  }
  if {$position == 201} {
    $next disconnect
    $next connect $feed
    [$skipped findITerm SI] disconnect
    puts "skip_flop: [$skipped getName] taken out of chain 3"
  }
  set net [[[$next getInst] findITerm QN] getNet]
}

file mkdir build/scan_shift/cases
write_verilog build/scan_shift/cases/skip_flop.v
write_db build/scan_shift/cases/skip_flop.odb
