{
 "top": "pcc_top",
 "files": [
  "build/eco/rtl/pcc_pkg.sv",
  "build/eco/rtl/pcc_sync.sv",
  "build/eco/rtl/pcc_reset_sync.sv",
  "build/eco/rtl/pcc_clock_gate.sv",
  "build/eco/rtl/pcc_sram_256x34.sv",
  "build/eco/rtl/pcc_sram_256x64.sv",
  "build/eco/rtl/pcc_sram_256x32.sv",
  "build/eco/rtl/pcc_rf_128x64.sv",
  "build/eco/rtl/pcc_hist_rmw.sv",
  "build/eco/rtl/pcc_ingest.sv",
  "build/eco/rtl/pcc_sort.sv",
  "build/eco/rtl/pcc_run_hash.sv",
  "build/eco/rtl/pcc_run_scan.sv",
  "build/eco/rtl/pcc_lookup.sv",
  "build/eco/rtl/pcc_lane.sv",
  "build/eco/rtl/pcc_pair_stream.sv",
  "build/eco/rtl/pcc_union.sv",
  "build/eco/rtl/pcc_label.sv",
  "build/eco/rtl/pcc_seq.sv",
  "build/eco/rtl/pcc_ring_node.sv",
  "build/eco/rtl/pcc_wake.sv",
  "build/eco/rtl/pcc_slice.sv",
  "build/eco/rtl/pcc_register_slice.sv",
  "build/eco/rtl/pcc_ingress.sv",
  "build/eco/rtl/pcc_input_fifo.sv",
  "build/eco/rtl/pcc_egress.sv",
  "build/eco/rtl/pcc_top_ring.sv",
  "build/eco/rtl/pcc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "ring_clk",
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
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pcc_top_tb",
  "files": [
   "tb/models/fakeram7_256x34.sv",
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeram7_256x32.sv",
   "tb/models/fakeregfile_128x64.sv",
   "build/eco/tb/pcc_tb_pkg.sv",
   "build/eco/tb/pcc_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=egress",
   "+test=sleep",
   "+test=chains",
   "+test=ingest",
   "+test=registers",
   "+test=ring_reset",
   "+test=core_reset",
   "+test=backpressure",
   "+test=interleave",
   "+test=random +seed=3",
   "+test=resets"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/model/pcc_slice_ref.sv",
 "macros": [
  "fakeram7_256x34",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeregfile_128x64",
  "pcc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pcc_top/config.mk",
  "sdc": [
   "constraints/pcc_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tile_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
