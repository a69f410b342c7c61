# Turn the first isolation clamp of the top's netlist into a plain XOR gate, so that its engine output
# reaches the top's logic without a clamp
0,/^\( *\)AND2x[0-9]*_ASAP7_75t_\([LR]\) \(\\\S*u_clamp\.u_and\)/s//\1XOR2x2_ASAP7_75t_\2 \3/
