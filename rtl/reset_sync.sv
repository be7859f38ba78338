// Reset synchronizer: asynchronous assert, two-flop release, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_q <= meta;
    end
  end

  // Test bypass on a kit multiplexer
  // Scan needs every asynchronous reset controllable from RESET_N. As a plain assignment, synthesis
  // merged the bypass into the reset logic behind it, so that RESET_N reached thousands of reset pins
  // past the synchronizer in functional mode as well, if only through gates that TEST_MODE holds.
  sg13g2_mux2_1 u_bypass (
    .A0(release_q),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
