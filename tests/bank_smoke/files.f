rtl/common/rdr_pkg.sv
rtl/common/rdr_hash_pkg.sv
rtl/common/rdr_clock_gate.sv
rtl/common/rdr_sram_256x128.sv
rtl/common/rdr_sram_256x64.sv
rtl/bank/rdr_bank_update.sv
rtl/bank/rdr_bank_inst.sv
rtl/bank/rdr_bank_perm.sv
rtl/bank/rdr_phase_table.sv
rtl/bank/rdr_entitle.sv
rtl/bank/rdr_bank.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/bank_smoke/bank_smoke_tb.sv
