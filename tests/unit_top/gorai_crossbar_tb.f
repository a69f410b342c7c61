rtl/top/gorai_flop_fifo.sv
rtl/top/gorai_request_queue.sv
rtl/top/gorai_bank_port.sv
rtl/top/gorai_crossbar.sv
tests/unit_top/gorai_crossbar_tb.sv
