# Sign-off of the bank partition
include = "signoff/grf_bank.limits.toml"
design = "designs/grf_bank.json"

[files]
synth = "build/grf_bank/1_synth.v"
odb = "build/grf_bank/6_final.odb"
gds = "build/grf_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grf_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched after placement"
