// Deliberate test bug: a gate state flop that passes D at once, for the switch simulation of the netlist.
module ldm_fault_open_bypass (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  assign Q = D;
endmodule
