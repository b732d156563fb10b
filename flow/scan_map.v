// Every flop becomes a scan flop; SI loops back until the chains are stitched.
module DFFHQNx1_ASAP7_75t_L (input D, input CLK, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(QN), .CLK(CLK), .QN(QN));
endmodule
