{
 "top": "parsley_dtlb",
 "files": [
  "rtl/dtlb_sync.v",
  "rtl/dtlb_reset_sync.v",
  "rtl/dtlb_clock_gate.v",
  "rtl/dtlb_sram_256x64.v",
  "rtl/dtlb_sram_256x128.v",
  "rtl/dtlb_sram_256x32.v",
  "rtl/dtlb_rf_64x64.v",
  "rtl/dtlb_pipe.v",
  "rtl/dtlb_l1.v",
  "rtl/dtlb_missq.v",
  "rtl/dtlb_l2.v",
  "rtl/dtlb_repl.v",
  "rtl/dtlb_pfb.v",
  "rtl/dtlb_walk.v",
  "rtl/dtlb_maint.v",
  "rtl/dtlb_apb_regs.v",
  "rtl/dtlb_apb.v",
  "rtl/parsley_dtlb.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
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
  "top": "parsley_dtlb_tb",
  "files": [
   "model/dtlb_model.sv",
   "tb/dtlb_walker.sv",
   "tb/dtlb_apb_master.sv",
   "tb/dtlb_lsu_driver.sv",
   "tb/parsley_dtlb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=reset+apb_reset +seed=2",
   "+test=ptt+ptt_switch +seed=3",
   "+test=missq +seed=4",
   "+test=inval+pte +seed=5",
   "+test=regs +seed=6",
   "+test=dirty +seed=7",
   "+test=murphi +seed=8",
   "+test=random +seed=9",
   "+test=pfb +seed=10",
   "+test=lru +seed=11",
   "+test=review+reset_ready +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/dtlb_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/parsley_dtlb_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "PreTrans: Reducing TLB CAM-Search via Page Number Prediction and Speculative Pre-Translation",
   "Agile TLB Prefetching and Prediction Replacement Policy"
  ]
 }
}
