# Give the first RVT cell of a netlist its LVT twin
0,/_ASAP7_75t_R /s//_ASAP7_75t_L /
