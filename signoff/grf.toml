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

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite signals that a register-file debug slave has no use for"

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
