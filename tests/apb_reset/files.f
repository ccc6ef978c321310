build/gated/src/rtl/common/rdr_pkg.sv
build/gated/src/rtl/common/rdr_hash_pkg.sv
build/gated/src/rtl/common/rdr_clock_gate.sv
build/gated/src/rtl/common/rdr_sync.sv
build/gated/src/rtl/common/rdr_reset_sync.sv
build/gated/src/rtl/common/rdr_sram_256x128.sv
build/gated/src/rtl/common/rdr_sram_256x64.sv
build/gated/src/rtl/bank/rdr_bank.sv
build/gated/src/rtl/bank/rdr_bank_inst.sv
build/gated/src/rtl/bank/rdr_bank_perm.sv
build/gated/src/rtl/bank/rdr_bank_update.sv
build/gated/src/rtl/bank/rdr_entitle.sv
build/gated/src/rtl/bank/rdr_phase_table.sv
build/gated/src/rtl/top/rdr_ingress.sv
build/gated/src/rtl/top/rdr_hash.sv
build/gated/src/rtl/top/rdr_context.sv
build/gated/src/rtl/top/rdr_return.sv
build/gated/src/rtl/top/rdr_spine_tap.sv
build/gated/src/rtl/top/rdr_verdict.sv
build/gated/src/rtl/top/rdr_update.sv
build/gated/src/rtl/top/rdr_apb.sv
build/gated/src/rtl/top/rdr.sv
build/gated/src/tb/models/fakeram_256x128.v
build/gated/src/tb/models/fakeram_256x64.v
tests/apb_reset/apb_reset_tb.sv
