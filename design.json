{
 "top": "oarlock",
 "files": [
  "rtl/oarlock_pkg.sv",
  "rtl/bank.sv",
  "rtl/clock_gate.sv",
  "rtl/ctrl_regs.sv",
  "rtl/line_buffer.sv",
  "rtl/line_in.sv",
  "rtl/match_table.sv",
  "rtl/miss_filter.sv",
  "rtl/oarlock.sv",
  "rtl/predictor.sv",
  "rtl/release_engine.sv",
  "rtl/req_front.sv",
  "rtl/reset_sync.sv",
  "rtl/rsp_collect.sv",
  "rtl/sram_filter.sv",
  "rtl/sram_line.sv",
  "rtl/sram_predictor.sv",
  "rtl/sram_waiter.sv",
  "rtl/verdict_merge.sv",
  "rtl/waiter_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "ctrl_clk",
   "period_ns": 1.904,
   "target_ns": 1.904
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctrl_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "oarlock_bench",
  "files": [
   "tb/oarlock_tb.sv",
   "tb/port_checks.sv",
   "tb/directed_cases.sv",
   "tb/oarlock_bench.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=tables +seed=3",
   "+test=timeout +seed=4",
   "+test=axi +seed=5",
   "+test=reset_core +seed=6",
   "+test=reset_ctrl +seed=7",
   "+test=reset_mixed +seed=8",
   "+test=random +seed=9",
   "+test=predict +seed=10",
   "+test=release +seed=11",
   "+test=axi +seed=12 +stall_bank=1 +reset_bank=0 +reset_entry=21"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/reference.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}