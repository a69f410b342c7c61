# Give the netlist's first named scan flop a spare flop's name, as if a spare
# had been stitched into its chain
0,/^\( SDF[A-Za-z0-9_]*\) \\[^ ]* /s//\1 spare_g99_dff0 /
