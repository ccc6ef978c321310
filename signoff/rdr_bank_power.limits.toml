kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at 1.125 GHz: the 1.0625 GHz figures scaled by 941/889 and rounded up
[power]
macro_mw.fakeram_256x128 = 2.12
macro_mw.fakeram_256x64 = 1.28
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# the outline of the 1.0625 GHz grade, so that either grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 25377

# power over the testbench's steady window at full rate: the SRAM clocks
# gated on their access, about 1 cycle in 8, and the request-side stage
# registers gated on their valid (release 1.5 gave 43.81 mW over the whole
# workload run); the margin covers the uneven share of permission lookups
# that the workload's firms and segments give one bank
[[goal]]
figure = "power_mw"
max = 25
