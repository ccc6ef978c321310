+define+APB_COMMAND_HOLD
build/crossing/src/rtl/common/rdr_pkg.sv
build/crossing/src/rtl/common/rdr_hash_pkg.sv
build/crossing/src/rtl/common/rdr_clock_gate.sv
build/crossing/src/rtl/common/rdr_sync.sv
build/crossing/src/rtl/common/rdr_reset_sync.sv
build/crossing/src/rtl/common/rdr_sram_256x128.sv
build/crossing/src/rtl/common/rdr_sram_256x64.sv
build/crossing/src/rtl/bank/rdr_bank.sv
build/crossing/src/rtl/bank/rdr_bank_inst.sv
build/crossing/src/rtl/bank/rdr_bank_perm.sv
build/crossing/src/rtl/bank/rdr_bank_update.sv
build/crossing/src/rtl/bank/rdr_entitle.sv
build/crossing/src/rtl/bank/rdr_phase_table.sv
build/crossing/src/rtl/top/rdr_ingress.sv
build/crossing/src/rtl/top/rdr_hash.sv
build/crossing/src/rtl/top/rdr_context.sv
build/crossing/src/rtl/top/rdr_return.sv
build/crossing/src/rtl/top/rdr_spine_tap.sv
build/crossing/src/rtl/top/rdr_verdict.sv
build/crossing/src/rtl/top/rdr_update.sv
build/crossing/src/rtl/top/rdr_apb.sv
build/crossing/src/rtl/top/rdr.sv
build/crossing/src/tb/models/fakeram_256x128.v
build/crossing/src/tb/models/fakeram_256x64.v
tests/apb_reset/apb_reset_tb.sv
