{
 "top": "cta_top",
 "files": [
  "rtl/cta_pkg.sv",
  "rtl/cta_clock_gate.sv",
  "rtl/cta_sram_128x64.sv",
  "rtl/slice_cell_lists.sv",
  "rtl/slice_ct_table.sv",
  "rtl/slice_first_one.sv",
  "rtl/slice_free_map.sv",
  "rtl/slice_prefetch.sv",
  "rtl/slice_release.sv",
  "rtl/slice_return_fifo.sv",
  "rtl/slice_round_robin.sv",
  "rtl/slice_write_control.sv",
  "rtl/cta_slice.sv",
  "rtl/cta_sram_64x64.sv",
  "rtl/elig_candidate.sv",
  "rtl/elig_claim.sv",
  "rtl/elig_order.sv",
  "rtl/elig_port.sv",
  "rtl/elig_queue.sv",
  "rtl/elig_slice_credit.sv",
  "rtl/elig_terms.sv",
  "rtl/cta_elig.sv",
  "rtl/cta_sync.sv",
  "rtl/cta_reset_sync.sv",
  "rtl/top_ahb_slave.sv",
  "rtl/top_broadcast_station.sv",
  "rtl/top_input_station.sv",
  "rtl/top_register_file.sv",
  "rtl/cta_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0667,
   "target_ns": 1.0667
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
  "top": "cta_tb",
  "files": [
   "tb/cta_tb_pkg.sv",
   "tb/cta_scoreboard_pkg.sv",
   "tb/cta_pipeline_pkg.sv",
   "tb/cta_buffer_pkg.sv",
   "tb/cta_egress_pkg.sv",
   "tb/cta_env_pkg.sv",
   "tb/cta_ahb_master.sv",
   "tb/cta_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=decisions +cases=arrive_then_leave,back_to_back,ct_disabled,decision_leave_same_cycle,held_port,merge_credit_boundary,queued_by_count,queued_by_state,rate_boundary,saf_share_split,same_port_rotation,slow_candidate_need,speed_boundary,table_entry_wait,threshold_boundary,waiting_same_port,withheld_egress",
   "+test=collide",
   "+test=saf",
   "+test=limits",
   "+test=config",
   "+test=reset",
   "+test=credits",
   "+test=mixing",
   "+test=random",
   "+test=merge"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cta_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "cta_slice",
  "cta_elig"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cta_top/config.mk",
  "sdc": [
   "constraints/cta_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low"
  }
 ]
}
