# Engine constraints with two faults
# The landing checks must fail on this file: it names a port that the engine
# lacks, and it gives the ports no delays, which leaves their endpoints
# unconstrained.

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_false_path -to [get_ports ctl_missing]
