{
 "top": "im2c",
 "files": [
  "build/fast31/src/rtl/im2c_pkg.sv",
  "build/fast31/src/rtl/im2c.sv",
  "build/fast31/src/rtl/im2c_apb_regs.sv",
  "build/fast31/src/rtl/im2c_capture.sv",
  "build/fast31/src/rtl/im2c_clk_mux.sv",
  "build/fast31/src/rtl/im2c_clock_gate.sv",
  "build/fast31/src/rtl/im2c_clock_mux2.sv",
  "build/fast31/src/rtl/im2c_clock_or.sv",
  "build/fast31/src/rtl/im2c_clock_trim.sv",
  "build/fast31/src/rtl/im2c_coarse_delay.sv",
  "build/fast31/src/rtl/im2c_config_cdc.sv",
  "build/fast31/src/rtl/im2c_core_access.sv",
  "build/fast31/src/rtl/im2c_envelope.sv",
  "build/fast31/src/rtl/im2c_farrow.sv",
  "build/fast31/src/rtl/im2c_nco_mixer.sv",
  "build/fast31/src/rtl/im2c_nlms.sv",
  "build/fast31/src/rtl/im2c_nlms_step.sv",
  "build/fast31/src/rtl/im2c_nlms_tap.sv",
  "build/fast31/src/rtl/im2c_polyphase_decim.sv",
  "build/fast31/src/rtl/im2c_reciprocal_rom.sv",
  "build/fast31/src/rtl/im2c_reset_retime.sv",
  "build/fast31/src/rtl/im2c_reset_retime_hold.sv",
  "build/fast31/src/rtl/im2c_reset_sync.sv",
  "build/fast31/src/rtl/im2c_rx_path.sv",
  "build/fast31/src/rtl/im2c_sine_rom.sv",
  "build/fast31/src/rtl/im2c_sram_256x32.sv",
  "build/fast31/src/rtl/im2c_sram_256x64.sv",
  "build/fast31/src/rtl/im2c_status_cdc.sv",
  "build/fast31/src/rtl/im2c_sync.sv",
  "build/fast31/src/rtl/im2c_timing_loop.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_a",
   "period_ns": 0.6781,
   "target_ns": 0.6781
  },
  {
   "port": "clk_b",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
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
  "top": "im2c_tb",
  "files": [
   "build/fast31/src/tb/im2c_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +period_ns=0.6781",
   "+test=resets +then=reset_handshake +period_ns=0.6781",
   "+test=reset_sweep +access=write +seed=1 +period_ns=0.6781",
   "+test=reset_sweep +access=read +seed=2 +period_ns=0.6781",
   "+test=clock_switch +seed=3 +period_ns=0.6781",
   "+test=capture_taps +period_ns=0.6781",
   "+test=overrun_gap +period_ns=0.6781",
   "+test=bypass +seed=4 +period_ns=0.6781",
   "+test=apb_errors +seed=5 +period_ns=0.6781",
   "+test=timing_step +period_ns=0.6781",
   "+test=max_step +period_ns=0.6781",
   "+test=overrun_clear +seed=6 +period_ns=0.6781"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/im2c_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "build/fast31/src/constraints/im2c_fast_flow.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}