include = "signoff/rdr_bank.limits.toml"
design = "designs/rdr_bank.json"

[files]
synth = "build/bank/synth/rdr_bank.v"
def = "build/bank/final/rdr_bank.def"
gds = "build/bank/final/rdr_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdr_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_bank.sdc"]

# one set of port budgets for all eight positions, from the mean clock
# arrival (the budgets document)
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2.1, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.2, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["perm_rsp_reason[4]"]
reason = "reason codes end at 11, so the top bit of the five-bit port is always 0"
