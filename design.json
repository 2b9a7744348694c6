{
 "top": "eag",
 "files": [
  "rtl/eag_clock_gate.v",
  "rtl/eag_sync.v",
  "rtl/eag_reset_sync.v",
  "rtl/eag_sram.v",
  "rtl/eag_bf16_product.v",
  "rtl/eag_fp32_align.v",
  "rtl/eag_fp32_add.v",
  "rtl/eag_fp32_normalize.v",
  "rtl/eag_lane.v",
  "rtl/eag_ingress.v",
  "rtl/eag_issue.v",
  "rtl/eag_bank.v",
  "rtl/eag_drain.v",
  "rtl/eag_egress.v",
  "rtl/eag_control.v",
  "rtl/eag_mbist.v",
  "rtl/eag_link_core.v",
  "rtl/eag_apb.v",
  "rtl/eag.v"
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
   "tb/eag_tb_pkg.sv",
   "tb/eag_tb.sv"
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
   "+test=hazards",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=clear",
   "+test=bist_drain",
   "+test=bist_pass",
   "+test=bist_fail",
   "+test=reset_min",
   "+test=ordered_rate"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/eag_model.py",
 "macros": [
  "fakeram_256x128"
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