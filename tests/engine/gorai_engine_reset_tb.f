rtl/gorai_pkg.sv
rtl/cells/gorai_clock_gate.sv
rtl/mem/fakeram7_64x28.sv
rtl/mem/fakeram_256x64.sv
rtl/mem/fakeregfile_128x64.sv
rtl/mem/gorai_bank_ram.sv
rtl/mem/gorai_dm_ram.sv
rtl/mem/gorai_prog_ram.sv
rtl/engine/gorai_address.sv
rtl/engine/gorai_cfg.sv
rtl/engine/gorai_cmac.sv
rtl/engine/gorai_drainer.sv
rtl/engine/gorai_engine.sv
rtl/engine/gorai_engine_bank.sv
rtl/engine/gorai_engine_chain.sv
rtl/engine/gorai_lane.sv
rtl/engine/gorai_mover.sv
rtl/engine/gorai_queue.sv
rtl/engine/gorai_regfile.sv
rtl/engine/gorai_sequencer.sv
rtl/engine/gorai_smm.sv
rtl/engine/gorai_writeback.sv
tests/engine/cells/ICGx1_ASAP7_75t_R.sv
tests/engine/gorai_engine_reset_tb.sv
