# one clk_core flop of chain 5 clocked from the clk_cfg port
read_db build/flow/place.odb
set block [ord::get_db_block]

set flop [$block findInst {u_bank\[5\]/buffer_code\[50\]$_DFFE_PP_}]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk_cfg] getNet]

file mkdir build/scan_shift/cases
write_verilog build/scan_shift/cases/mixed_clock.v
write_db build/scan_shift/cases/mixed_clock.odb
