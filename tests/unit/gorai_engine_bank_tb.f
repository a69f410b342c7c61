rtl/mem/fakeram_256x64.sv
rtl/mem/gorai_bank_ram.sv
rtl/engine/gorai_engine_bank.sv
tests/unit/gorai_engine_bank_tb.sv
