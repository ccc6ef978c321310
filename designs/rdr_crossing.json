{
 "top": "rdr",
 "files": [
  "build/crossing/src/rtl/common/rdr_pkg.sv",
  "build/crossing/src/rtl/common/rdr_hash_pkg.sv",
  "build/crossing/src/rtl/common/rdr_clock_gate.sv",
  "build/crossing/src/rtl/common/rdr_sync.sv",
  "build/crossing/src/rtl/common/rdr_reset_sync.sv",
  "build/crossing/src/rtl/common/rdr_sram_256x128.sv",
  "build/crossing/src/rtl/common/rdr_sram_256x64.sv",
  "build/crossing/src/rtl/bank/rdr_bank_update.sv",
  "build/crossing/src/rtl/bank/rdr_bank_inst.sv",
  "build/crossing/src/rtl/bank/rdr_bank_perm.sv",
  "build/crossing/src/rtl/bank/rdr_phase_table.sv",
  "build/crossing/src/rtl/bank/rdr_entitle.sv",
  "build/crossing/src/rtl/bank/rdr_bank.sv",
  "build/crossing/src/rtl/top/rdr_ingress.sv",
  "build/crossing/src/rtl/top/rdr_hash.sv",
  "build/crossing/src/rtl/top/rdr_context.sv",
  "build/crossing/src/rtl/top/rdr_return.sv",
  "build/crossing/src/rtl/top/rdr_spine_tap.sv",
  "build/crossing/src/rtl/top/rdr_verdict.sv",
  "build/crossing/src/rtl/top/rdr_update.sv",
  "build/crossing/src/rtl/top/rdr_apb.sv",
  "build/crossing/src/rtl/top/rdr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rdr_tb",
  "files": [
   "build/crossing/src/tb/rdr_tb_pkg.sv",
   "build/crossing/src/tb/rdr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=positions",
   "+test=reasons",
   "+test=writes",
   "+test=flip",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=resets",
   "+test=apb",
   "+test=phase",
   "+test=ways",
   "+test=zero_quantity+market_order_size"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/crossing/src/model/rdr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "rdr_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "build/crossing/src/constraints/1125/rdr_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_verdicts_per_us",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
