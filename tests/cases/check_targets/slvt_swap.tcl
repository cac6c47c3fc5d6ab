# regular-Vt cells swapped to SLVT in instance order until 30% of the cells are SLVT
set source [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "build/flow/place.odb"}]
set cases [expr {[info exists ::env(CASE_DIR)] ? $::env(CASE_DIR) : "build/flow/cases"}]
read_db $source
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
  incr slvt [string match *_SL [$master getName]]
}
set wanted [expr {int(0.30 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_R $name]} continue
  set swapped [$db findMaster [string range $name 0 end-1]SL]
  if {$swapped eq "NULL"} continue
  $inst swapMaster $swapped
  incr slvt
}
puts "$slvt of [llength $cells] cells are SLVT"
file mkdir $cases
write_db $cases/slvt_swap.odb
