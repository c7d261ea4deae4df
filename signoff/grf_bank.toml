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

# The bank is tested where it stands, in the top's bench, which also needs
# the top's NaT SRAM.
[[macro]]
name = "fakeram7_64x21"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched after placement"

# Port budgets of the bank, derived from the top's pipeline
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hold"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "own_out"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "own_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sram_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "refill_data"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
