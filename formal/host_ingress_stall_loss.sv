// Checks on the mutated ingress alone. No word that waits in the staging write register is
// replaced before the pair takes it, as long as staging reads never hit one bank in two
// consecutive cycles, which host_ingress_stall_reads proves of the copy engine.
module host_ingress_stall_loss (
  input logic clk
);

  logic rd_valid_q = 1'b0;
  logic rd_bank_q = 1'b0;

  host_ingress_stall_pair_mutant u_pair (.clk);

  always_ff @(posedge clk) begin
    rd_valid_q <= u_pair.os_rd_valid;
    rd_bank_q <= u_pair.os_rd_addr[0];
  end

  always_comb begin
    assume (!(u_pair.os_rd_valid && rd_valid_q && u_pair.os_rd_addr[0] == rd_bank_q));
    assert (!(u_pair.u_host_ingress.do_write && u_pair.os_wr_valid && !u_pair.os_wr_ready));
  end

endmodule

// The copy engine, the only reader of staging, never reads one bank in two consecutive cycles
module host_ingress_stall_reads (
  input logic clk
);

  logic rd_valid_q = 1'b0;
  logic rd_bank_q = 1'b0;

  copy_engine u_copy_engine (.clk);

  always_ff @(posedge clk) begin
    rd_valid_q <= u_copy_engine.os_rd_valid;
    rd_bank_q <= u_copy_engine.os_rd_addr[0];
  end

  always_comb
    assert (!(u_copy_engine.os_rd_valid && rd_valid_q && u_copy_engine.os_rd_addr[0] == rd_bank_q));

endmodule
