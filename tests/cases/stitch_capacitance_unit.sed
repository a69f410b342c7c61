# Give the engine's test SPEF its capacitance in fF while its values stay in pF
s/^\*C_UNIT 1 PF$/*C_UNIT 1 FF/
