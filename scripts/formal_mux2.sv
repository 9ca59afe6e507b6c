// ----------------------------------------------------------------
// formal_mux2.sv  Mux cell model for the formal proofs
// ----------------------------------------------------------------
module sky130_fd_sc_hd__mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
