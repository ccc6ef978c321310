include = "signoff/rdr.limits.toml"
design = "designs/rdr.json"

[files]
synth = "build/top/synth/rdr.v"
def = "build/top/final/rdr.def"
gds = "build/top/final/rdr.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.command_request"]
reason = "commit request of the four-phase handshake into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_update.command_ack", "u_update.version", "u_update.core_ready"]
reason = "acknowledge, version and core-ready status into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.target_*"]
reason = "staged command and record, held by the handshake while the request is high and captured on the synchronized request"
