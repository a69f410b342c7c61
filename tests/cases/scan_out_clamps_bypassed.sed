# Turn the top's scan output clamps into buffers without their scan_mode
# enable, so that each chain's end reaches its scan output port unclamped.
# Works on a DEF and on a netlist of the top.
s/^\( *- scan_out_clamp_3[2-7]\) AND2x2_ASAP7_75t_R /\1 BUFx2_ASAP7_75t_R /
s/ ( scan_out_clamp_3[2-7] B )//g
/^ *AND2x2_ASAP7_75t_R scan_out_clamp_3[2-7] /{s/AND2x2_ASAP7_75t_R/BUFx2_ASAP7_75t_R/;n;/^ *\.B(/d;}
