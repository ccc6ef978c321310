build/gated/src/rtl/common/rdr_pkg.sv
build/gated/src/rtl/common/rdr_hash_pkg.sv
build/gated/src/rtl/common/rdr_clock_gate.sv
build/gated/src/rtl/common/rdr_sram_256x128.sv
build/gated/src/rtl/common/rdr_sram_256x64.sv
build/gated/src/rtl/bank/rdr_bank_update.sv
build/gated/src/rtl/bank/rdr_bank_inst.sv
build/gated/src/rtl/bank/rdr_bank_perm.sv
build/gated/src/rtl/bank/rdr_phase_table.sv
build/gated/src/rtl/bank/rdr_entitle.sv
build/gated/src/rtl/bank/rdr_bank.sv
build/gated/src/tb/models/fakeram_256x128.v
build/gated/src/tb/models/fakeram_256x64.v
tests/phase_table/phase_table_tb.sv
