// Scan output select on a kit multiplexer, so that synthesis keeps it for the scan stitching
module scan_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_1 u_mux (
    .A0(functional),
    .A1(scan),
    .S(test_mode),
    .X(out)
  );

endmodule
