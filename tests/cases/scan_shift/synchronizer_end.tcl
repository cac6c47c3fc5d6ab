# the last two flops of chain 17 swapped, so that the chain ends on the pwr_ack synchronizer's first stage
read_db build/flow/place.odb
set block [ord::get_db_block]

set first_stage [$block findInst {u_pwr_aon/u_ack_sync.stage1$_SDFF_PN0_}]
set last [$block findInst {u_pwr_aon/pwr_req_q$_SDFF_PN0_}]
set feed [[$first_stage findITerm SI] getNet]
[$last findITerm SI] disconnect
[$last findITerm SI] connect $feed
[$first_stage findITerm SI] disconnect
[$first_stage findITerm SI] connect [[$last findITerm QN] getNet]
set scan_out [$block findBTerm {scan_out[17]}]
$scan_out disconnect
$scan_out connect [[$first_stage findITerm QN] getNet]

file mkdir build/scan_shift/cases
write_verilog build/scan_shift/cases/synchronizer_end.v
write_db build/scan_shift/cases/synchronizer_end.odb
