kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# message in and ready keep 65% of the period; the verdict keeps its 470 ps
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "verdict_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# 31 of 32 cycles at 1.125 GHz give 1,089.7 verdicts/us
[[goal]]
figure = "bench_verdicts_per_us"
min = 1080

[[goal]]
figure = "bench_latency_cycles"
max = 20

# the tall outline: four rows of two banks of 159.30 um, a 10 um channel
# between the columns and a 7.56 um channel between the row pairs, two
# spines of 30.24 um and a hub column of up to 36 um for the two trunks,
# inside the strip's core margins (366.76 x 709.56 um = 260,238 um2)
[[goal]]
figure = "die_area_um2"
max = 262000

# power over the testbench's steady window at full rate: eight banks at 25 mW
# and the top's own cells at 17 mW, about release 1.5's 16.8 mW (release 1.5
# gave 368.0 mW over the whole workload run)
[[goal]]
figure = "power_mw"
max = 217
