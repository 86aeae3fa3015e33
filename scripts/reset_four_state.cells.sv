`timescale 1ns/1ps

// The kit's scan flops with a 0.1 ns clock-to-output. Without a delay, a flop behind
// a longer chain of clock buffers takes its neighbour's new state in the same
// time step.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg notifier;
  wire selected;
  wire reset;
  wire state;

  ihp_mux2 (selected, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, selected, reset, 1'b0);
  buf #0.1 (Q, state);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg notifier;
  wire selected;
  wire reset;
  wire state;

  ihp_mux2 (selected, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, selected, reset, 1'b0);
  buf #0.1 (Q, state);
endmodule
