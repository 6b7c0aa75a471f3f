{
 "top": "parsley_dtlb",
 "files": [
  "build/eco/src/rtl/dtlb_sync.v",
  "build/eco/src/rtl/dtlb_reset_sync.v",
  "build/eco/src/rtl/dtlb_clock_gate.v",
  "build/eco/src/rtl/dtlb_sram_256x64.v",
  "build/eco/src/rtl/dtlb_sram_256x128.v",
  "build/eco/src/rtl/dtlb_sram_256x32.v",
  "build/eco/src/rtl/dtlb_rf_64x64.v",
  "build/eco/src/rtl/dtlb_pipe.v",
  "build/eco/src/rtl/dtlb_l1.v",
  "build/eco/src/rtl/dtlb_missq.v",
  "build/eco/src/rtl/dtlb_l2.v",
  "build/eco/src/rtl/dtlb_repl.v",
  "build/eco/src/rtl/dtlb_pfb.v",
  "build/eco/src/rtl/dtlb_walk.v",
  "build/eco/src/rtl/dtlb_maint.v",
  "build/eco/src/rtl/dtlb_apb_regs.v",
  "build/eco/src/rtl/dtlb_apb.v",
  "build/eco/src/rtl/parsley_dtlb.v"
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
   "build/eco/src/model/dtlb_model.sv",
   "build/eco/src/tb/dtlb_walker.sv",
   "build/eco/src/tb/dtlb_apb_master.sv",
   "build/eco/src/tb/dtlb_lsu_driver.sv",
   "build/eco/src/tb/parsley_dtlb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=reset+apb_reset +seed=2",
   "+test=ptt+ptt_switch+eco_ptt +seed=3",
   "+test=missq +seed=4",
   "+test=inval+pte +seed=5",
   "+test=regs +seed=6",
   "+test=dirty+eco_off+eco_on +seed=7",
   "+test=murphi+eco_l2 +seed=8",
   "+test=random+eco_flip +seed=9",
   "+test=pfb +seed=10",
   "+test=lru +seed=11",
   "+test=review+eco_flip+reset_ready +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/dtlb_model.sv",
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
