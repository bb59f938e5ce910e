{
 "top": "prx",
 "files": [
  "rtl/prx_sync.sv",
  "rtl/prx_reset_sync.sv",
  "rtl/prx_clock_gate.sv",
  "rtl/prx_sram_512x32.sv",
  "rtl/prx_sram_256x32.sv",
  "rtl/prx_crc.sv",
  "rtl/prx_interleaver.sv",
  "rtl/prx_siso.sv",
  "rtl/prx_turbo.sv",
  "rtl/prx_ingest.sv",
  "rtl/prx_estimator.sv",
  "rtl/prx_equalizer.sv",
  "rtl/prx_soft_mapper.sv",
  "rtl/prx_payload.sv",
  "rtl/prx_sequencer.sv",
  "rtl/prx_apb_regs.sv",
  "rtl/prx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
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
  "top": "prx_tb",
  "files": [
   "tb/prx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stream +seed=1",
   "+test=early_stop",
   "+test=small_k",
   "+test=small_k +seed=2",
   "+test=zero",
   "+test=overrun",
   "+test=malformed",
   "+test=config",
   "+test=core_reset",
   "+test=apb_reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/prx_model/receiver.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/setup.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_burst_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "3GPP TS 36.212"
  ]
 }
}