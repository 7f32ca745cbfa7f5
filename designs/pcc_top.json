{
 "top": "pcc_top",
 "files": [
  "rtl/pcc_pkg.sv",
  "rtl/pcc_sync.sv",
  "rtl/pcc_reset_sync.sv",
  "rtl/pcc_clock_gate.sv",
  "rtl/pcc_sram_256x34.sv",
  "rtl/pcc_sram_256x64.sv",
  "rtl/pcc_sram_256x32.sv",
  "rtl/pcc_rf_128x64.sv",
  "rtl/pcc_hist_rmw.sv",
  "rtl/pcc_ingest.sv",
  "rtl/pcc_sort.sv",
  "rtl/pcc_run_hash.sv",
  "rtl/pcc_run_scan.sv",
  "rtl/pcc_lookup.sv",
  "rtl/pcc_lane.sv",
  "rtl/pcc_pair_stream.sv",
  "rtl/pcc_union.sv",
  "rtl/pcc_label.sv",
  "rtl/pcc_seq.sv",
  "rtl/pcc_ring_node.sv",
  "rtl/pcc_wake.sv",
  "rtl/pcc_slice.sv",
  "rtl/pcc_register_slice.sv",
  "rtl/pcc_ingress.sv",
  "rtl/pcc_input_fifo.sv",
  "rtl/pcc_egress.sv",
  "rtl/pcc_top_ring.sv",
  "rtl/pcc_top.sv"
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
   "tb/pcc_tb_pkg.sv",
   "tb/pcc_top_tb.sv"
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
 "model": "model/pcc_slice_ref.sv",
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
