rtl/top/gorai_flop_fifo.sv
rtl/top/gorai_credit_fifo.sv
rtl/top/gorai_stage_fifo.sv
tests/unit_top/gorai_stage_fifo_tb.sv
