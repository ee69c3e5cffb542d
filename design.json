{
 "top": "dpc_top",
 "files": [
  "rtl/dpc_pkg.sv",
  "rtl/dpc_sram_512x64.sv",
  "rtl/dpc_clock_gate.sv",
  "rtl/dpc_lane_compare.sv",
  "rtl/dpc_lane_config.sv",
  "rtl/dpc_lane_control.sv",
  "rtl/dpc_lane_hcoeff.sv",
  "rtl/dpc_lane_horizontal.sv",
  "rtl/dpc_lane_input.sv",
  "rtl/dpc_lane_patch_cutter.sv",
  "rtl/dpc_lane_patch_geometry.sv",
  "rtl/dpc_lane_patch_item.sv",
  "rtl/dpc_lane_ref_buffer.sv",
  "rtl/dpc_lane_seam.sv",
  "rtl/dpc_lane_shift.sv",
  "rtl/dpc_lane_stats.sv",
  "rtl/dpc_lane_test_buffer.sv",
  "rtl/dpc_lane_timer.sv",
  "rtl/dpc_lane_vcoeff.sv",
  "rtl/dpc_lane_vertical.sv",
  "rtl/dpc_lane.sv",
  "rtl/dpc_sram_256x32.sv",
  "rtl/dpc_sync2.sv",
  "rtl/dpc_reset_sync.sv",
  "rtl/dpc_top_axi.sv",
  "rtl/dpc_top_divider.sv",
  "rtl/dpc_top_estimator.sv",
  "rtl/dpc_top_patch_arbiter.sv",
  "rtl/dpc_top_patch_output.sv",
  "rtl/dpc_top_patch_queue.sv",
  "rtl/dpc_top_patch_slots.sv",
  "rtl/dpc_top_patch_staging.sv",
  "rtl/dpc_top_regs.sv",
  "rtl/dpc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_cfg",
   "period_ns": 17.39,
   "target_ns": 17.39
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpc_top_tb",
  "files": [
   "model/dpc_model_pkg.sv",
   "tb/dpc_tb_pkg.sv",
   "tb/dpc_tb_axi_master.sv",
   "tb/dpc_tb_diff_monitor.sv",
   "tb/dpc_tb_patch_sink.sv",
   "tb/dpc_tb_pixel_source.sv",
   "tb/dpc_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=estimator",
   "+test=edges",
   "+test=patch",
   "+test=axi",
   "+test=resets",
   "+test=init",
   "+test=cutter",
   "+test=review",
   "+test=high_water",
   "+test=long_swath"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dpc_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "dpc_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/dpc_top_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}