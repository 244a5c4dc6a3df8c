{
 "top": "sabf",
 "files": [
  "build/eco3/src/rtl/sabf.sv",
  "build/eco3/src/rtl/sabf_crossing_bank.sv",
  "build/eco3/src/rtl/sabf_echo_fifo.sv",
  "build/eco3/src/rtl/sabf_input_capture.sv",
  "build/eco3/src/rtl/sabf_interpolator.sv",
  "build/eco3/src/rtl/sabf_lane.sv",
  "build/eco3/src/rtl/sabf_line_memory.sv",
  "build/eco3/src/rtl/sabf_output_stage.sv",
  "build/eco3/src/rtl/sabf_pair_table.sv",
  "build/eco3/src/rtl/sabf_register_port.sv",
  "build/eco3/src/rtl/sabf_reset_sync.sv",
  "build/eco3/src/rtl/sabf_sequencer.sv",
  "build/eco3/src/rtl/sabf_sram_512x32.sv",
  "build/eco3/src/rtl/sabf_sram_512x64.sv",
  "build/eco3/src/rtl/sabf_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "cfg_clk",
   "period_ns": 16.666,
   "target_ns": 16.666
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
  "top": "sabf_tb",
  "files": [
   "build/eco3/src/tb/sabf_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco3/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stall",
   "+test=overflow",
   "+test=stop",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=axi",
   "+test=window_miss",
   "+test=full_scale",
   "+test=axi +cfg_phase=1",
   "+test=reset_core +cfg_phase=1",
   "+test=timing"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco3/src/model/sabf_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/constraints/sabf_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_firing_cycles",
  "claimed": 1100
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Ultrasound Synthetic Aperture Beamformer Architecture Based on the Simultaneous Multi-scanning Approach",
   "Image Improvement Using RF Data in Medical Ultrasound"
  ]
 }
}
