{
 "top": "rdr_bank",
 "files": [
  "rtl/common/rdr_pkg.sv",
  "rtl/common/rdr_hash_pkg.sv",
  "rtl/common/rdr_clock_gate.sv",
  "rtl/common/rdr_sync.sv",
  "rtl/common/rdr_reset_sync.sv",
  "rtl/common/rdr_sram_256x128.sv",
  "rtl/common/rdr_sram_256x64.sv",
  "rtl/bank/rdr_bank_update.sv",
  "rtl/bank/rdr_bank_inst.sv",
  "rtl/bank/rdr_bank_perm.sv",
  "rtl/bank/rdr_phase_table.sv",
  "rtl/bank/rdr_entitle.sv",
  "rtl/bank/rdr_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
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
   "rtl/common/rdr_clock_gate.sv",
   "rtl/common/rdr_sync.sv",
   "rtl/common/rdr_reset_sync.sv",
   "rtl/top/rdr_ingress.sv",
   "rtl/top/rdr_hash.sv",
   "rtl/top/rdr_context.sv",
   "rtl/top/rdr_return.sv",
   "rtl/top/rdr_spine_tap.sv",
   "rtl/top/rdr_verdict.sv",
   "rtl/top/rdr_update.sv",
   "rtl/top/rdr_apb.sv",
   "rtl/top/rdr.sv",
   "tb/rdr_tb_pkg.sv",
   "tb/rdr_tb.sv"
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
   "+test=ways"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rdr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bank/config.mk",
  "sdc": [
   "constraints/rdr_bank.sdc"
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
