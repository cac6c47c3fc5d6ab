# clk_cfg is divided from clk_core outside the block with aligned rising edges, and the constraints time them together
related_clocks = [["clk_core", "clk_cfg"]]

# the flat block holds about 65,000 cells, several times the size that the tools' default time-outs allow for
patience = 4

[[mode]]
name = "func"
sdc = ["flow/rpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rpc_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR, so bit 0 of each response is 0, and read data bits 16 to 31 are 0 in every register but the identification value 0x52504301, whose zero bits there stay 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[31]"]
reason = "no register field lies in write data bits 17 to 23 or 31 (the error injection register uses bits 0 to 9, 16 and 24 to 30)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_aon_n"]
modes = ["func"]
reason = "each reset port asserts asynchronously into its own two-flop reset synchronizer, which releases it on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_aon_n"]
modes = ["shift"]
reason = "in shift the reset ports are held inactive, and the reset synchronizer flops have no scan version and are on no chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.aon_req"]
reason = "the bank-off request is a level held until the acknowledge returns, and crosses to clk_aon through u_pwr_aon/u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_pwr_aon.aon_off", "u_pwr_aon.aon_idle"]
reason = "the banks-off and idle levels change once per handshake phase and cross to clk_core through u_seq/u_off_sync and u_seq/u_idle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_seq.aon_mask"]
to = ["u_pwr_aon.pwr_bank_off"]
reason = "the bank mask is held from before the request rises until after the acknowledge falls, and clk_aon loads it under the synchronized request"
