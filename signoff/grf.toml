# Sign-off of the top level
include = "signoff/grf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/grf/1_synth.v"
odb = "build/grf/6_final.odb"
gds = "build/grf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grf_shift.sdc"]

[[macro]]
name = "grf_bank"
lef = "build/grf_bank/grf_bank.lef"
gds = "build/grf_bank/6_final.gds"
lib = { slow = "build/grf_bank/grf_bank_SS.lib", fast = "build/grf_bank/grf_bank_FF.lib", typical = "build/grf_bank/grf_bank_TT.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched after placement"

[[inserted]]
hold = { "u_bank0/scan_in*" = 0 }
stage = "layout"
reason = "Stitching puts the top's own flops at the head of chains 0 to 7, so the first bank's scan inputs are driven by the last top flop of each chain and no longer by scan_in. The bank reads them only while scan_en is high, so they are held at 0 in functional mode."

[[retimed]]
registers = ["u_rse.link_q"]
reason = "Synthesis recodes the cache-link state machine one-hot and keeps two unnamed registers that hold bits 0 and 1 of the binary state. They have no partner in the RTL, so the next states of dc_rsp_ready and rse_cmd_ready, which read them, could not be matched. This is state recoding, not retiming."

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite signals that a register-file debug slave has no use for"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The debug slave takes NONSEQ and SEQ transfers alike and answers IDLE and BUSY alike with a zero-wait OKAY. AHB-Lite codes NONSEQ and SEQ as 10 and 11 and IDLE and BUSY as 00 and 01, so htrans[1] alone decides."

[[allow]]
what = "unread_input"
names = ["rse_cmd_addr[0]", "rse_cmd_addr[1]", "rse_cmd_addr[2]"]
reason = "Load base ignores bits 2 to 0 of the address and stores the base with its low three bits cleared, as the specification requires."

[[allow]]
what = "constant_output"
names = ["dc_req_addr[0]", "dc_req_addr[1]", "dc_req_addr[2]"]
reason = "The cache link carries doubleword addresses, which the specification makes multiples of 8. The base and every slot offset have their low three bits at zero, so these bits are tied low."

# Debug handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["dbg_req_reg"]
stages = 2
reason = "request of the debug slave, taken into clk by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["dbg_ack_reg"]
stages = 2
reason = "acknowledge of the core side, taken into hclk by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["dbg_closed_reg"]
stages = 2
reason = "The core side's closed flag is a level that the core reset sets and that clears once the request is seen low. hclk reads it through a two-flop synchroniser as data of the slave's state machine and as STATUS bit 0, never as a reset."

[[crossing]]
scheme = "qualified"
from = ["dbg_req_kind[*]_reg", "dbg_req_num[*]_reg", "dbg_req_sel[*]_reg", "dbg_req_be[*]_reg", "dbg_req_wdata[*]_reg", "dbg_req_nat_reg"]
reason = "The request fields are loaded at the hclk edge at which the request rises and are held until the next request. That request starts only after the acknowledge has been seen low for four hclk cycles, so the core side samples the fields only while its synchronised request is high and they are stable."

[[crossing]]
scheme = "qualified"
from = ["dbg_ack_rdata[*]_reg", "dbg_ack_nat_reg", "dbg_ack_refused_reg"]
reason = "The read data and the refused flag are loaded as the core side answers a request, at the clk edge at which the acknowledge rises, and hold until the next answer. hclk reads them only in the cycle in which its synchronised acknowledge is first seen high."

# Functional budgets of the ports that the specification's limits leave to the implementation
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
