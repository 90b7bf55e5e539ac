// The installed Verilator evaluates the kit's sequential UDPs wrongly (the
// latch of sg13g2_dllrq_1 never opens), so local runs of the RTL use these
// models of the clock-mux cells. The sign-off runs bring their own kit
// models and must not be given this file.

module sg13g2_and2_1 (output logic X, input logic A, input logic B);
  assign X = A & B;
endmodule

module sg13g2_or2_1 (output logic X, input logic A, input logic B);
  assign X = A | B;
endmodule

module sg13g2_inv_1 (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dllrq_1 (output logic Q, input logic D, input logic GATE_N, input logic RESET_B);
  always_latch begin
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
  end
endmodule
