# Turn the first isolation clamp into an OR gate, which passes an unknown while isolated
0,/^ AND2x2_ASAP7_75t_\([LR]\) \(\\\S*u_clamp\.u_and\)/s// OR2x2_ASAP7_75t_\1 \2/
