# Shorten the core clock of a standalone SDC from 1,176 ps to 1,100 ps
s/^create_clock -name core_clk -period 1176\.000000 /create_clock -name core_clk -period 1100.000000 /
