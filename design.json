{
 "top": "gorai_fftc",
 "files": [
  "rtl/gorai_pkg.sv",
  "rtl/cells/gorai_clamp.sv",
  "rtl/cells/gorai_clock_gate.sv",
  "rtl/cells/gorai_reset_sync.sv",
  "rtl/cells/gorai_sync.sv",
  "rtl/mem/gorai_bank_ram.sv",
  "rtl/mem/gorai_dm_ram.sv",
  "rtl/mem/gorai_prog_ram.sv",
  "rtl/engine/gorai_address.sv",
  "rtl/engine/gorai_cfg.sv",
  "rtl/engine/gorai_cmac.sv",
  "rtl/engine/gorai_drainer.sv",
  "rtl/engine/gorai_engine.sv",
  "rtl/engine/gorai_engine_bank.sv",
  "rtl/engine/gorai_engine_chain.sv",
  "rtl/engine/gorai_lane.sv",
  "rtl/engine/gorai_mover.sv",
  "rtl/engine/gorai_queue.sv",
  "rtl/engine/gorai_regfile.sv",
  "rtl/engine/gorai_sequencer.sv",
  "rtl/engine/gorai_smm.sv",
  "rtl/engine/gorai_writeback.sv",
  "rtl/top/gorai_bank_port.sv",
  "rtl/top/gorai_clamp_bank.sv",
  "rtl/top/gorai_cluster_regs.sv",
  "rtl/top/gorai_credit_fifo.sv",
  "rtl/top/gorai_crossbar.sv",
  "rtl/top/gorai_fftc.sv",
  "rtl/top/gorai_flop_fifo.sv",
  "rtl/top/gorai_power_handshake.sv",
  "rtl/top/gorai_power_sequencer.sv",
  "rtl/top/gorai_request_queue.sv",
  "rtl/top/gorai_result_output.sv",
  "rtl/top/gorai_ring_input.sv",
  "rtl/top/gorai_ring_station.sv",
  "rtl/top/gorai_sample_input.sv",
  "rtl/top/gorai_stage_fifo.sv",
  "rtl/top/gorai_station_core.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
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
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gorai_fftc_tb",
  "files": [
   "tb/board_regulator.sv",
   "tb/gorai_fftc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/transform_dc_nyquist_in.hex",
   "tests/cases/transform_dc_nyquist_out.hex",
   "tests/cases/transform_impulse_tone_in.hex",
   "tests/cases/transform_impulse_tone_out.hex",
   "tests/cases/transform_random_full_in.hex",
   "tests/cases/transform_random_full_out.hex",
   "tests/cases/transform_random_quarter_in.hex",
   "tests/cases/transform_random_quarter_out.hex",
   "tests/cases/program.hex",
   "tests/cases/twiddles.hex",
   "tests/cases/hazard_program.hex",
   "tests/cases/hazard_data_positions.hex",
   "tests/cases/bank_order_program.hex",
   "tests/cases/bank_order_out.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=power_cycle",
   "+test=power_abort",
   "+test=lone_transform",
   "+test=run_gate",
   "+test=contention",
   "+test=bank_order",
   "+test=forward_hazard",
   "+test=program_fault"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/transform.py",
 "macros": [
  "gorai_engine",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/gorai_fftc_settings.tcl",
  "sdc": [
   "flow/gorai_fftc.sdc"
  ]
 },
 "goal": {
  "figure": "transform_lane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}