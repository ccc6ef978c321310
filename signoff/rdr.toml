include = "signoff/rdr.limits.toml"
design = "designs/rdr.json"

[files]
synth = "build/top/synth/rdr.v"
def = "build/top/orfs/results/asap7/rdr/base/6_final.def"
gds = "build/top/orfs/results/asap7/rdr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "rdr_bank"
lef = "build/bank/views/rdr_bank.lef"
gds = "build/bank/final/rdr_bank.gds"
lib = { slow = "build/bank/views/rdr_bank_slow.lib", typical = "build/bank/views/rdr_bank_typical.lib", fast = "build/bank/views/rdr_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_bank_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and each bank chain then takes its input from the last flop of a top segment, which the bank reads only in shift"

# Supply bumps stand over the whole die on the M9 straps, each rail's
# 43.2 um apart across the straps and 21.6 um along them, VDD and VSS
# staggered by 18.4 um and half a row. A 16 um pad feeds its strap along its width, so
# each bump is three points on the strap, 6 um apart. Each bank draws its
# own sign-off run's power at the workload, 41 mW, through the top's grid.
[power]
macro_mw.rdr_bank = 41.0
sources.VDD = [
  ["M9", 9.68, 4.80], ["M9", 9.68, 10.80], ["M9", 9.68, 16.80], ["M9", 52.88, 4.80], ["M9", 52.88, 10.80], ["M9", 52.88, 16.80],
  ["M9", 96.08, 4.80], ["M9", 96.08, 10.80], ["M9", 96.08, 16.80], ["M9", 139.28, 4.80], ["M9", 139.28, 10.80], ["M9", 139.28, 16.80],
  ["M9", 182.48, 4.80], ["M9", 182.48, 10.80], ["M9", 182.48, 16.80], ["M9", 225.68, 4.80], ["M9", 225.68, 10.80], ["M9", 225.68, 16.80],
  ["M9", 268.88, 4.80], ["M9", 268.88, 10.80], ["M9", 268.88, 16.80], ["M9", 312.08, 4.80], ["M9", 312.08, 10.80], ["M9", 312.08, 16.80],
  ["M9", 355.28, 4.80], ["M9", 355.28, 10.80], ["M9", 355.28, 16.80], ["M9", 398.48, 4.80], ["M9", 398.48, 10.80], ["M9", 398.48, 16.80],
  ["M9", 441.68, 4.80], ["M9", 441.68, 10.80], ["M9", 441.68, 16.80], ["M9", 484.88, 4.80], ["M9", 484.88, 10.80], ["M9", 484.88, 16.80],
  ["M9", 528.08, 4.80], ["M9", 528.08, 10.80], ["M9", 528.08, 16.80], ["M9", 571.28, 4.80], ["M9", 571.28, 10.80], ["M9", 571.28, 16.80],
  ["M9", 614.48, 4.80], ["M9", 614.48, 10.80], ["M9", 614.48, 16.80], ["M9", 657.68, 4.80], ["M9", 657.68, 10.80], ["M9", 657.68, 16.80],
  ["M9", 9.68, 26.40], ["M9", 9.68, 32.40], ["M9", 9.68, 38.40], ["M9", 52.88, 26.40], ["M9", 52.88, 32.40], ["M9", 52.88, 38.40],
  ["M9", 96.08, 26.40], ["M9", 96.08, 32.40], ["M9", 96.08, 38.40], ["M9", 139.28, 26.40], ["M9", 139.28, 32.40], ["M9", 139.28, 38.40],
  ["M9", 182.48, 26.40], ["M9", 182.48, 32.40], ["M9", 182.48, 38.40], ["M9", 225.68, 26.40], ["M9", 225.68, 32.40], ["M9", 225.68, 38.40],
  ["M9", 268.88, 26.40], ["M9", 268.88, 32.40], ["M9", 268.88, 38.40], ["M9", 312.08, 26.40], ["M9", 312.08, 32.40], ["M9", 312.08, 38.40],
  ["M9", 355.28, 26.40], ["M9", 355.28, 32.40], ["M9", 355.28, 38.40], ["M9", 398.48, 26.40], ["M9", 398.48, 32.40], ["M9", 398.48, 38.40],
  ["M9", 441.68, 26.40], ["M9", 441.68, 32.40], ["M9", 441.68, 38.40], ["M9", 484.88, 26.40], ["M9", 484.88, 32.40], ["M9", 484.88, 38.40],
  ["M9", 528.08, 26.40], ["M9", 528.08, 32.40], ["M9", 528.08, 38.40], ["M9", 571.28, 26.40], ["M9", 571.28, 32.40], ["M9", 571.28, 38.40],
  ["M9", 614.48, 26.40], ["M9", 614.48, 32.40], ["M9", 614.48, 38.40], ["M9", 657.68, 26.40], ["M9", 657.68, 32.40], ["M9", 657.68, 38.40],
  ["M9", 9.68, 48.00], ["M9", 9.68, 54.00], ["M9", 9.68, 60.00], ["M9", 52.88, 48.00], ["M9", 52.88, 54.00], ["M9", 52.88, 60.00],
  ["M9", 96.08, 48.00], ["M9", 96.08, 54.00], ["M9", 96.08, 60.00], ["M9", 139.28, 48.00], ["M9", 139.28, 54.00], ["M9", 139.28, 60.00],
  ["M9", 182.48, 48.00], ["M9", 182.48, 54.00], ["M9", 182.48, 60.00], ["M9", 225.68, 48.00], ["M9", 225.68, 54.00], ["M9", 225.68, 60.00],
  ["M9", 268.88, 48.00], ["M9", 268.88, 54.00], ["M9", 268.88, 60.00], ["M9", 312.08, 48.00], ["M9", 312.08, 54.00], ["M9", 312.08, 60.00],
  ["M9", 355.28, 48.00], ["M9", 355.28, 54.00], ["M9", 355.28, 60.00], ["M9", 398.48, 48.00], ["M9", 398.48, 54.00], ["M9", 398.48, 60.00],
  ["M9", 441.68, 48.00], ["M9", 441.68, 54.00], ["M9", 441.68, 60.00], ["M9", 484.88, 48.00], ["M9", 484.88, 54.00], ["M9", 484.88, 60.00],
  ["M9", 528.08, 48.00], ["M9", 528.08, 54.00], ["M9", 528.08, 60.00], ["M9", 571.28, 48.00], ["M9", 571.28, 54.00], ["M9", 571.28, 60.00],
  ["M9", 614.48, 48.00], ["M9", 614.48, 54.00], ["M9", 614.48, 60.00], ["M9", 657.68, 48.00], ["M9", 657.68, 54.00], ["M9", 657.68, 60.00],
  ["M9", 9.68, 69.60], ["M9", 9.68, 75.60], ["M9", 9.68, 81.60], ["M9", 52.88, 69.60], ["M9", 52.88, 75.60], ["M9", 52.88, 81.60],
  ["M9", 96.08, 69.60], ["M9", 96.08, 75.60], ["M9", 96.08, 81.60], ["M9", 139.28, 69.60], ["M9", 139.28, 75.60], ["M9", 139.28, 81.60],
  ["M9", 182.48, 69.60], ["M9", 182.48, 75.60], ["M9", 182.48, 81.60], ["M9", 225.68, 69.60], ["M9", 225.68, 75.60], ["M9", 225.68, 81.60],
  ["M9", 268.88, 69.60], ["M9", 268.88, 75.60], ["M9", 268.88, 81.60], ["M9", 312.08, 69.60], ["M9", 312.08, 75.60], ["M9", 312.08, 81.60],
  ["M9", 355.28, 69.60], ["M9", 355.28, 75.60], ["M9", 355.28, 81.60], ["M9", 398.48, 69.60], ["M9", 398.48, 75.60], ["M9", 398.48, 81.60],
  ["M9", 441.68, 69.60], ["M9", 441.68, 75.60], ["M9", 441.68, 81.60], ["M9", 484.88, 69.60], ["M9", 484.88, 75.60], ["M9", 484.88, 81.60],
  ["M9", 528.08, 69.60], ["M9", 528.08, 75.60], ["M9", 528.08, 81.60], ["M9", 571.28, 69.60], ["M9", 571.28, 75.60], ["M9", 571.28, 81.60],
  ["M9", 614.48, 69.60], ["M9", 614.48, 75.60], ["M9", 614.48, 81.60], ["M9", 657.68, 69.60], ["M9", 657.68, 75.60], ["M9", 657.68, 81.60],
  ["M9", 9.68, 91.20], ["M9", 9.68, 97.20], ["M9", 9.68, 103.20], ["M9", 52.88, 91.20], ["M9", 52.88, 97.20], ["M9", 52.88, 103.20],
  ["M9", 96.08, 91.20], ["M9", 96.08, 97.20], ["M9", 96.08, 103.20], ["M9", 139.28, 91.20], ["M9", 139.28, 97.20], ["M9", 139.28, 103.20],
  ["M9", 182.48, 91.20], ["M9", 182.48, 97.20], ["M9", 182.48, 103.20], ["M9", 225.68, 91.20], ["M9", 225.68, 97.20], ["M9", 225.68, 103.20],
  ["M9", 268.88, 91.20], ["M9", 268.88, 97.20], ["M9", 268.88, 103.20], ["M9", 312.08, 91.20], ["M9", 312.08, 97.20], ["M9", 312.08, 103.20],
  ["M9", 355.28, 91.20], ["M9", 355.28, 97.20], ["M9", 355.28, 103.20], ["M9", 398.48, 91.20], ["M9", 398.48, 97.20], ["M9", 398.48, 103.20],
  ["M9", 441.68, 91.20], ["M9", 441.68, 97.20], ["M9", 441.68, 103.20], ["M9", 484.88, 91.20], ["M9", 484.88, 97.20], ["M9", 484.88, 103.20],
  ["M9", 528.08, 91.20], ["M9", 528.08, 97.20], ["M9", 528.08, 103.20], ["M9", 571.28, 91.20], ["M9", 571.28, 97.20], ["M9", 571.28, 103.20],
  ["M9", 614.48, 91.20], ["M9", 614.48, 97.20], ["M9", 614.48, 103.20], ["M9", 657.68, 91.20], ["M9", 657.68, 97.20], ["M9", 657.68, 103.20],
  ["M9", 9.68, 112.80], ["M9", 9.68, 118.80], ["M9", 9.68, 124.80], ["M9", 52.88, 112.80], ["M9", 52.88, 118.80], ["M9", 52.88, 124.80],
  ["M9", 96.08, 112.80], ["M9", 96.08, 118.80], ["M9", 96.08, 124.80], ["M9", 139.28, 112.80], ["M9", 139.28, 118.80], ["M9", 139.28, 124.80],
  ["M9", 182.48, 112.80], ["M9", 182.48, 118.80], ["M9", 182.48, 124.80], ["M9", 225.68, 112.80], ["M9", 225.68, 118.80], ["M9", 225.68, 124.80],
  ["M9", 268.88, 112.80], ["M9", 268.88, 118.80], ["M9", 268.88, 124.80], ["M9", 312.08, 112.80], ["M9", 312.08, 118.80], ["M9", 312.08, 124.80],
  ["M9", 355.28, 112.80], ["M9", 355.28, 118.80], ["M9", 355.28, 124.80], ["M9", 398.48, 112.80], ["M9", 398.48, 118.80], ["M9", 398.48, 124.80],
  ["M9", 441.68, 112.80], ["M9", 441.68, 118.80], ["M9", 441.68, 124.80], ["M9", 484.88, 112.80], ["M9", 484.88, 118.80], ["M9", 484.88, 124.80],
  ["M9", 528.08, 112.80], ["M9", 528.08, 118.80], ["M9", 528.08, 124.80], ["M9", 571.28, 112.80], ["M9", 571.28, 118.80], ["M9", 571.28, 124.80],
  ["M9", 614.48, 112.80], ["M9", 614.48, 118.80], ["M9", 614.48, 124.80], ["M9", 657.68, 112.80], ["M9", 657.68, 118.80], ["M9", 657.68, 124.80],
  ["M9", 9.68, 134.40], ["M9", 9.68, 140.40], ["M9", 9.68, 146.40], ["M9", 52.88, 134.40], ["M9", 52.88, 140.40], ["M9", 52.88, 146.40],
  ["M9", 96.08, 134.40], ["M9", 96.08, 140.40], ["M9", 96.08, 146.40], ["M9", 139.28, 134.40], ["M9", 139.28, 140.40], ["M9", 139.28, 146.40],
  ["M9", 182.48, 134.40], ["M9", 182.48, 140.40], ["M9", 182.48, 146.40], ["M9", 225.68, 134.40], ["M9", 225.68, 140.40], ["M9", 225.68, 146.40],
  ["M9", 268.88, 134.40], ["M9", 268.88, 140.40], ["M9", 268.88, 146.40], ["M9", 312.08, 134.40], ["M9", 312.08, 140.40], ["M9", 312.08, 146.40],
  ["M9", 355.28, 134.40], ["M9", 355.28, 140.40], ["M9", 355.28, 146.40], ["M9", 398.48, 134.40], ["M9", 398.48, 140.40], ["M9", 398.48, 146.40],
  ["M9", 441.68, 134.40], ["M9", 441.68, 140.40], ["M9", 441.68, 146.40], ["M9", 484.88, 134.40], ["M9", 484.88, 140.40], ["M9", 484.88, 146.40],
  ["M9", 528.08, 134.40], ["M9", 528.08, 140.40], ["M9", 528.08, 146.40], ["M9", 571.28, 134.40], ["M9", 571.28, 140.40], ["M9", 571.28, 146.40],
  ["M9", 614.48, 134.40], ["M9", 614.48, 140.40], ["M9", 614.48, 146.40], ["M9", 657.68, 134.40], ["M9", 657.68, 140.40], ["M9", 657.68, 146.40],
  ["M9", 9.68, 156.00], ["M9", 9.68, 162.00], ["M9", 9.68, 168.00], ["M9", 52.88, 156.00], ["M9", 52.88, 162.00], ["M9", 52.88, 168.00],
  ["M9", 96.08, 156.00], ["M9", 96.08, 162.00], ["M9", 96.08, 168.00], ["M9", 139.28, 156.00], ["M9", 139.28, 162.00], ["M9", 139.28, 168.00],
  ["M9", 182.48, 156.00], ["M9", 182.48, 162.00], ["M9", 182.48, 168.00], ["M9", 225.68, 156.00], ["M9", 225.68, 162.00], ["M9", 225.68, 168.00],
  ["M9", 268.88, 156.00], ["M9", 268.88, 162.00], ["M9", 268.88, 168.00], ["M9", 312.08, 156.00], ["M9", 312.08, 162.00], ["M9", 312.08, 168.00],
  ["M9", 355.28, 156.00], ["M9", 355.28, 162.00], ["M9", 355.28, 168.00], ["M9", 398.48, 156.00], ["M9", 398.48, 162.00], ["M9", 398.48, 168.00],
  ["M9", 441.68, 156.00], ["M9", 441.68, 162.00], ["M9", 441.68, 168.00], ["M9", 484.88, 156.00], ["M9", 484.88, 162.00], ["M9", 484.88, 168.00],
  ["M9", 528.08, 156.00], ["M9", 528.08, 162.00], ["M9", 528.08, 168.00], ["M9", 571.28, 156.00], ["M9", 571.28, 162.00], ["M9", 571.28, 168.00],
  ["M9", 614.48, 156.00], ["M9", 614.48, 162.00], ["M9", 614.48, 168.00], ["M9", 657.68, 156.00], ["M9", 657.68, 162.00], ["M9", 657.68, 168.00],
  ["M9", 9.68, 177.60], ["M9", 9.68, 183.60], ["M9", 9.68, 189.60], ["M9", 52.88, 177.60], ["M9", 52.88, 183.60], ["M9", 52.88, 189.60],
  ["M9", 96.08, 177.60], ["M9", 96.08, 183.60], ["M9", 96.08, 189.60], ["M9", 139.28, 177.60], ["M9", 139.28, 183.60], ["M9", 139.28, 189.60],
  ["M9", 182.48, 177.60], ["M9", 182.48, 183.60], ["M9", 182.48, 189.60], ["M9", 225.68, 177.60], ["M9", 225.68, 183.60], ["M9", 225.68, 189.60],
  ["M9", 268.88, 177.60], ["M9", 268.88, 183.60], ["M9", 268.88, 189.60], ["M9", 312.08, 177.60], ["M9", 312.08, 183.60], ["M9", 312.08, 189.60],
  ["M9", 355.28, 177.60], ["M9", 355.28, 183.60], ["M9", 355.28, 189.60], ["M9", 398.48, 177.60], ["M9", 398.48, 183.60], ["M9", 398.48, 189.60],
  ["M9", 441.68, 177.60], ["M9", 441.68, 183.60], ["M9", 441.68, 189.60], ["M9", 484.88, 177.60], ["M9", 484.88, 183.60], ["M9", 484.88, 189.60],
  ["M9", 528.08, 177.60], ["M9", 528.08, 183.60], ["M9", 528.08, 189.60], ["M9", 571.28, 177.60], ["M9", 571.28, 183.60], ["M9", 571.28, 189.60],
  ["M9", 614.48, 177.60], ["M9", 614.48, 183.60], ["M9", 614.48, 189.60], ["M9", 657.68, 177.60], ["M9", 657.68, 183.60], ["M9", 657.68, 189.60],
  ["M9", 9.68, 199.20], ["M9", 9.68, 205.20], ["M9", 9.68, 211.20], ["M9", 52.88, 199.20], ["M9", 52.88, 205.20], ["M9", 52.88, 211.20],
  ["M9", 96.08, 199.20], ["M9", 96.08, 205.20], ["M9", 96.08, 211.20], ["M9", 139.28, 199.20], ["M9", 139.28, 205.20], ["M9", 139.28, 211.20],
  ["M9", 182.48, 199.20], ["M9", 182.48, 205.20], ["M9", 182.48, 211.20], ["M9", 225.68, 199.20], ["M9", 225.68, 205.20], ["M9", 225.68, 211.20],
  ["M9", 268.88, 199.20], ["M9", 268.88, 205.20], ["M9", 268.88, 211.20], ["M9", 312.08, 199.20], ["M9", 312.08, 205.20], ["M9", 312.08, 211.20],
  ["M9", 355.28, 199.20], ["M9", 355.28, 205.20], ["M9", 355.28, 211.20], ["M9", 398.48, 199.20], ["M9", 398.48, 205.20], ["M9", 398.48, 211.20],
  ["M9", 441.68, 199.20], ["M9", 441.68, 205.20], ["M9", 441.68, 211.20], ["M9", 484.88, 199.20], ["M9", 484.88, 205.20], ["M9", 484.88, 211.20],
  ["M9", 528.08, 199.20], ["M9", 528.08, 205.20], ["M9", 528.08, 211.20], ["M9", 571.28, 199.20], ["M9", 571.28, 205.20], ["M9", 571.28, 211.20],
  ["M9", 614.48, 199.20], ["M9", 614.48, 205.20], ["M9", 614.48, 211.20], ["M9", 657.68, 199.20], ["M9", 657.68, 205.20], ["M9", 657.68, 211.20],
  ["M9", 9.68, 220.80], ["M9", 9.68, 226.80], ["M9", 9.68, 232.80], ["M9", 52.88, 220.80], ["M9", 52.88, 226.80], ["M9", 52.88, 232.80],
  ["M9", 96.08, 220.80], ["M9", 96.08, 226.80], ["M9", 96.08, 232.80], ["M9", 139.28, 220.80], ["M9", 139.28, 226.80], ["M9", 139.28, 232.80],
  ["M9", 182.48, 220.80], ["M9", 182.48, 226.80], ["M9", 182.48, 232.80], ["M9", 225.68, 220.80], ["M9", 225.68, 226.80], ["M9", 225.68, 232.80],
  ["M9", 268.88, 220.80], ["M9", 268.88, 226.80], ["M9", 268.88, 232.80], ["M9", 312.08, 220.80], ["M9", 312.08, 226.80], ["M9", 312.08, 232.80],
  ["M9", 355.28, 220.80], ["M9", 355.28, 226.80], ["M9", 355.28, 232.80], ["M9", 398.48, 220.80], ["M9", 398.48, 226.80], ["M9", 398.48, 232.80],
  ["M9", 441.68, 220.80], ["M9", 441.68, 226.80], ["M9", 441.68, 232.80], ["M9", 484.88, 220.80], ["M9", 484.88, 226.80], ["M9", 484.88, 232.80],
  ["M9", 528.08, 220.80], ["M9", 528.08, 226.80], ["M9", 528.08, 232.80], ["M9", 571.28, 220.80], ["M9", 571.28, 226.80], ["M9", 571.28, 232.80],
  ["M9", 614.48, 220.80], ["M9", 614.48, 226.80], ["M9", 614.48, 232.80], ["M9", 657.68, 220.80], ["M9", 657.68, 226.80], ["M9", 657.68, 232.80],
  ["M9", 9.68, 242.40], ["M9", 9.68, 248.40], ["M9", 9.68, 254.40], ["M9", 52.88, 242.40], ["M9", 52.88, 248.40], ["M9", 52.88, 254.40],
  ["M9", 96.08, 242.40], ["M9", 96.08, 248.40], ["M9", 96.08, 254.40], ["M9", 139.28, 242.40], ["M9", 139.28, 248.40], ["M9", 139.28, 254.40],
  ["M9", 182.48, 242.40], ["M9", 182.48, 248.40], ["M9", 182.48, 254.40], ["M9", 225.68, 242.40], ["M9", 225.68, 248.40], ["M9", 225.68, 254.40],
  ["M9", 268.88, 242.40], ["M9", 268.88, 248.40], ["M9", 268.88, 254.40], ["M9", 312.08, 242.40], ["M9", 312.08, 248.40], ["M9", 312.08, 254.40],
  ["M9", 355.28, 242.40], ["M9", 355.28, 248.40], ["M9", 355.28, 254.40], ["M9", 398.48, 242.40], ["M9", 398.48, 248.40], ["M9", 398.48, 254.40],
  ["M9", 441.68, 242.40], ["M9", 441.68, 248.40], ["M9", 441.68, 254.40], ["M9", 484.88, 242.40], ["M9", 484.88, 248.40], ["M9", 484.88, 254.40],
  ["M9", 528.08, 242.40], ["M9", 528.08, 248.40], ["M9", 528.08, 254.40], ["M9", 571.28, 242.40], ["M9", 571.28, 248.40], ["M9", 571.28, 254.40],
  ["M9", 614.48, 242.40], ["M9", 614.48, 248.40], ["M9", 614.48, 254.40], ["M9", 657.68, 242.40], ["M9", 657.68, 248.40], ["M9", 657.68, 254.40],
  ["M9", 9.68, 264.00], ["M9", 9.68, 270.00], ["M9", 9.68, 276.00], ["M9", 52.88, 264.00], ["M9", 52.88, 270.00], ["M9", 52.88, 276.00],
  ["M9", 96.08, 264.00], ["M9", 96.08, 270.00], ["M9", 96.08, 276.00], ["M9", 139.28, 264.00], ["M9", 139.28, 270.00], ["M9", 139.28, 276.00],
  ["M9", 182.48, 264.00], ["M9", 182.48, 270.00], ["M9", 182.48, 276.00], ["M9", 225.68, 264.00], ["M9", 225.68, 270.00], ["M9", 225.68, 276.00],
  ["M9", 268.88, 264.00], ["M9", 268.88, 270.00], ["M9", 268.88, 276.00], ["M9", 312.08, 264.00], ["M9", 312.08, 270.00], ["M9", 312.08, 276.00],
  ["M9", 355.28, 264.00], ["M9", 355.28, 270.00], ["M9", 355.28, 276.00], ["M9", 398.48, 264.00], ["M9", 398.48, 270.00], ["M9", 398.48, 276.00],
  ["M9", 441.68, 264.00], ["M9", 441.68, 270.00], ["M9", 441.68, 276.00], ["M9", 484.88, 264.00], ["M9", 484.88, 270.00], ["M9", 484.88, 276.00],
  ["M9", 528.08, 264.00], ["M9", 528.08, 270.00], ["M9", 528.08, 276.00], ["M9", 571.28, 264.00], ["M9", 571.28, 270.00], ["M9", 571.28, 276.00],
  ["M9", 614.48, 264.00], ["M9", 614.48, 270.00], ["M9", 614.48, 276.00], ["M9", 657.68, 264.00], ["M9", 657.68, 270.00], ["M9", 657.68, 276.00],
  ["M9", 9.68, 285.60], ["M9", 9.68, 291.60], ["M9", 9.68, 297.60], ["M9", 52.88, 285.60], ["M9", 52.88, 291.60], ["M9", 52.88, 297.60],
  ["M9", 96.08, 285.60], ["M9", 96.08, 291.60], ["M9", 96.08, 297.60], ["M9", 139.28, 285.60], ["M9", 139.28, 291.60], ["M9", 139.28, 297.60],
  ["M9", 182.48, 285.60], ["M9", 182.48, 291.60], ["M9", 182.48, 297.60], ["M9", 225.68, 285.60], ["M9", 225.68, 291.60], ["M9", 225.68, 297.60],
  ["M9", 268.88, 285.60], ["M9", 268.88, 291.60], ["M9", 268.88, 297.60], ["M9", 312.08, 285.60], ["M9", 312.08, 291.60], ["M9", 312.08, 297.60],
  ["M9", 355.28, 285.60], ["M9", 355.28, 291.60], ["M9", 355.28, 297.60], ["M9", 398.48, 285.60], ["M9", 398.48, 291.60], ["M9", 398.48, 297.60],
  ["M9", 441.68, 285.60], ["M9", 441.68, 291.60], ["M9", 441.68, 297.60], ["M9", 484.88, 285.60], ["M9", 484.88, 291.60], ["M9", 484.88, 297.60],
  ["M9", 528.08, 285.60], ["M9", 528.08, 291.60], ["M9", 528.08, 297.60], ["M9", 571.28, 285.60], ["M9", 571.28, 291.60], ["M9", 571.28, 297.60],
  ["M9", 614.48, 285.60], ["M9", 614.48, 291.60], ["M9", 614.48, 297.60], ["M9", 657.68, 285.60], ["M9", 657.68, 291.60], ["M9", 657.68, 297.60],
  ["M9", 9.68, 307.20], ["M9", 9.68, 313.20], ["M9", 9.68, 319.20], ["M9", 52.88, 307.20], ["M9", 52.88, 313.20], ["M9", 52.88, 319.20],
  ["M9", 96.08, 307.20], ["M9", 96.08, 313.20], ["M9", 96.08, 319.20], ["M9", 139.28, 307.20], ["M9", 139.28, 313.20], ["M9", 139.28, 319.20],
  ["M9", 182.48, 307.20], ["M9", 182.48, 313.20], ["M9", 182.48, 319.20], ["M9", 225.68, 307.20], ["M9", 225.68, 313.20], ["M9", 225.68, 319.20],
  ["M9", 268.88, 307.20], ["M9", 268.88, 313.20], ["M9", 268.88, 319.20], ["M9", 312.08, 307.20], ["M9", 312.08, 313.20], ["M9", 312.08, 319.20],
  ["M9", 355.28, 307.20], ["M9", 355.28, 313.20], ["M9", 355.28, 319.20], ["M9", 398.48, 307.20], ["M9", 398.48, 313.20], ["M9", 398.48, 319.20],
  ["M9", 441.68, 307.20], ["M9", 441.68, 313.20], ["M9", 441.68, 319.20], ["M9", 484.88, 307.20], ["M9", 484.88, 313.20], ["M9", 484.88, 319.20],
  ["M9", 528.08, 307.20], ["M9", 528.08, 313.20], ["M9", 528.08, 319.20], ["M9", 571.28, 307.20], ["M9", 571.28, 313.20], ["M9", 571.28, 319.20],
  ["M9", 614.48, 307.20], ["M9", 614.48, 313.20], ["M9", 614.48, 319.20], ["M9", 657.68, 307.20], ["M9", 657.68, 313.20], ["M9", 657.68, 319.20],
  ["M9", 9.68, 328.80], ["M9", 9.68, 334.80], ["M9", 9.68, 340.80], ["M9", 52.88, 328.80], ["M9", 52.88, 334.80], ["M9", 52.88, 340.80],
  ["M9", 96.08, 328.80], ["M9", 96.08, 334.80], ["M9", 96.08, 340.80], ["M9", 139.28, 328.80], ["M9", 139.28, 334.80], ["M9", 139.28, 340.80],
  ["M9", 182.48, 328.80], ["M9", 182.48, 334.80], ["M9", 182.48, 340.80], ["M9", 225.68, 328.80], ["M9", 225.68, 334.80], ["M9", 225.68, 340.80],
  ["M9", 268.88, 328.80], ["M9", 268.88, 334.80], ["M9", 268.88, 340.80], ["M9", 312.08, 328.80], ["M9", 312.08, 334.80], ["M9", 312.08, 340.80],
  ["M9", 355.28, 328.80], ["M9", 355.28, 334.80], ["M9", 355.28, 340.80], ["M9", 398.48, 328.80], ["M9", 398.48, 334.80], ["M9", 398.48, 340.80],
  ["M9", 441.68, 328.80], ["M9", 441.68, 334.80], ["M9", 441.68, 340.80], ["M9", 484.88, 328.80], ["M9", 484.88, 334.80], ["M9", 484.88, 340.80],
  ["M9", 528.08, 328.80], ["M9", 528.08, 334.80], ["M9", 528.08, 340.80], ["M9", 571.28, 328.80], ["M9", 571.28, 334.80], ["M9", 571.28, 340.80],
  ["M9", 614.48, 328.80], ["M9", 614.48, 334.80], ["M9", 614.48, 340.80], ["M9", 657.68, 328.80], ["M9", 657.68, 334.80], ["M9", 657.68, 340.80],
]
sources.VSS = [
  ["M9", 28.08, 15.60], ["M9", 28.08, 21.60], ["M9", 28.08, 27.60], ["M9", 71.28, 15.60], ["M9", 71.28, 21.60], ["M9", 71.28, 27.60],
  ["M9", 114.48, 15.60], ["M9", 114.48, 21.60], ["M9", 114.48, 27.60], ["M9", 157.68, 15.60], ["M9", 157.68, 21.60], ["M9", 157.68, 27.60],
  ["M9", 200.88, 15.60], ["M9", 200.88, 21.60], ["M9", 200.88, 27.60], ["M9", 244.08, 15.60], ["M9", 244.08, 21.60], ["M9", 244.08, 27.60],
  ["M9", 287.28, 15.60], ["M9", 287.28, 21.60], ["M9", 287.28, 27.60], ["M9", 330.48, 15.60], ["M9", 330.48, 21.60], ["M9", 330.48, 27.60],
  ["M9", 373.68, 15.60], ["M9", 373.68, 21.60], ["M9", 373.68, 27.60], ["M9", 416.88, 15.60], ["M9", 416.88, 21.60], ["M9", 416.88, 27.60],
  ["M9", 460.08, 15.60], ["M9", 460.08, 21.60], ["M9", 460.08, 27.60], ["M9", 503.28, 15.60], ["M9", 503.28, 21.60], ["M9", 503.28, 27.60],
  ["M9", 546.48, 15.60], ["M9", 546.48, 21.60], ["M9", 546.48, 27.60], ["M9", 589.68, 15.60], ["M9", 589.68, 21.60], ["M9", 589.68, 27.60],
  ["M9", 632.88, 15.60], ["M9", 632.88, 21.60], ["M9", 632.88, 27.60], ["M9", 676.08, 15.60], ["M9", 676.08, 21.60], ["M9", 676.08, 27.60],
  ["M9", 28.08, 37.20], ["M9", 28.08, 43.20], ["M9", 28.08, 49.20], ["M9", 71.28, 37.20], ["M9", 71.28, 43.20], ["M9", 71.28, 49.20],
  ["M9", 114.48, 37.20], ["M9", 114.48, 43.20], ["M9", 114.48, 49.20], ["M9", 157.68, 37.20], ["M9", 157.68, 43.20], ["M9", 157.68, 49.20],
  ["M9", 200.88, 37.20], ["M9", 200.88, 43.20], ["M9", 200.88, 49.20], ["M9", 244.08, 37.20], ["M9", 244.08, 43.20], ["M9", 244.08, 49.20],
  ["M9", 287.28, 37.20], ["M9", 287.28, 43.20], ["M9", 287.28, 49.20], ["M9", 330.48, 37.20], ["M9", 330.48, 43.20], ["M9", 330.48, 49.20],
  ["M9", 373.68, 37.20], ["M9", 373.68, 43.20], ["M9", 373.68, 49.20], ["M9", 416.88, 37.20], ["M9", 416.88, 43.20], ["M9", 416.88, 49.20],
  ["M9", 460.08, 37.20], ["M9", 460.08, 43.20], ["M9", 460.08, 49.20], ["M9", 503.28, 37.20], ["M9", 503.28, 43.20], ["M9", 503.28, 49.20],
  ["M9", 546.48, 37.20], ["M9", 546.48, 43.20], ["M9", 546.48, 49.20], ["M9", 589.68, 37.20], ["M9", 589.68, 43.20], ["M9", 589.68, 49.20],
  ["M9", 632.88, 37.20], ["M9", 632.88, 43.20], ["M9", 632.88, 49.20], ["M9", 676.08, 37.20], ["M9", 676.08, 43.20], ["M9", 676.08, 49.20],
  ["M9", 28.08, 58.80], ["M9", 28.08, 64.80], ["M9", 28.08, 70.80], ["M9", 71.28, 58.80], ["M9", 71.28, 64.80], ["M9", 71.28, 70.80],
  ["M9", 114.48, 58.80], ["M9", 114.48, 64.80], ["M9", 114.48, 70.80], ["M9", 157.68, 58.80], ["M9", 157.68, 64.80], ["M9", 157.68, 70.80],
  ["M9", 200.88, 58.80], ["M9", 200.88, 64.80], ["M9", 200.88, 70.80], ["M9", 244.08, 58.80], ["M9", 244.08, 64.80], ["M9", 244.08, 70.80],
  ["M9", 287.28, 58.80], ["M9", 287.28, 64.80], ["M9", 287.28, 70.80], ["M9", 330.48, 58.80], ["M9", 330.48, 64.80], ["M9", 330.48, 70.80],
  ["M9", 373.68, 58.80], ["M9", 373.68, 64.80], ["M9", 373.68, 70.80], ["M9", 416.88, 58.80], ["M9", 416.88, 64.80], ["M9", 416.88, 70.80],
  ["M9", 460.08, 58.80], ["M9", 460.08, 64.80], ["M9", 460.08, 70.80], ["M9", 503.28, 58.80], ["M9", 503.28, 64.80], ["M9", 503.28, 70.80],
  ["M9", 546.48, 58.80], ["M9", 546.48, 64.80], ["M9", 546.48, 70.80], ["M9", 589.68, 58.80], ["M9", 589.68, 64.80], ["M9", 589.68, 70.80],
  ["M9", 632.88, 58.80], ["M9", 632.88, 64.80], ["M9", 632.88, 70.80], ["M9", 676.08, 58.80], ["M9", 676.08, 64.80], ["M9", 676.08, 70.80],
  ["M9", 28.08, 80.40], ["M9", 28.08, 86.40], ["M9", 28.08, 92.40], ["M9", 71.28, 80.40], ["M9", 71.28, 86.40], ["M9", 71.28, 92.40],
  ["M9", 114.48, 80.40], ["M9", 114.48, 86.40], ["M9", 114.48, 92.40], ["M9", 157.68, 80.40], ["M9", 157.68, 86.40], ["M9", 157.68, 92.40],
  ["M9", 200.88, 80.40], ["M9", 200.88, 86.40], ["M9", 200.88, 92.40], ["M9", 244.08, 80.40], ["M9", 244.08, 86.40], ["M9", 244.08, 92.40],
  ["M9", 287.28, 80.40], ["M9", 287.28, 86.40], ["M9", 287.28, 92.40], ["M9", 330.48, 80.40], ["M9", 330.48, 86.40], ["M9", 330.48, 92.40],
  ["M9", 373.68, 80.40], ["M9", 373.68, 86.40], ["M9", 373.68, 92.40], ["M9", 416.88, 80.40], ["M9", 416.88, 86.40], ["M9", 416.88, 92.40],
  ["M9", 460.08, 80.40], ["M9", 460.08, 86.40], ["M9", 460.08, 92.40], ["M9", 503.28, 80.40], ["M9", 503.28, 86.40], ["M9", 503.28, 92.40],
  ["M9", 546.48, 80.40], ["M9", 546.48, 86.40], ["M9", 546.48, 92.40], ["M9", 589.68, 80.40], ["M9", 589.68, 86.40], ["M9", 589.68, 92.40],
  ["M9", 632.88, 80.40], ["M9", 632.88, 86.40], ["M9", 632.88, 92.40], ["M9", 676.08, 80.40], ["M9", 676.08, 86.40], ["M9", 676.08, 92.40],
  ["M9", 28.08, 102.00], ["M9", 28.08, 108.00], ["M9", 28.08, 114.00], ["M9", 71.28, 102.00], ["M9", 71.28, 108.00], ["M9", 71.28, 114.00],
  ["M9", 114.48, 102.00], ["M9", 114.48, 108.00], ["M9", 114.48, 114.00], ["M9", 157.68, 102.00], ["M9", 157.68, 108.00], ["M9", 157.68, 114.00],
  ["M9", 200.88, 102.00], ["M9", 200.88, 108.00], ["M9", 200.88, 114.00], ["M9", 244.08, 102.00], ["M9", 244.08, 108.00], ["M9", 244.08, 114.00],
  ["M9", 287.28, 102.00], ["M9", 287.28, 108.00], ["M9", 287.28, 114.00], ["M9", 330.48, 102.00], ["M9", 330.48, 108.00], ["M9", 330.48, 114.00],
  ["M9", 373.68, 102.00], ["M9", 373.68, 108.00], ["M9", 373.68, 114.00], ["M9", 416.88, 102.00], ["M9", 416.88, 108.00], ["M9", 416.88, 114.00],
  ["M9", 460.08, 102.00], ["M9", 460.08, 108.00], ["M9", 460.08, 114.00], ["M9", 503.28, 102.00], ["M9", 503.28, 108.00], ["M9", 503.28, 114.00],
  ["M9", 546.48, 102.00], ["M9", 546.48, 108.00], ["M9", 546.48, 114.00], ["M9", 589.68, 102.00], ["M9", 589.68, 108.00], ["M9", 589.68, 114.00],
  ["M9", 632.88, 102.00], ["M9", 632.88, 108.00], ["M9", 632.88, 114.00], ["M9", 676.08, 102.00], ["M9", 676.08, 108.00], ["M9", 676.08, 114.00],
  ["M9", 28.08, 123.60], ["M9", 28.08, 129.60], ["M9", 28.08, 135.60], ["M9", 71.28, 123.60], ["M9", 71.28, 129.60], ["M9", 71.28, 135.60],
  ["M9", 114.48, 123.60], ["M9", 114.48, 129.60], ["M9", 114.48, 135.60], ["M9", 157.68, 123.60], ["M9", 157.68, 129.60], ["M9", 157.68, 135.60],
  ["M9", 200.88, 123.60], ["M9", 200.88, 129.60], ["M9", 200.88, 135.60], ["M9", 244.08, 123.60], ["M9", 244.08, 129.60], ["M9", 244.08, 135.60],
  ["M9", 287.28, 123.60], ["M9", 287.28, 129.60], ["M9", 287.28, 135.60], ["M9", 330.48, 123.60], ["M9", 330.48, 129.60], ["M9", 330.48, 135.60],
  ["M9", 373.68, 123.60], ["M9", 373.68, 129.60], ["M9", 373.68, 135.60], ["M9", 416.88, 123.60], ["M9", 416.88, 129.60], ["M9", 416.88, 135.60],
  ["M9", 460.08, 123.60], ["M9", 460.08, 129.60], ["M9", 460.08, 135.60], ["M9", 503.28, 123.60], ["M9", 503.28, 129.60], ["M9", 503.28, 135.60],
  ["M9", 546.48, 123.60], ["M9", 546.48, 129.60], ["M9", 546.48, 135.60], ["M9", 589.68, 123.60], ["M9", 589.68, 129.60], ["M9", 589.68, 135.60],
  ["M9", 632.88, 123.60], ["M9", 632.88, 129.60], ["M9", 632.88, 135.60], ["M9", 676.08, 123.60], ["M9", 676.08, 129.60], ["M9", 676.08, 135.60],
  ["M9", 28.08, 145.20], ["M9", 28.08, 151.20], ["M9", 28.08, 157.20], ["M9", 71.28, 145.20], ["M9", 71.28, 151.20], ["M9", 71.28, 157.20],
  ["M9", 114.48, 145.20], ["M9", 114.48, 151.20], ["M9", 114.48, 157.20], ["M9", 157.68, 145.20], ["M9", 157.68, 151.20], ["M9", 157.68, 157.20],
  ["M9", 200.88, 145.20], ["M9", 200.88, 151.20], ["M9", 200.88, 157.20], ["M9", 244.08, 145.20], ["M9", 244.08, 151.20], ["M9", 244.08, 157.20],
  ["M9", 287.28, 145.20], ["M9", 287.28, 151.20], ["M9", 287.28, 157.20], ["M9", 330.48, 145.20], ["M9", 330.48, 151.20], ["M9", 330.48, 157.20],
  ["M9", 373.68, 145.20], ["M9", 373.68, 151.20], ["M9", 373.68, 157.20], ["M9", 416.88, 145.20], ["M9", 416.88, 151.20], ["M9", 416.88, 157.20],
  ["M9", 460.08, 145.20], ["M9", 460.08, 151.20], ["M9", 460.08, 157.20], ["M9", 503.28, 145.20], ["M9", 503.28, 151.20], ["M9", 503.28, 157.20],
  ["M9", 546.48, 145.20], ["M9", 546.48, 151.20], ["M9", 546.48, 157.20], ["M9", 589.68, 145.20], ["M9", 589.68, 151.20], ["M9", 589.68, 157.20],
  ["M9", 632.88, 145.20], ["M9", 632.88, 151.20], ["M9", 632.88, 157.20], ["M9", 676.08, 145.20], ["M9", 676.08, 151.20], ["M9", 676.08, 157.20],
  ["M9", 28.08, 166.80], ["M9", 28.08, 172.80], ["M9", 28.08, 178.80], ["M9", 71.28, 166.80], ["M9", 71.28, 172.80], ["M9", 71.28, 178.80],
  ["M9", 114.48, 166.80], ["M9", 114.48, 172.80], ["M9", 114.48, 178.80], ["M9", 157.68, 166.80], ["M9", 157.68, 172.80], ["M9", 157.68, 178.80],
  ["M9", 200.88, 166.80], ["M9", 200.88, 172.80], ["M9", 200.88, 178.80], ["M9", 244.08, 166.80], ["M9", 244.08, 172.80], ["M9", 244.08, 178.80],
  ["M9", 287.28, 166.80], ["M9", 287.28, 172.80], ["M9", 287.28, 178.80], ["M9", 330.48, 166.80], ["M9", 330.48, 172.80], ["M9", 330.48, 178.80],
  ["M9", 373.68, 166.80], ["M9", 373.68, 172.80], ["M9", 373.68, 178.80], ["M9", 416.88, 166.80], ["M9", 416.88, 172.80], ["M9", 416.88, 178.80],
  ["M9", 460.08, 166.80], ["M9", 460.08, 172.80], ["M9", 460.08, 178.80], ["M9", 503.28, 166.80], ["M9", 503.28, 172.80], ["M9", 503.28, 178.80],
  ["M9", 546.48, 166.80], ["M9", 546.48, 172.80], ["M9", 546.48, 178.80], ["M9", 589.68, 166.80], ["M9", 589.68, 172.80], ["M9", 589.68, 178.80],
  ["M9", 632.88, 166.80], ["M9", 632.88, 172.80], ["M9", 632.88, 178.80], ["M9", 676.08, 166.80], ["M9", 676.08, 172.80], ["M9", 676.08, 178.80],
  ["M9", 28.08, 188.40], ["M9", 28.08, 194.40], ["M9", 28.08, 200.40], ["M9", 71.28, 188.40], ["M9", 71.28, 194.40], ["M9", 71.28, 200.40],
  ["M9", 114.48, 188.40], ["M9", 114.48, 194.40], ["M9", 114.48, 200.40], ["M9", 157.68, 188.40], ["M9", 157.68, 194.40], ["M9", 157.68, 200.40],
  ["M9", 200.88, 188.40], ["M9", 200.88, 194.40], ["M9", 200.88, 200.40], ["M9", 244.08, 188.40], ["M9", 244.08, 194.40], ["M9", 244.08, 200.40],
  ["M9", 287.28, 188.40], ["M9", 287.28, 194.40], ["M9", 287.28, 200.40], ["M9", 330.48, 188.40], ["M9", 330.48, 194.40], ["M9", 330.48, 200.40],
  ["M9", 373.68, 188.40], ["M9", 373.68, 194.40], ["M9", 373.68, 200.40], ["M9", 416.88, 188.40], ["M9", 416.88, 194.40], ["M9", 416.88, 200.40],
  ["M9", 460.08, 188.40], ["M9", 460.08, 194.40], ["M9", 460.08, 200.40], ["M9", 503.28, 188.40], ["M9", 503.28, 194.40], ["M9", 503.28, 200.40],
  ["M9", 546.48, 188.40], ["M9", 546.48, 194.40], ["M9", 546.48, 200.40], ["M9", 589.68, 188.40], ["M9", 589.68, 194.40], ["M9", 589.68, 200.40],
  ["M9", 632.88, 188.40], ["M9", 632.88, 194.40], ["M9", 632.88, 200.40], ["M9", 676.08, 188.40], ["M9", 676.08, 194.40], ["M9", 676.08, 200.40],
  ["M9", 28.08, 210.00], ["M9", 28.08, 216.00], ["M9", 28.08, 222.00], ["M9", 71.28, 210.00], ["M9", 71.28, 216.00], ["M9", 71.28, 222.00],
  ["M9", 114.48, 210.00], ["M9", 114.48, 216.00], ["M9", 114.48, 222.00], ["M9", 157.68, 210.00], ["M9", 157.68, 216.00], ["M9", 157.68, 222.00],
  ["M9", 200.88, 210.00], ["M9", 200.88, 216.00], ["M9", 200.88, 222.00], ["M9", 244.08, 210.00], ["M9", 244.08, 216.00], ["M9", 244.08, 222.00],
  ["M9", 287.28, 210.00], ["M9", 287.28, 216.00], ["M9", 287.28, 222.00], ["M9", 330.48, 210.00], ["M9", 330.48, 216.00], ["M9", 330.48, 222.00],
  ["M9", 373.68, 210.00], ["M9", 373.68, 216.00], ["M9", 373.68, 222.00], ["M9", 416.88, 210.00], ["M9", 416.88, 216.00], ["M9", 416.88, 222.00],
  ["M9", 460.08, 210.00], ["M9", 460.08, 216.00], ["M9", 460.08, 222.00], ["M9", 503.28, 210.00], ["M9", 503.28, 216.00], ["M9", 503.28, 222.00],
  ["M9", 546.48, 210.00], ["M9", 546.48, 216.00], ["M9", 546.48, 222.00], ["M9", 589.68, 210.00], ["M9", 589.68, 216.00], ["M9", 589.68, 222.00],
  ["M9", 632.88, 210.00], ["M9", 632.88, 216.00], ["M9", 632.88, 222.00], ["M9", 676.08, 210.00], ["M9", 676.08, 216.00], ["M9", 676.08, 222.00],
  ["M9", 28.08, 231.60], ["M9", 28.08, 237.60], ["M9", 28.08, 243.60], ["M9", 71.28, 231.60], ["M9", 71.28, 237.60], ["M9", 71.28, 243.60],
  ["M9", 114.48, 231.60], ["M9", 114.48, 237.60], ["M9", 114.48, 243.60], ["M9", 157.68, 231.60], ["M9", 157.68, 237.60], ["M9", 157.68, 243.60],
  ["M9", 200.88, 231.60], ["M9", 200.88, 237.60], ["M9", 200.88, 243.60], ["M9", 244.08, 231.60], ["M9", 244.08, 237.60], ["M9", 244.08, 243.60],
  ["M9", 287.28, 231.60], ["M9", 287.28, 237.60], ["M9", 287.28, 243.60], ["M9", 330.48, 231.60], ["M9", 330.48, 237.60], ["M9", 330.48, 243.60],
  ["M9", 373.68, 231.60], ["M9", 373.68, 237.60], ["M9", 373.68, 243.60], ["M9", 416.88, 231.60], ["M9", 416.88, 237.60], ["M9", 416.88, 243.60],
  ["M9", 460.08, 231.60], ["M9", 460.08, 237.60], ["M9", 460.08, 243.60], ["M9", 503.28, 231.60], ["M9", 503.28, 237.60], ["M9", 503.28, 243.60],
  ["M9", 546.48, 231.60], ["M9", 546.48, 237.60], ["M9", 546.48, 243.60], ["M9", 589.68, 231.60], ["M9", 589.68, 237.60], ["M9", 589.68, 243.60],
  ["M9", 632.88, 231.60], ["M9", 632.88, 237.60], ["M9", 632.88, 243.60], ["M9", 676.08, 231.60], ["M9", 676.08, 237.60], ["M9", 676.08, 243.60],
  ["M9", 28.08, 253.20], ["M9", 28.08, 259.20], ["M9", 28.08, 265.20], ["M9", 71.28, 253.20], ["M9", 71.28, 259.20], ["M9", 71.28, 265.20],
  ["M9", 114.48, 253.20], ["M9", 114.48, 259.20], ["M9", 114.48, 265.20], ["M9", 157.68, 253.20], ["M9", 157.68, 259.20], ["M9", 157.68, 265.20],
  ["M9", 200.88, 253.20], ["M9", 200.88, 259.20], ["M9", 200.88, 265.20], ["M9", 244.08, 253.20], ["M9", 244.08, 259.20], ["M9", 244.08, 265.20],
  ["M9", 287.28, 253.20], ["M9", 287.28, 259.20], ["M9", 287.28, 265.20], ["M9", 330.48, 253.20], ["M9", 330.48, 259.20], ["M9", 330.48, 265.20],
  ["M9", 373.68, 253.20], ["M9", 373.68, 259.20], ["M9", 373.68, 265.20], ["M9", 416.88, 253.20], ["M9", 416.88, 259.20], ["M9", 416.88, 265.20],
  ["M9", 460.08, 253.20], ["M9", 460.08, 259.20], ["M9", 460.08, 265.20], ["M9", 503.28, 253.20], ["M9", 503.28, 259.20], ["M9", 503.28, 265.20],
  ["M9", 546.48, 253.20], ["M9", 546.48, 259.20], ["M9", 546.48, 265.20], ["M9", 589.68, 253.20], ["M9", 589.68, 259.20], ["M9", 589.68, 265.20],
  ["M9", 632.88, 253.20], ["M9", 632.88, 259.20], ["M9", 632.88, 265.20], ["M9", 676.08, 253.20], ["M9", 676.08, 259.20], ["M9", 676.08, 265.20],
  ["M9", 28.08, 274.80], ["M9", 28.08, 280.80], ["M9", 28.08, 286.80], ["M9", 71.28, 274.80], ["M9", 71.28, 280.80], ["M9", 71.28, 286.80],
  ["M9", 114.48, 274.80], ["M9", 114.48, 280.80], ["M9", 114.48, 286.80], ["M9", 157.68, 274.80], ["M9", 157.68, 280.80], ["M9", 157.68, 286.80],
  ["M9", 200.88, 274.80], ["M9", 200.88, 280.80], ["M9", 200.88, 286.80], ["M9", 244.08, 274.80], ["M9", 244.08, 280.80], ["M9", 244.08, 286.80],
  ["M9", 287.28, 274.80], ["M9", 287.28, 280.80], ["M9", 287.28, 286.80], ["M9", 330.48, 274.80], ["M9", 330.48, 280.80], ["M9", 330.48, 286.80],
  ["M9", 373.68, 274.80], ["M9", 373.68, 280.80], ["M9", 373.68, 286.80], ["M9", 416.88, 274.80], ["M9", 416.88, 280.80], ["M9", 416.88, 286.80],
  ["M9", 460.08, 274.80], ["M9", 460.08, 280.80], ["M9", 460.08, 286.80], ["M9", 503.28, 274.80], ["M9", 503.28, 280.80], ["M9", 503.28, 286.80],
  ["M9", 546.48, 274.80], ["M9", 546.48, 280.80], ["M9", 546.48, 286.80], ["M9", 589.68, 274.80], ["M9", 589.68, 280.80], ["M9", 589.68, 286.80],
  ["M9", 632.88, 274.80], ["M9", 632.88, 280.80], ["M9", 632.88, 286.80], ["M9", 676.08, 274.80], ["M9", 676.08, 280.80], ["M9", 676.08, 286.80],
  ["M9", 28.08, 296.40], ["M9", 28.08, 302.40], ["M9", 28.08, 308.40], ["M9", 71.28, 296.40], ["M9", 71.28, 302.40], ["M9", 71.28, 308.40],
  ["M9", 114.48, 296.40], ["M9", 114.48, 302.40], ["M9", 114.48, 308.40], ["M9", 157.68, 296.40], ["M9", 157.68, 302.40], ["M9", 157.68, 308.40],
  ["M9", 200.88, 296.40], ["M9", 200.88, 302.40], ["M9", 200.88, 308.40], ["M9", 244.08, 296.40], ["M9", 244.08, 302.40], ["M9", 244.08, 308.40],
  ["M9", 287.28, 296.40], ["M9", 287.28, 302.40], ["M9", 287.28, 308.40], ["M9", 330.48, 296.40], ["M9", 330.48, 302.40], ["M9", 330.48, 308.40],
  ["M9", 373.68, 296.40], ["M9", 373.68, 302.40], ["M9", 373.68, 308.40], ["M9", 416.88, 296.40], ["M9", 416.88, 302.40], ["M9", 416.88, 308.40],
  ["M9", 460.08, 296.40], ["M9", 460.08, 302.40], ["M9", 460.08, 308.40], ["M9", 503.28, 296.40], ["M9", 503.28, 302.40], ["M9", 503.28, 308.40],
  ["M9", 546.48, 296.40], ["M9", 546.48, 302.40], ["M9", 546.48, 308.40], ["M9", 589.68, 296.40], ["M9", 589.68, 302.40], ["M9", 589.68, 308.40],
  ["M9", 632.88, 296.40], ["M9", 632.88, 302.40], ["M9", 632.88, 308.40], ["M9", 676.08, 296.40], ["M9", 676.08, 302.40], ["M9", 676.08, 308.40],
  ["M9", 28.08, 318.00], ["M9", 28.08, 324.00], ["M9", 28.08, 330.00], ["M9", 71.28, 318.00], ["M9", 71.28, 324.00], ["M9", 71.28, 330.00],
  ["M9", 114.48, 318.00], ["M9", 114.48, 324.00], ["M9", 114.48, 330.00], ["M9", 157.68, 318.00], ["M9", 157.68, 324.00], ["M9", 157.68, 330.00],
  ["M9", 200.88, 318.00], ["M9", 200.88, 324.00], ["M9", 200.88, 330.00], ["M9", 244.08, 318.00], ["M9", 244.08, 324.00], ["M9", 244.08, 330.00],
  ["M9", 287.28, 318.00], ["M9", 287.28, 324.00], ["M9", 287.28, 330.00], ["M9", 330.48, 318.00], ["M9", 330.48, 324.00], ["M9", 330.48, 330.00],
  ["M9", 373.68, 318.00], ["M9", 373.68, 324.00], ["M9", 373.68, 330.00], ["M9", 416.88, 318.00], ["M9", 416.88, 324.00], ["M9", 416.88, 330.00],
  ["M9", 460.08, 318.00], ["M9", 460.08, 324.00], ["M9", 460.08, 330.00], ["M9", 503.28, 318.00], ["M9", 503.28, 324.00], ["M9", 503.28, 330.00],
  ["M9", 546.48, 318.00], ["M9", 546.48, 324.00], ["M9", 546.48, 330.00], ["M9", 589.68, 318.00], ["M9", 589.68, 324.00], ["M9", 589.68, 330.00],
  ["M9", 632.88, 318.00], ["M9", 632.88, 324.00], ["M9", 632.88, 330.00], ["M9", 676.08, 318.00], ["M9", 676.08, 324.00], ["M9", 676.08, 330.00],
]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/command_request"]
reason = "commit request of the four-phase handshake into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_update.command_ack", "u_update.version", "u_ingress.core_ready"]
reason = "acknowledge, version and core-ready status into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb/target_*", "u_apb/gen_data*", "u_apb/command_flip"]
reason = "staged command and record, held by the handshake while the request is high and captured on the synchronized request"
