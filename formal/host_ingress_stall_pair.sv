// Host ingress with the staging pair that takes its writes, joined as in the core. The proof
// compares this pair against the same pair around the mutated ingress. Both start in reset, so
// that a counterexample is one that the core can reach.
module host_ingress_stall_pair
  import bindura_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              fifo_rd_en,
  input  logic [33:0]       fifo_rd_data,
  input  logic              fifo_rd_empty,
  input  logic              fifo_rd_ready,
  input  logic              fifo_rd_abort,
  output logic              permit_all,
  output logic              permit_response,

  input  logic [3:0]        desc_avail,
  input  logic [DESC_W-1:0] desc_free,
  input  logic [6:0]        free_descriptors,
  output logic              desc_take,
  output logic [1:0]        desc_take_prio,
  output logic              post_valid,
  output logic [DESC_W-1:0] post_desc,
  output logic [1:0]        post_prio,
  output logic              post_response,
  output logic [6:0]        post_words,
  output logic [29:0]       post_blocks,
  output logic              post_tid_valid,
  output logic [7:0]        post_tid,
  output logic              desc_abandon,
  output logic [DESC_W-1:0] desc_abandon_index,

  input  logic              tid_avail,
  input  logic [7:0]        tid_free,
  input  logic [8:0]        tid_free_count,
  output logic              tid_take,
  output logic [7:0]        tid_take_tag,
  output logic [7:0]        tid_take_dest,
  output logic [1:0]        tid_take_prio,
  output logic              tid_abandon,
  output logic [7:0]        tid_abandon_id,

  input  logic              block_free,
  input  logic [5:0]        block_free_index,

  output logic              ev_frame_error,
  output logic              ev_frame_drop,

  input  logic              os_rd_valid,
  input  logic [9:0]        os_rd_addr,
  output logic              os_rd_data_valid,
  output logic [31:0]       os_rd_data,
  output logic              os0_en,
  output logic              os0_we,
  output logic [8:0]        os0_addr,
  output logic [31:0]       os0_wdata,
  input  logic [31:0]       os0_rdata,
  output logic              os1_en,
  output logic              os1_we,
  output logic [8:0]        os1_addr,
  output logic [31:0]       os1_wdata,
  input  logic [31:0]       os1_rdata
);

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  logic        os_wr_valid;
  logic        os_wr_ready;
  logic [9:0]  os_wr_addr;
  logic [31:0] os_wr_data;

  host_ingress u_host_ingress (.*);

  sram_pair #(
    .AW(10)
  ) u_os_pair (
    .clk,
    .rst_n,
    .wr_valid(os_wr_valid),
    .wr_ready(os_wr_ready),
    .wr_addr(os_wr_addr),
    .wr_data(os_wr_data),
    .wr_idle(),
    .rd_valid(os_rd_valid),
    .rd_addr(os_rd_addr),
    .rd_data_valid(os_rd_data_valid),
    .rd_data(os_rd_data),
    .bank0_en(os0_en),
    .bank0_we(os0_we),
    .bank0_addr(os0_addr),
    .bank0_wdata(os0_wdata),
    .bank0_rdata(os0_rdata),
    .bank1_en(os1_en),
    .bank1_we(os1_we),
    .bank1_addr(os1_addr),
    .bank1_wdata(os1_wdata),
    .bank1_rdata(os1_rdata)
  );

endmodule
