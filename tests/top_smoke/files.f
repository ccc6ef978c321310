rtl/common/rdr_pkg.sv
rtl/common/rdr_hash_pkg.sv
rtl/common/rdr_clock_gate.sv
rtl/common/rdr_sync.sv
rtl/common/rdr_reset_sync.sv
rtl/common/rdr_sram_256x128.sv
rtl/common/rdr_sram_256x64.sv
rtl/bank/rdr_bank.sv
rtl/bank/rdr_bank_inst.sv
rtl/bank/rdr_bank_perm.sv
rtl/bank/rdr_bank_update.sv
rtl/bank/rdr_entitle.sv
rtl/bank/rdr_phase_table.sv
rtl/top/rdr_ingress.sv
rtl/top/rdr_hash.sv
rtl/top/rdr_context.sv
rtl/top/rdr_return.sv
rtl/top/rdr_spine_tap.sv
rtl/top/rdr_verdict.sv
rtl/top/rdr_update.sv
rtl/top/rdr_apb.sv
rtl/top/rdr.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/top_smoke/top_smoke_tb.sv
