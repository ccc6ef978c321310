{
 "top": "rdr_bank",
 "files": [
  "build/gated/src/rtl/common/rdr_pkg.sv",
  "build/gated/src/rtl/common/rdr_hash_pkg.sv",
  "build/gated/src/rtl/common/rdr_clock_gate.sv",
  "build/gated/src/rtl/common/rdr_sync.sv",
  "build/gated/src/rtl/common/rdr_reset_sync.sv",
  "build/gated/src/rtl/common/rdr_sram_256x128.sv",
  "build/gated/src/rtl/common/rdr_sram_256x64.sv",
  "build/gated/src/rtl/bank/rdr_bank_update.sv",
  "build/gated/src/rtl/bank/rdr_bank_inst.sv",
  "build/gated/src/rtl/bank/rdr_bank_perm.sv",
  "build/gated/src/rtl/bank/rdr_phase_table.sv",
  "build/gated/src/rtl/bank/rdr_entitle.sv",
  "build/gated/src/rtl/bank/rdr_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rdr_tb",
  "files": [
   "build/gated/src/rtl/common/rdr_clock_gate.sv",
   "build/gated/src/rtl/common/rdr_sync.sv",
   "build/gated/src/rtl/common/rdr_reset_sync.sv",
   "build/gated/src/rtl/top/rdr_ingress.sv",
   "build/gated/src/rtl/top/rdr_hash.sv",
   "build/gated/src/rtl/top/rdr_context.sv",
   "build/gated/src/rtl/top/rdr_return.sv",
   "build/gated/src/rtl/top/rdr_spine_tap.sv",
   "build/gated/src/rtl/top/rdr_verdict.sv",
   "build/gated/src/rtl/top/rdr_update.sv",
   "build/gated/src/rtl/top/rdr_apb.sv",
   "build/gated/src/rtl/top/rdr.sv",
   "build/gated/src/tb/rdr_tb_pkg.sv",
   "build/gated/src/tb/rdr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_bank_n0",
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
 "model": "build/gated/src/model/rdr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bank/config.mk",
  "sdc": [
   "build/gated/src/constraints/1125/rdr_bank.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
