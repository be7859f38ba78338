// Clock inverter on a kit cell, so that the tree and constraints see one fixed stage
module clock_invert (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_2 u_inv (
    .A(clk),
    .Y(clk_n)
  );

endmodule
