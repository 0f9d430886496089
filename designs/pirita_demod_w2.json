{
 "top": "pirita_demod_w2",
 "files": [
  "rtl/demod_tables_pkg.sv",
  "rtl/acs_unit.sv",
  "rtl/address_generator.sv",
  "rtl/apb_regs.sv",
  "rtl/branch_metric_cpm.sv",
  "rtl/branch_metric_select.sv",
  "rtl/burst_context.sv",
  "rtl/burst_control.sv",
  "rtl/burst_framer.sv",
  "rtl/clock_gate.sv",
  "rtl/cordic_vectoring.sv",
  "rtl/descriptor_queue.sv",
  "rtl/frontend.sv",
  "rtl/handshake_receiver.sv",
  "rtl/handshake_sender.sv",
  "rtl/interleaver_network.sv",
  "rtl/link_reset_follower.sv",
  "rtl/link_reset_leader.sv",
  "rtl/llr_unit.sv",
  "rtl/nco_derotator.sv",
  "rtl/output_unit.sv",
  "rtl/permutation_switch.sv",
  "rtl/phase_estimator.sv",
  "rtl/pirita_demod.sv",
  "rtl/pirita_demod_w2.sv",
  "rtl/preamble_correlator.sv",
  "rtl/reset_sync.sv",
  "rtl/sample_packer.sv",
  "rtl/siso_worker.sv",
  "rtl/sram_1024x64.sv",
  "rtl/sram_512x16.sv",
  "rtl/sync_2ff.sv",
  "rtl/worker_sequencer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "apb_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pirita_tb",
  "files": [
   "tb/pirita_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 80,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=output_hold",
   "+test=iterations",
   "+test=malformed",
   "+test=core_reset_odd",
   "+test=core_reset_even",
   "+test=apb_reset_odd",
   "+test=apb_reset_even",
   "+test=config_change",
   "+test=registers +core_period_ns=40",
   "+test=noisy,preamble,preamble_lengths"
  ],
  "defines": [
   "PIRITA_W2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/decoder.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/pirita_demod_func.sdc",
   "constraints/pirita_demod_scan.sdc"
  ]
 },
 "goal": {
  "figure": "bench_burst_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
