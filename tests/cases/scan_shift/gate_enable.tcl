# the scan engine's clock gate with SE on its own functional enable instead of scan_en
read_db build/flow/place.odb
set block [ord::get_db_block]

set gate [$block findInst u_scan/u_gate.u_cell]
set enable [$gate findITerm SE]
$enable disconnect
$enable connect [[$gate findITerm ENA] getNet]

file mkdir build/scan_shift/cases
write_verilog build/scan_shift/cases/gate_enable.v
write_db build/scan_shift/cases/gate_enable.odb
