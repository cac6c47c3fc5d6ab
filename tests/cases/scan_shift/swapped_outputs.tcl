# scan_out[0] and scan_out[1] exchanged
read_db build/flow/place.odb
set block [ord::get_db_block]

set port_a [$block findBTerm {scan_out[0]}]
set port_b [$block findBTerm {scan_out[1]}]
set net_a [$port_a getNet]
set net_b [$port_b getNet]
$port_a disconnect
$port_b disconnect
$port_a connect $net_b
$port_b connect $net_a

file mkdir build/scan_shift/cases
write_verilog build/scan_shift/cases/swapped_outputs.v
write_db build/scan_shift/cases/swapped_outputs.odb
