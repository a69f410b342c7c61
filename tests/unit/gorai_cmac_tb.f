rtl/engine/gorai_cmac.sv
rtl/engine/gorai_writeback.sv
tests/unit/gorai_cmac_tb.sv
