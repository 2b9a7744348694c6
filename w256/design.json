{
 "top": "eag",
 "files": [
  "build/w256/src/rtl/eag_clock_gate.v",
  "build/w256/src/rtl/eag_sync.v",
  "build/w256/src/rtl/eag_reset_sync.v",
  "build/w256/src/rtl/eag_bf16_product.v",
  "build/w256/src/rtl/eag_fp32_align.v",
  "build/w256/src/rtl/eag_fp32_add.v",
  "build/w256/src/rtl/eag_fp32_normalize.v",
  "build/w256/src/rtl/eag_lane.v",
  "build/w256/src/rtl/eag_ingress.v",
  "build/w256/src/rtl/eag_issue.v",
  "build/w256/src/rtl/eag_bank.v",
  "build/w256/src/rtl/eag_drain.v",
  "build/w256/src/rtl/eag_egress.v",
  "build/w256/src/rtl/eag_control.v",
  "build/w256/src/rtl/eag_mbist.v",
  "build/w256/src/rtl/eag_link_core.v",
  "build/w256/src/rtl/eag_apb.v",
  "build/w256/src/rtl/eag.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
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
  "top": "eag_tb",
  "files": [
   "build/w256/src/tb/eag_tb_pkg.sv",
   "build/w256/src/tb/eag_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=sustained",
   "+test=virus",
   "+test=cases",
   "+test=hazards +ordered_rate",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=clear",
   "+test=bist_drain",
   "+test=bist_pass",
   "+test=bist_fail",
   "+test=reset_min",
   "+test=stall_count"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/eag_model.py",
 "macros": [
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/eag.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_stall_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}