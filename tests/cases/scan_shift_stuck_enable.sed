# Hold the first scan flop of the netlist in capture: its SE pin tied low
0,/\.SE([^)]*)/s//.SE(1'b0)/
