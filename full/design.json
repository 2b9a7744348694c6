{
 "top": "eag",
 "files": [
  "build/full/src/rtl/eag_clock_gate.v",
  "build/full/src/rtl/eag_sync.v",
  "build/full/src/rtl/eag_reset_sync.v",
  "build/full/src/rtl/eag_sram.v",
  "build/full/src/rtl/eag_bf16_product.v",
  "build/full/src/rtl/eag_fp32_align.v",
  "build/full/src/rtl/eag_fp32_add.v",
  "build/full/src/rtl/eag_fp32_normalize.v",
  "build/full/src/rtl/eag_lane.v",
  "build/full/src/rtl/eag_ingress.v",
  "build/full/src/rtl/eag_issue.v",
  "build/full/src/rtl/eag_bank.v",
  "build/full/src/rtl/eag_drain.v",
  "build/full/src/rtl/eag_egress.v",
  "build/full/src/rtl/eag_control.v",
  "build/full/src/rtl/eag_mbist.v",
  "build/full/src/rtl/eag_link_core.v",
  "build/full/src/rtl/eag_apb.v",
  "build/full/src/rtl/eag.v"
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
   "build/full/src/tb/eag_tb_pkg.sv",
   "build/full/src/tb/eag_tb.sv"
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
   "+test=cases +failing_macro=0",
   "+test=hazards +failing_macro=1 +ordered_rate",
   "+test=core_reset +failing_macro=2",
   "+test=apb_reset +failing_macro=3",
   "+test=clear +failing_macro=4",
   "+test=bist_drain +failing_macro=5",
   "+test=bist_pass +failing_macro=6",
   "+test=bist_fail +failing_macro=7",
   "+test=reset_min",
   "+test=stall_count"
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