// The transmit FIFO against its copy with wr_ready_q left without reset. Each side's reset comes
// through a release synchronizer on its own clock, as the core's resets do, and every output is
// compared in every step.
module fifo_ready_miter (
  input logic        wr_clk,
  input logic        rd_clk,
  input logic        wr_reset_n,
  input logic        rd_reset_n,
  input logic        wr_en,
  input logic        rd_en,
  input logic [33:0] wr_data
);

  logic wr_rst_n;
  logic rd_rst_n;

  reset_sync u_wr_reset (.clk(wr_clk), .rst_n_in(wr_reset_n), .test_mode(1'b0), .rst_n_out(wr_rst_n));
  reset_sync u_rd_reset (.clk(rd_clk), .rst_n_in(rd_reset_n), .test_mode(1'b0), .rst_n_out(rd_rst_n));

  logic        design_wr_full, design_wr_ready, design_wr_abort;
  logic        design_rd_empty, design_rd_ready, design_rd_abort;
  logic [33:0] design_rd_data;
  logic        mutant_wr_full, mutant_wr_ready, mutant_wr_abort;
  logic        mutant_rd_empty, mutant_rd_ready, mutant_rd_abort;
  logic [33:0] mutant_rd_data;

  async_fifo u_design (
    .test_mode(1'b0),
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(design_wr_full), .wr_ready(design_wr_ready), .wr_abort(design_wr_abort),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_data(design_rd_data),
    .rd_empty(design_rd_empty), .rd_ready(design_rd_ready), .rd_abort(design_rd_abort)
  );

  async_fifo_mutant u_mutant (
    .test_mode(1'b0),
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(mutant_wr_full), .wr_ready(mutant_wr_ready), .wr_abort(mutant_wr_abort),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_data(mutant_rd_data),
    .rd_empty(mutant_rd_empty), .rd_ready(mutant_rd_ready), .rd_abort(mutant_rd_abort)
  );

  always @* begin
    assert (design_wr_full == mutant_wr_full);
    assert (design_wr_ready == mutant_wr_ready);
    assert (design_wr_abort == mutant_wr_abort);
    assert (design_rd_data == mutant_rd_data);
    assert (design_rd_empty == mutant_rd_empty);
    assert (design_rd_ready == mutant_rd_ready);
    assert (design_rd_abort == mutant_rd_abort);
  end

endmodule
