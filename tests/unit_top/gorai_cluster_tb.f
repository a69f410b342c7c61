rtl/gorai_pkg.sv
rtl/cells/gorai_clamp.sv
rtl/cells/gorai_sync.sv
rtl/cells/gorai_reset_sync.sv
tb/cells/AND2x2_ASAP7_75t_R.sv
tests/unit_top/models/gorai_engine.sv
rtl/top/gorai_flop_fifo.sv
rtl/top/gorai_credit_fifo.sv
rtl/top/gorai_stage_fifo.sv
rtl/top/gorai_sample_input.sv
rtl/top/gorai_result_output.sv
rtl/top/gorai_request_queue.sv
rtl/top/gorai_bank_port.sv
rtl/top/gorai_crossbar.sv
rtl/top/gorai_ring_input.sv
rtl/top/gorai_ring_station.sv
rtl/top/gorai_station_core.sv
rtl/top/gorai_cluster_regs.sv
rtl/top/gorai_power_sequencer.sv
rtl/top/gorai_power_handshake.sv
rtl/top/gorai_clamp_bank.sv
rtl/top/gorai_fftc.sv
tests/unit_top/gorai_cluster_tb.sv
