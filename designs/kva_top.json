{
 "top": "kva_top",
 "files": [
  "rtl/kva_pkg.sv",
  "rtl/kva_axi_regs.sv",
  "rtl/kva_clock_gate.sv",
  "rtl/kva_clock_mux.sv",
  "rtl/kva_clock_root.sv",
  "rtl/kva_column_stop.sv",
  "rtl/kva_cxl_control.sv",
  "rtl/kva_dispatch.sv",
  "rtl/kva_egress.sv",
  "rtl/kva_egress_lane.sv",
  "rtl/kva_engine_control.sv",
  "rtl/kva_fifo_ram.sv",
  "rtl/kva_fill_queue.sv",
  "rtl/kva_flush_walk.sv",
  "rtl/kva_gray_fifo.sv",
  "rtl/kva_hash.sv",
  "rtl/kva_idle_monitor.sv",
  "rtl/kva_inflight_table.sv",
  "rtl/kva_ingress.sv",
  "rtl/kva_key_compare.sv",
  "rtl/kva_lane.sv",
  "rtl/kva_line_port.sv",
  "rtl/kva_line_state.sv",
  "rtl/kva_mc_side.sv",
  "rtl/kva_merge_west.sv",
  "rtl/kva_reset_sync.sv",
  "rtl/kva_response_queue.sv",
  "rtl/kva_saturating_add.sv",
  "rtl/kva_slice.sv",
  "rtl/kva_slice_request_queue.sv",
  "rtl/kva_slice_response_queue.sv",
  "rtl/kva_sram_data.sv",
  "rtl/kva_sram_tag.sv",
  "rtl/kva_sync.sv",
  "rtl/kva_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_eng",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_cxl",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_mc0",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc1",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc2",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc3",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc4",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc5",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc6",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_mc7",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_eng_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cxl_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc4_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc5_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc6_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_mc7_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kva_tb",
  "files": [
   "macros/fakeram_256x128.sv",
   "macros/fakeram7_128x64.sv",
   "macros/fakeregfile_128x64.sv",
   "tb/kva_tb_pkg.sv",
   "tb/kva_tb_axi.sv",
   "tb/kva_tb_channel.sv",
   "tb/kva_tb_cxl.sv",
   "tb/kva_tb_tests.sv",
   "tb/kva_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=misses",
   "+test=probes",
   "+test=errors",
   "+test=backpressure",
   "+test=flush",
   "+test=reset_cxl",
   "+test=reset_eng",
   "+test=reset_mc",
   "+test=resets_min",
   "+test=gating",
   "+test=scan_mode"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/kva_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeregfile_128x64",
  "kva_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kva_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}