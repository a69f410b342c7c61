# Move the first engine of the top's layout to the die edge, which widens its channel past 12 um,
# and make every RVT cell an SLVT cell
0,/\( - \S*u_engine\S* gorai_engine + FIXED ( \)[0-9]* /s//\10 /
s/_ASAP7_75t_R /_ASAP7_75t_SL /g
