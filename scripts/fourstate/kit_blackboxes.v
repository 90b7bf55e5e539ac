(* blackbox *)
module sg13g2_and2_1 (output X, input A, input B);
endmodule

(* blackbox *)
module sg13g2_or2_1 (output X, input A, input B);
endmodule

(* blackbox *)
module sg13g2_inv_1 (output Y, input A);
endmodule

(* blackbox *)
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
endmodule

(* blackbox *)
module sg13g2_dllrq_1 (output Q, input D, input GATE_N, input RESET_B);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
endmodule
