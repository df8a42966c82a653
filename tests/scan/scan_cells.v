`timescale 1ns / 1ps

// The kit's scan flop models switch in zero time, and a flop behind a clock
// gate or a clock tree sees its edge a few delta cycles after a flop on the
// free clock. Each scan flop of the flush netlist is therefore mapped to one
// of these, which puts 50 ps between the clock edge and QN, so that a shift
// never takes a value that changed at the same edge.

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx1_ASAP7_75t_R u_flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = state;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx2_ASAP7_75t_R u_flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = state;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx3_ASAP7_75t_R u_flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = state;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   state;

  SDFHx4_ASAP7_75t_R u_flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.05 QN = state;
endmodule
