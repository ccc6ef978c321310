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

# supplies, fed where the top's M7 straps over the bank (10.8 um apart, the
# top's bank grid) meet the bank's M6 supply pins
[power]
sources.VDD = [
    ["M6", 2.972, 1.977], ["M6", 13.772, 1.977], ["M6", 24.572, 1.977], ["M6", 35.372, 1.977], ["M6", 46.172, 1.977],
    ["M6", 56.972, 1.977], ["M6", 67.772, 1.977], ["M6", 78.572, 1.977], ["M6", 89.372, 1.977], ["M6", 100.172, 1.977],
    ["M6", 110.972, 1.977], ["M6", 121.772, 1.977], ["M6", 132.572, 1.977], ["M6", 143.372, 1.977], ["M6", 154.172, 1.977],
    ["M6", 2.972, 7.377], ["M6", 13.772, 7.377], ["M6", 24.572, 7.377], ["M6", 35.372, 7.377], ["M6", 46.172, 7.377],
    ["M6", 56.972, 7.377], ["M6", 67.772, 7.377], ["M6", 78.572, 7.377], ["M6", 89.372, 7.377], ["M6", 100.172, 7.377],
    ["M6", 110.972, 7.377], ["M6", 121.772, 7.377], ["M6", 132.572, 7.377], ["M6", 143.372, 7.377], ["M6", 154.172, 7.377],
    ["M6", 2.972, 12.777], ["M6", 13.772, 12.777], ["M6", 24.572, 12.777], ["M6", 35.372, 12.777], ["M6", 46.172, 12.777],
    ["M6", 56.972, 12.777], ["M6", 67.772, 12.777], ["M6", 78.572, 12.777], ["M6", 89.372, 12.777], ["M6", 100.172, 12.777],
    ["M6", 110.972, 12.777], ["M6", 121.772, 12.777], ["M6", 132.572, 12.777], ["M6", 143.372, 12.777], ["M6", 154.172, 12.777],
    ["M6", 2.972, 18.177], ["M6", 13.772, 18.177], ["M6", 24.572, 18.177], ["M6", 35.372, 18.177], ["M6", 46.172, 18.177],
    ["M6", 56.972, 18.177], ["M6", 67.772, 18.177], ["M6", 78.572, 18.177], ["M6", 89.372, 18.177], ["M6", 100.172, 18.177],
    ["M6", 110.972, 18.177], ["M6", 121.772, 18.177], ["M6", 132.572, 18.177], ["M6", 143.372, 18.177], ["M6", 154.172, 18.177],
    ["M6", 2.972, 23.577], ["M6", 13.772, 23.577], ["M6", 24.572, 23.577], ["M6", 35.372, 23.577], ["M6", 46.172, 23.577],
    ["M6", 56.972, 23.577], ["M6", 67.772, 23.577], ["M6", 78.572, 23.577], ["M6", 89.372, 23.577], ["M6", 100.172, 23.577],
    ["M6", 110.972, 23.577], ["M6", 121.772, 23.577], ["M6", 132.572, 23.577], ["M6", 143.372, 23.577], ["M6", 154.172, 23.577],
    ["M6", 2.972, 28.977], ["M6", 13.772, 28.977], ["M6", 24.572, 28.977], ["M6", 35.372, 28.977], ["M6", 46.172, 28.977],
    ["M6", 56.972, 28.977], ["M6", 67.772, 28.977], ["M6", 78.572, 28.977], ["M6", 89.372, 28.977], ["M6", 100.172, 28.977],
    ["M6", 110.972, 28.977], ["M6", 121.772, 28.977], ["M6", 132.572, 28.977], ["M6", 143.372, 28.977], ["M6", 154.172, 28.977],
    ["M6", 2.972, 34.377], ["M6", 13.772, 34.377], ["M6", 24.572, 34.377], ["M6", 35.372, 34.377], ["M6", 46.172, 34.377],
    ["M6", 56.972, 34.377], ["M6", 67.772, 34.377], ["M6", 78.572, 34.377], ["M6", 89.372, 34.377], ["M6", 100.172, 34.377],
    ["M6", 110.972, 34.377], ["M6", 121.772, 34.377], ["M6", 132.572, 34.377], ["M6", 143.372, 34.377], ["M6", 154.172, 34.377],
    ["M6", 2.972, 39.777], ["M6", 13.772, 39.777], ["M6", 24.572, 39.777], ["M6", 35.372, 39.777], ["M6", 46.172, 39.777],
    ["M6", 56.972, 39.777], ["M6", 67.772, 39.777], ["M6", 78.572, 39.777], ["M6", 89.372, 39.777], ["M6", 100.172, 39.777],
    ["M6", 110.972, 39.777], ["M6", 121.772, 39.777], ["M6", 132.572, 39.777], ["M6", 143.372, 39.777], ["M6", 154.172, 39.777],
    ["M6", 2.972, 45.177], ["M6", 13.772, 45.177], ["M6", 24.572, 45.177], ["M6", 35.372, 45.177], ["M6", 46.172, 45.177],
    ["M6", 56.972, 45.177], ["M6", 67.772, 45.177], ["M6", 78.572, 45.177], ["M6", 89.372, 45.177], ["M6", 100.172, 45.177],
    ["M6", 110.972, 45.177], ["M6", 121.772, 45.177], ["M6", 132.572, 45.177], ["M6", 143.372, 45.177], ["M6", 154.172, 45.177],
    ["M6", 2.972, 50.577], ["M6", 13.772, 50.577], ["M6", 24.572, 50.577], ["M6", 35.372, 50.577], ["M6", 46.172, 50.577],
    ["M6", 56.972, 50.577], ["M6", 67.772, 50.577], ["M6", 78.572, 50.577], ["M6", 89.372, 50.577], ["M6", 100.172, 50.577],
    ["M6", 110.972, 50.577], ["M6", 121.772, 50.577], ["M6", 132.572, 50.577], ["M6", 143.372, 50.577], ["M6", 154.172, 50.577],
    ["M6", 2.972, 55.977], ["M6", 13.772, 55.977], ["M6", 24.572, 55.977], ["M6", 35.372, 55.977], ["M6", 46.172, 55.977],
    ["M6", 56.972, 55.977], ["M6", 67.772, 55.977], ["M6", 78.572, 55.977], ["M6", 89.372, 55.977], ["M6", 100.172, 55.977],
    ["M6", 110.972, 55.977], ["M6", 121.772, 55.977], ["M6", 132.572, 55.977], ["M6", 143.372, 55.977], ["M6", 154.172, 55.977],
    ["M6", 2.972, 61.377], ["M6", 13.772, 61.377], ["M6", 24.572, 61.377], ["M6", 35.372, 61.377], ["M6", 46.172, 61.377],
    ["M6", 56.972, 61.377], ["M6", 67.772, 61.377], ["M6", 78.572, 61.377], ["M6", 89.372, 61.377], ["M6", 100.172, 61.377],
    ["M6", 110.972, 61.377], ["M6", 121.772, 61.377], ["M6", 132.572, 61.377], ["M6", 143.372, 61.377], ["M6", 154.172, 61.377],
    ["M6", 2.972, 66.777], ["M6", 13.772, 66.777], ["M6", 24.572, 66.777], ["M6", 35.372, 66.777], ["M6", 46.172, 66.777],
    ["M6", 56.972, 66.777], ["M6", 67.772, 66.777], ["M6", 78.572, 66.777], ["M6", 89.372, 66.777], ["M6", 100.172, 66.777],
    ["M6", 110.972, 66.777], ["M6", 121.772, 66.777], ["M6", 132.572, 66.777], ["M6", 143.372, 66.777], ["M6", 154.172, 66.777],
    ["M6", 2.972, 72.177], ["M6", 13.772, 72.177], ["M6", 24.572, 72.177], ["M6", 35.372, 72.177], ["M6", 46.172, 72.177],
    ["M6", 56.972, 72.177], ["M6", 67.772, 72.177], ["M6", 78.572, 72.177], ["M6", 89.372, 72.177], ["M6", 100.172, 72.177],
    ["M6", 110.972, 72.177], ["M6", 121.772, 72.177], ["M6", 132.572, 72.177], ["M6", 143.372, 72.177], ["M6", 154.172, 72.177],
    ["M6", 2.972, 77.577], ["M6", 13.772, 77.577], ["M6", 24.572, 77.577], ["M6", 35.372, 77.577], ["M6", 46.172, 77.577],
    ["M6", 56.972, 77.577], ["M6", 67.772, 77.577], ["M6", 78.572, 77.577], ["M6", 89.372, 77.577], ["M6", 100.172, 77.577],
    ["M6", 110.972, 77.577], ["M6", 121.772, 77.577], ["M6", 132.572, 77.577], ["M6", 143.372, 77.577], ["M6", 154.172, 77.577],
    ["M6", 2.972, 82.977], ["M6", 13.772, 82.977], ["M6", 24.572, 82.977], ["M6", 35.372, 82.977], ["M6", 46.172, 82.977],
    ["M6", 56.972, 82.977], ["M6", 67.772, 82.977], ["M6", 78.572, 82.977], ["M6", 89.372, 82.977], ["M6", 100.172, 82.977],
    ["M6", 110.972, 82.977], ["M6", 121.772, 82.977], ["M6", 132.572, 82.977], ["M6", 143.372, 82.977], ["M6", 154.172, 82.977],
    ["M6", 2.972, 88.377], ["M6", 13.772, 88.377], ["M6", 24.572, 88.377], ["M6", 35.372, 88.377], ["M6", 46.172, 88.377],
    ["M6", 56.972, 88.377], ["M6", 67.772, 88.377], ["M6", 78.572, 88.377], ["M6", 89.372, 88.377], ["M6", 100.172, 88.377],
    ["M6", 110.972, 88.377], ["M6", 121.772, 88.377], ["M6", 132.572, 88.377], ["M6", 143.372, 88.377], ["M6", 154.172, 88.377],
    ["M6", 2.972, 93.777], ["M6", 13.772, 93.777], ["M6", 24.572, 93.777], ["M6", 35.372, 93.777], ["M6", 46.172, 93.777],
    ["M6", 56.972, 93.777], ["M6", 67.772, 93.777], ["M6", 78.572, 93.777], ["M6", 89.372, 93.777], ["M6", 100.172, 93.777],
    ["M6", 110.972, 93.777], ["M6", 121.772, 93.777], ["M6", 132.572, 93.777], ["M6", 143.372, 93.777], ["M6", 154.172, 93.777],
    ["M6", 2.972, 99.177], ["M6", 13.772, 99.177], ["M6", 24.572, 99.177], ["M6", 35.372, 99.177], ["M6", 46.172, 99.177],
    ["M6", 56.972, 99.177], ["M6", 67.772, 99.177], ["M6", 78.572, 99.177], ["M6", 89.372, 99.177], ["M6", 100.172, 99.177],
    ["M6", 110.972, 99.177], ["M6", 121.772, 99.177], ["M6", 132.572, 99.177], ["M6", 143.372, 99.177], ["M6", 154.172, 99.177],
    ["M6", 2.972, 104.577], ["M6", 13.772, 104.577], ["M6", 24.572, 104.577], ["M6", 35.372, 104.577], ["M6", 46.172, 104.577],
    ["M6", 56.972, 104.577], ["M6", 67.772, 104.577], ["M6", 78.572, 104.577], ["M6", 89.372, 104.577], ["M6", 100.172, 104.577],
    ["M6", 110.972, 104.577], ["M6", 121.772, 104.577], ["M6", 132.572, 104.577], ["M6", 143.372, 104.577], ["M6", 154.172, 104.577],
    ["M6", 2.972, 109.977], ["M6", 13.772, 109.977], ["M6", 24.572, 109.977], ["M6", 35.372, 109.977], ["M6", 46.172, 109.977],
    ["M6", 56.972, 109.977], ["M6", 67.772, 109.977], ["M6", 78.572, 109.977], ["M6", 89.372, 109.977], ["M6", 100.172, 109.977],
    ["M6", 110.972, 109.977], ["M6", 121.772, 109.977], ["M6", 132.572, 109.977], ["M6", 143.372, 109.977], ["M6", 154.172, 109.977],
    ["M6", 2.972, 115.377], ["M6", 13.772, 115.377], ["M6", 24.572, 115.377], ["M6", 35.372, 115.377], ["M6", 46.172, 115.377],
    ["M6", 56.972, 115.377], ["M6", 67.772, 115.377], ["M6", 78.572, 115.377], ["M6", 89.372, 115.377], ["M6", 100.172, 115.377],
    ["M6", 110.972, 115.377], ["M6", 121.772, 115.377], ["M6", 132.572, 115.377], ["M6", 143.372, 115.377], ["M6", 154.172, 115.377],
    ["M6", 2.972, 120.777], ["M6", 13.772, 120.777], ["M6", 24.572, 120.777], ["M6", 35.372, 120.777], ["M6", 46.172, 120.777],
    ["M6", 56.972, 120.777], ["M6", 67.772, 120.777], ["M6", 78.572, 120.777], ["M6", 89.372, 120.777], ["M6", 100.172, 120.777],
    ["M6", 110.972, 120.777], ["M6", 121.772, 120.777], ["M6", 132.572, 120.777], ["M6", 143.372, 120.777], ["M6", 154.172, 120.777],
    ["M6", 2.972, 126.177], ["M6", 13.772, 126.177], ["M6", 24.572, 126.177], ["M6", 35.372, 126.177], ["M6", 46.172, 126.177],
    ["M6", 56.972, 126.177], ["M6", 67.772, 126.177], ["M6", 78.572, 126.177], ["M6", 89.372, 126.177], ["M6", 100.172, 126.177],
    ["M6", 110.972, 126.177], ["M6", 121.772, 126.177], ["M6", 132.572, 126.177], ["M6", 143.372, 126.177], ["M6", 154.172, 126.177],
    ["M6", 2.972, 131.577], ["M6", 13.772, 131.577], ["M6", 24.572, 131.577], ["M6", 35.372, 131.577], ["M6", 46.172, 131.577],
    ["M6", 56.972, 131.577], ["M6", 67.772, 131.577], ["M6", 78.572, 131.577], ["M6", 89.372, 131.577], ["M6", 100.172, 131.577],
    ["M6", 110.972, 131.577], ["M6", 121.772, 131.577], ["M6", 132.572, 131.577], ["M6", 143.372, 131.577], ["M6", 154.172, 131.577],
    ["M6", 2.972, 136.977], ["M6", 13.772, 136.977], ["M6", 24.572, 136.977], ["M6", 35.372, 136.977], ["M6", 46.172, 136.977],
    ["M6", 56.972, 136.977], ["M6", 67.772, 136.977], ["M6", 78.572, 136.977], ["M6", 89.372, 136.977], ["M6", 100.172, 136.977],
    ["M6", 110.972, 136.977], ["M6", 121.772, 136.977], ["M6", 132.572, 136.977], ["M6", 143.372, 136.977], ["M6", 154.172, 136.977],
    ["M6", 2.972, 142.377], ["M6", 13.772, 142.377], ["M6", 24.572, 142.377], ["M6", 35.372, 142.377], ["M6", 46.172, 142.377],
    ["M6", 56.972, 142.377], ["M6", 67.772, 142.377], ["M6", 78.572, 142.377], ["M6", 89.372, 142.377], ["M6", 100.172, 142.377],
    ["M6", 110.972, 142.377], ["M6", 121.772, 142.377], ["M6", 132.572, 142.377], ["M6", 143.372, 142.377], ["M6", 154.172, 142.377],
    ["M6", 2.972, 147.777], ["M6", 13.772, 147.777], ["M6", 24.572, 147.777], ["M6", 35.372, 147.777], ["M6", 46.172, 147.777],
    ["M6", 56.972, 147.777], ["M6", 67.772, 147.777], ["M6", 78.572, 147.777], ["M6", 89.372, 147.777], ["M6", 100.172, 147.777],
    ["M6", 110.972, 147.777], ["M6", 121.772, 147.777], ["M6", 132.572, 147.777], ["M6", 143.372, 147.777], ["M6", 154.172, 147.777],
    ["M6", 2.972, 153.177], ["M6", 13.772, 153.177], ["M6", 24.572, 153.177], ["M6", 35.372, 153.177], ["M6", 46.172, 153.177],
    ["M6", 56.972, 153.177], ["M6", 67.772, 153.177], ["M6", 78.572, 153.177], ["M6", 89.372, 153.177], ["M6", 100.172, 153.177],
    ["M6", 110.972, 153.177], ["M6", 121.772, 153.177], ["M6", 132.572, 153.177], ["M6", 143.372, 153.177], ["M6", 154.172, 153.177]
]
sources.VSS = [
    ["M6", 4.060, 1.593], ["M6", 14.860, 1.593], ["M6", 25.660, 1.593], ["M6", 36.460, 1.593], ["M6", 47.260, 1.593],
    ["M6", 58.060, 1.593], ["M6", 68.860, 1.593], ["M6", 79.660, 1.593], ["M6", 90.460, 1.593], ["M6", 101.260, 1.593],
    ["M6", 112.060, 1.593], ["M6", 122.860, 1.593], ["M6", 133.660, 1.593], ["M6", 144.460, 1.593], ["M6", 155.260, 1.593],
    ["M6", 4.060, 6.993], ["M6", 14.860, 6.993], ["M6", 25.660, 6.993], ["M6", 36.460, 6.993], ["M6", 47.260, 6.993],
    ["M6", 58.060, 6.993], ["M6", 68.860, 6.993], ["M6", 79.660, 6.993], ["M6", 90.460, 6.993], ["M6", 101.260, 6.993],
    ["M6", 112.060, 6.993], ["M6", 122.860, 6.993], ["M6", 133.660, 6.993], ["M6", 144.460, 6.993], ["M6", 155.260, 6.993],
    ["M6", 4.060, 12.393], ["M6", 14.860, 12.393], ["M6", 25.660, 12.393], ["M6", 36.460, 12.393], ["M6", 47.260, 12.393],
    ["M6", 58.060, 12.393], ["M6", 68.860, 12.393], ["M6", 79.660, 12.393], ["M6", 90.460, 12.393], ["M6", 101.260, 12.393],
    ["M6", 112.060, 12.393], ["M6", 122.860, 12.393], ["M6", 133.660, 12.393], ["M6", 144.460, 12.393], ["M6", 155.260, 12.393],
    ["M6", 4.060, 17.793], ["M6", 14.860, 17.793], ["M6", 25.660, 17.793], ["M6", 36.460, 17.793], ["M6", 47.260, 17.793],
    ["M6", 58.060, 17.793], ["M6", 68.860, 17.793], ["M6", 79.660, 17.793], ["M6", 90.460, 17.793], ["M6", 101.260, 17.793],
    ["M6", 112.060, 17.793], ["M6", 122.860, 17.793], ["M6", 133.660, 17.793], ["M6", 144.460, 17.793], ["M6", 155.260, 17.793],
    ["M6", 4.060, 23.193], ["M6", 14.860, 23.193], ["M6", 25.660, 23.193], ["M6", 36.460, 23.193], ["M6", 47.260, 23.193],
    ["M6", 58.060, 23.193], ["M6", 68.860, 23.193], ["M6", 79.660, 23.193], ["M6", 90.460, 23.193], ["M6", 101.260, 23.193],
    ["M6", 112.060, 23.193], ["M6", 122.860, 23.193], ["M6", 133.660, 23.193], ["M6", 144.460, 23.193], ["M6", 155.260, 23.193],
    ["M6", 4.060, 28.593], ["M6", 14.860, 28.593], ["M6", 25.660, 28.593], ["M6", 36.460, 28.593], ["M6", 47.260, 28.593],
    ["M6", 58.060, 28.593], ["M6", 68.860, 28.593], ["M6", 79.660, 28.593], ["M6", 90.460, 28.593], ["M6", 101.260, 28.593],
    ["M6", 112.060, 28.593], ["M6", 122.860, 28.593], ["M6", 133.660, 28.593], ["M6", 144.460, 28.593], ["M6", 155.260, 28.593],
    ["M6", 4.060, 33.993], ["M6", 14.860, 33.993], ["M6", 25.660, 33.993], ["M6", 36.460, 33.993], ["M6", 47.260, 33.993],
    ["M6", 58.060, 33.993], ["M6", 68.860, 33.993], ["M6", 79.660, 33.993], ["M6", 90.460, 33.993], ["M6", 101.260, 33.993],
    ["M6", 112.060, 33.993], ["M6", 122.860, 33.993], ["M6", 133.660, 33.993], ["M6", 144.460, 33.993], ["M6", 155.260, 33.993],
    ["M6", 4.060, 39.393], ["M6", 14.860, 39.393], ["M6", 25.660, 39.393], ["M6", 36.460, 39.393], ["M6", 47.260, 39.393],
    ["M6", 58.060, 39.393], ["M6", 68.860, 39.393], ["M6", 79.660, 39.393], ["M6", 90.460, 39.393], ["M6", 101.260, 39.393],
    ["M6", 112.060, 39.393], ["M6", 122.860, 39.393], ["M6", 133.660, 39.393], ["M6", 144.460, 39.393], ["M6", 155.260, 39.393],
    ["M6", 4.060, 44.793], ["M6", 14.860, 44.793], ["M6", 25.660, 44.793], ["M6", 36.460, 44.793], ["M6", 47.260, 44.793],
    ["M6", 58.060, 44.793], ["M6", 68.860, 44.793], ["M6", 79.660, 44.793], ["M6", 90.460, 44.793], ["M6", 101.260, 44.793],
    ["M6", 112.060, 44.793], ["M6", 122.860, 44.793], ["M6", 133.660, 44.793], ["M6", 144.460, 44.793], ["M6", 155.260, 44.793],
    ["M6", 4.060, 50.193], ["M6", 14.860, 50.193], ["M6", 25.660, 50.193], ["M6", 36.460, 50.193], ["M6", 47.260, 50.193],
    ["M6", 58.060, 50.193], ["M6", 68.860, 50.193], ["M6", 79.660, 50.193], ["M6", 90.460, 50.193], ["M6", 101.260, 50.193],
    ["M6", 112.060, 50.193], ["M6", 122.860, 50.193], ["M6", 133.660, 50.193], ["M6", 144.460, 50.193], ["M6", 155.260, 50.193],
    ["M6", 4.060, 55.593], ["M6", 14.860, 55.593], ["M6", 25.660, 55.593], ["M6", 36.460, 55.593], ["M6", 47.260, 55.593],
    ["M6", 58.060, 55.593], ["M6", 68.860, 55.593], ["M6", 79.660, 55.593], ["M6", 90.460, 55.593], ["M6", 101.260, 55.593],
    ["M6", 112.060, 55.593], ["M6", 122.860, 55.593], ["M6", 133.660, 55.593], ["M6", 144.460, 55.593], ["M6", 155.260, 55.593],
    ["M6", 4.060, 60.993], ["M6", 14.860, 60.993], ["M6", 25.660, 60.993], ["M6", 36.460, 60.993], ["M6", 47.260, 60.993],
    ["M6", 58.060, 60.993], ["M6", 68.860, 60.993], ["M6", 79.660, 60.993], ["M6", 90.460, 60.993], ["M6", 101.260, 60.993],
    ["M6", 112.060, 60.993], ["M6", 122.860, 60.993], ["M6", 133.660, 60.993], ["M6", 144.460, 60.993], ["M6", 155.260, 60.993],
    ["M6", 4.060, 66.393], ["M6", 14.860, 66.393], ["M6", 25.660, 66.393], ["M6", 36.460, 66.393], ["M6", 47.260, 66.393],
    ["M6", 58.060, 66.393], ["M6", 68.860, 66.393], ["M6", 79.660, 66.393], ["M6", 90.460, 66.393], ["M6", 101.260, 66.393],
    ["M6", 112.060, 66.393], ["M6", 122.860, 66.393], ["M6", 133.660, 66.393], ["M6", 144.460, 66.393], ["M6", 155.260, 66.393],
    ["M6", 4.060, 71.793], ["M6", 14.860, 71.793], ["M6", 25.660, 71.793], ["M6", 36.460, 71.793], ["M6", 47.260, 71.793],
    ["M6", 58.060, 71.793], ["M6", 68.860, 71.793], ["M6", 79.660, 71.793], ["M6", 90.460, 71.793], ["M6", 101.260, 71.793],
    ["M6", 112.060, 71.793], ["M6", 122.860, 71.793], ["M6", 133.660, 71.793], ["M6", 144.460, 71.793], ["M6", 155.260, 71.793],
    ["M6", 4.060, 77.193], ["M6", 14.860, 77.193], ["M6", 25.660, 77.193], ["M6", 36.460, 77.193], ["M6", 47.260, 77.193],
    ["M6", 58.060, 77.193], ["M6", 68.860, 77.193], ["M6", 79.660, 77.193], ["M6", 90.460, 77.193], ["M6", 101.260, 77.193],
    ["M6", 112.060, 77.193], ["M6", 122.860, 77.193], ["M6", 133.660, 77.193], ["M6", 144.460, 77.193], ["M6", 155.260, 77.193],
    ["M6", 4.060, 82.593], ["M6", 14.860, 82.593], ["M6", 25.660, 82.593], ["M6", 36.460, 82.593], ["M6", 47.260, 82.593],
    ["M6", 58.060, 82.593], ["M6", 68.860, 82.593], ["M6", 79.660, 82.593], ["M6", 90.460, 82.593], ["M6", 101.260, 82.593],
    ["M6", 112.060, 82.593], ["M6", 122.860, 82.593], ["M6", 133.660, 82.593], ["M6", 144.460, 82.593], ["M6", 155.260, 82.593],
    ["M6", 4.060, 87.993], ["M6", 14.860, 87.993], ["M6", 25.660, 87.993], ["M6", 36.460, 87.993], ["M6", 47.260, 87.993],
    ["M6", 58.060, 87.993], ["M6", 68.860, 87.993], ["M6", 79.660, 87.993], ["M6", 90.460, 87.993], ["M6", 101.260, 87.993],
    ["M6", 112.060, 87.993], ["M6", 122.860, 87.993], ["M6", 133.660, 87.993], ["M6", 144.460, 87.993], ["M6", 155.260, 87.993],
    ["M6", 4.060, 93.393], ["M6", 14.860, 93.393], ["M6", 25.660, 93.393], ["M6", 36.460, 93.393], ["M6", 47.260, 93.393],
    ["M6", 58.060, 93.393], ["M6", 68.860, 93.393], ["M6", 79.660, 93.393], ["M6", 90.460, 93.393], ["M6", 101.260, 93.393],
    ["M6", 112.060, 93.393], ["M6", 122.860, 93.393], ["M6", 133.660, 93.393], ["M6", 144.460, 93.393], ["M6", 155.260, 93.393],
    ["M6", 4.060, 98.793], ["M6", 14.860, 98.793], ["M6", 25.660, 98.793], ["M6", 36.460, 98.793], ["M6", 47.260, 98.793],
    ["M6", 58.060, 98.793], ["M6", 68.860, 98.793], ["M6", 79.660, 98.793], ["M6", 90.460, 98.793], ["M6", 101.260, 98.793],
    ["M6", 112.060, 98.793], ["M6", 122.860, 98.793], ["M6", 133.660, 98.793], ["M6", 144.460, 98.793], ["M6", 155.260, 98.793],
    ["M6", 4.060, 104.193], ["M6", 14.860, 104.193], ["M6", 25.660, 104.193], ["M6", 36.460, 104.193], ["M6", 47.260, 104.193],
    ["M6", 58.060, 104.193], ["M6", 68.860, 104.193], ["M6", 79.660, 104.193], ["M6", 90.460, 104.193], ["M6", 101.260, 104.193],
    ["M6", 112.060, 104.193], ["M6", 122.860, 104.193], ["M6", 133.660, 104.193], ["M6", 144.460, 104.193], ["M6", 155.260, 104.193],
    ["M6", 4.060, 109.593], ["M6", 14.860, 109.593], ["M6", 25.660, 109.593], ["M6", 36.460, 109.593], ["M6", 47.260, 109.593],
    ["M6", 58.060, 109.593], ["M6", 68.860, 109.593], ["M6", 79.660, 109.593], ["M6", 90.460, 109.593], ["M6", 101.260, 109.593],
    ["M6", 112.060, 109.593], ["M6", 122.860, 109.593], ["M6", 133.660, 109.593], ["M6", 144.460, 109.593], ["M6", 155.260, 109.593],
    ["M6", 4.060, 114.993], ["M6", 14.860, 114.993], ["M6", 25.660, 114.993], ["M6", 36.460, 114.993], ["M6", 47.260, 114.993],
    ["M6", 58.060, 114.993], ["M6", 68.860, 114.993], ["M6", 79.660, 114.993], ["M6", 90.460, 114.993], ["M6", 101.260, 114.993],
    ["M6", 112.060, 114.993], ["M6", 122.860, 114.993], ["M6", 133.660, 114.993], ["M6", 144.460, 114.993], ["M6", 155.260, 114.993],
    ["M6", 4.060, 120.393], ["M6", 14.860, 120.393], ["M6", 25.660, 120.393], ["M6", 36.460, 120.393], ["M6", 47.260, 120.393],
    ["M6", 58.060, 120.393], ["M6", 68.860, 120.393], ["M6", 79.660, 120.393], ["M6", 90.460, 120.393], ["M6", 101.260, 120.393],
    ["M6", 112.060, 120.393], ["M6", 122.860, 120.393], ["M6", 133.660, 120.393], ["M6", 144.460, 120.393], ["M6", 155.260, 120.393],
    ["M6", 4.060, 125.793], ["M6", 14.860, 125.793], ["M6", 25.660, 125.793], ["M6", 36.460, 125.793], ["M6", 47.260, 125.793],
    ["M6", 58.060, 125.793], ["M6", 68.860, 125.793], ["M6", 79.660, 125.793], ["M6", 90.460, 125.793], ["M6", 101.260, 125.793],
    ["M6", 112.060, 125.793], ["M6", 122.860, 125.793], ["M6", 133.660, 125.793], ["M6", 144.460, 125.793], ["M6", 155.260, 125.793],
    ["M6", 4.060, 131.193], ["M6", 14.860, 131.193], ["M6", 25.660, 131.193], ["M6", 36.460, 131.193], ["M6", 47.260, 131.193],
    ["M6", 58.060, 131.193], ["M6", 68.860, 131.193], ["M6", 79.660, 131.193], ["M6", 90.460, 131.193], ["M6", 101.260, 131.193],
    ["M6", 112.060, 131.193], ["M6", 122.860, 131.193], ["M6", 133.660, 131.193], ["M6", 144.460, 131.193], ["M6", 155.260, 131.193],
    ["M6", 4.060, 136.593], ["M6", 14.860, 136.593], ["M6", 25.660, 136.593], ["M6", 36.460, 136.593], ["M6", 47.260, 136.593],
    ["M6", 58.060, 136.593], ["M6", 68.860, 136.593], ["M6", 79.660, 136.593], ["M6", 90.460, 136.593], ["M6", 101.260, 136.593],
    ["M6", 112.060, 136.593], ["M6", 122.860, 136.593], ["M6", 133.660, 136.593], ["M6", 144.460, 136.593], ["M6", 155.260, 136.593],
    ["M6", 4.060, 141.993], ["M6", 14.860, 141.993], ["M6", 25.660, 141.993], ["M6", 36.460, 141.993], ["M6", 47.260, 141.993],
    ["M6", 58.060, 141.993], ["M6", 68.860, 141.993], ["M6", 79.660, 141.993], ["M6", 90.460, 141.993], ["M6", 101.260, 141.993],
    ["M6", 112.060, 141.993], ["M6", 122.860, 141.993], ["M6", 133.660, 141.993], ["M6", 144.460, 141.993], ["M6", 155.260, 141.993],
    ["M6", 4.060, 147.393], ["M6", 14.860, 147.393], ["M6", 25.660, 147.393], ["M6", 36.460, 147.393], ["M6", 47.260, 147.393],
    ["M6", 58.060, 147.393], ["M6", 68.860, 147.393], ["M6", 79.660, 147.393], ["M6", 90.460, 147.393], ["M6", 101.260, 147.393],
    ["M6", 112.060, 147.393], ["M6", 122.860, 147.393], ["M6", 133.660, 147.393], ["M6", 144.460, 147.393], ["M6", 155.260, 147.393],
    ["M6", 4.060, 152.793], ["M6", 14.860, 152.793], ["M6", 25.660, 152.793], ["M6", 36.460, 152.793], ["M6", 47.260, 152.793],
    ["M6", 58.060, 152.793], ["M6", 68.860, 152.793], ["M6", 79.660, 152.793], ["M6", 90.460, 152.793], ["M6", 101.260, 152.793],
    ["M6", 112.060, 152.793], ["M6", 122.860, 152.793], ["M6", 133.660, 152.793], ["M6", 144.460, 152.793], ["M6", 155.260, 152.793],
    ["M6", 4.060, 158.193], ["M6", 14.860, 158.193], ["M6", 25.660, 158.193], ["M6", 36.460, 158.193], ["M6", 47.260, 158.193],
    ["M6", 58.060, 158.193], ["M6", 68.860, 158.193], ["M6", 79.660, 158.193], ["M6", 90.460, 158.193], ["M6", 101.260, 158.193],
    ["M6", 112.060, 158.193], ["M6", 122.860, 158.193], ["M6", 133.660, 158.193], ["M6", 144.460, 158.193], ["M6", 155.260, 158.193]
]
