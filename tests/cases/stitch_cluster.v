// Netlist of the stitcher's test SPEFs
module gorai_engine (din, dout, spare, unused, thru_in, thru_out);
  input [1:0] din;
  output [1:0] dout;
  output spare;
  input unused;
  input thru_in;
  output thru_out;
  wire mid;

  assign thru_out = thru_in;

  BUFx2_ASAP7_75t_R u_buf (.A(din[0]), .Y(mid));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_reg  (.CLK(din[1]), .D(mid), .QN(dout[0]));
  INVx1_ASAP7_75t_R u_inv (.A(mid), .Y(dout[1]));
  TIEHIx1_ASAP7_75t_R u_tie (.H(spare));
endmodule

module gorai_fftc (core_in, core_out, ring_in, ring_out);
  input core_in;
  output [0:0] core_out;
  input ring_in;
  output ring_out;
  wire ctl;
  wire link;
  wire \g_station[8].hold_d ;
  wire quiet;
  wire open_dout;
  wire ring_thru;
  wire ring_back;
  wire tie_low;

  gorai_engine u_engine_0 (.din({ctl, core_in}), .dout({\g_station[8].hold_d , link}), .spare(), .unused(ctl),
    .thru_in(ring_thru), .thru_out(ring_back));
  gorai_engine u_engine_1 (.din({link, core_in}), .dout({open_dout, core_out[0]}), .spare(), .unused(),
    .thru_in(), .thru_out());
  AND2x2_ASAP7_75t_R \g_station[8].u_clamp  (.A(link), .B(\g_station[8].hold_d ), .Y(quiet));
  INVx1_ASAP7_75t_R u_inv (.A(core_in), .Y(ctl));
  BUFx2_ASAP7_75t_R u_keep (.A(quiet), .Y());
  TIELOx1_ASAP7_75t_R u_tie_top (.L(tie_low));
  BUFx2_ASAP7_75t_R u_hold (.A(tie_low), .Y());
  BUFx2_ASAP7_75t_R u_drv (.A(ring_in), .Y(ring_thru));
  BUFx2_ASAP7_75t_R u_ring (.A(ring_back), .Y(ring_out));
endmodule
