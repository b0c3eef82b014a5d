{
 "top": "koyukuk_tfp",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x16.sv",
  "rtl/sram_512x64.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/cluster_finder.sv",
  "rtl/centroid_divider.sv",
  "rtl/centroid_queue.sv",
  "rtl/strip_channel.sv",
  "rtl/road_loader.sv",
  "rtl/road_slot.sv",
  "rtl/road_array.sv",
  "rtl/fit_multiplier.sv",
  "rtl/sine_table.sv",
  "rtl/fit_lane.sv",
  "rtl/result_out.sv",
  "rtl/cfg_regs.sv",
  "rtl/core_status.sv",
  "rtl/koyukuk_tfp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "cfg_clk",
   "period_ns": 17.02,
   "target_ns": 17.02
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "koyukuk_tfp_tb",
  "files": [
   "tb/koyukuk_tfp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 2,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=tags",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=counters",
   "+test=refit",
   "+test=stop",
   "+test=order",
   "+test=random +seed=1",
   "+test=random +case=random2 +seed=2",
   "+test=registers"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/koyukuk_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/koyukuk_tfp_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fit_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}