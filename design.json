{
 "top": "cribyn_dmr",
 "files": [
  "rtl/dmr_pkg.sv",
  "rtl/dmr_reset_sync.sv",
  "rtl/dmr_sync2.sv",
  "rtl/dmr_clock_gate.sv",
  "rtl/dmr_page_ram.sv",
  "rtl/dmr_lane_queue.sv",
  "rtl/dmr_lane_seqtab.sv",
  "rtl/dmr_lane_arbiter.sv",
  "rtl/dmr_lane_drain.sv",
  "rtl/dmr_lane_expand.sv",
  "rtl/dmr_lane.sv",
  "rtl/dmr_beat_ram.sv",
  "rtl/dmr_parser_fifo.sv",
  "rtl/dmr_parser_window.sv",
  "rtl/dmr_parser_loop.sv",
  "rtl/dmr_parser_maskcount.sv",
  "rtl/dmr_parser_extract.sv",
  "rtl/dmr_parser_slots.sv",
  "rtl/dmr_parser_dispatch.sv",
  "rtl/dmr_parser.sv",
  "rtl/dmr_top_ahb.sv",
  "rtl/dmr_top_csr.sv",
  "rtl/dmr_top_count.sv",
  "rtl/dmr_top_counters.sv",
  "rtl/dmr_top_drain.sv",
  "rtl/dmr_top_response.sv",
  "rtl/dmr_top_egress.sv",
  "rtl/cribyn_dmr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "dmr_tb",
  "files": [
   "tb/dmr_tb_model.sv",
   "tb/dmr_tb_stim.sv",
   "tb/dmr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=masks",
   "+test=ordering",
   "+test=eviction",
   "+test=flush",
   "+test=malformed",
   "+test=alignment",
   "+test=registers",
   "+test=resets",
   "+test=drain",
   "+test=slots"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "tb/dmr_tb_model.sv",
 "macros": [
  "dmr_lane",
  "dmr_parser",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cribyn_dmr/config.mk",
  "sdc": [
   "constraints/cribyn_dmr.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ]
}
