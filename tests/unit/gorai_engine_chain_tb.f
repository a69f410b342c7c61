rtl/engine/gorai_engine_chain.sv
tests/unit/gorai_engine_chain_tb.sv
