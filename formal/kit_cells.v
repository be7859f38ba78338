// Logic of the kit cells that the RTL instantiates, for the proofs
module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  assign X = S ? A1 : A0;
endmodule
