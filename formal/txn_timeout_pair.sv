// The transaction table with the register file that counts its events, joined as in the core.
// The proof compares this pair against the same pair around the mutated table.
module txn_timeout_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hard_rst_n,
  input  logic        cold,

  output logic        tid_avail,
  output logic [7:0]  tid_free,
  output logic [8:0]  tid_free_count,
  input  logic        tid_take,
  input  logic [7:0]  tid_take_tag,
  input  logic [7:0]  tid_take_dest,
  input  logic [1:0]  tid_take_prio,
  input  logic        tid_abandon,
  input  logic [7:0]  tid_abandon_id,
  input  logic        txn_accept,
  input  logic [7:0]  txn_accept_tid,
  input  logic        match_req,
  input  logic [7:0]  match_tid,
  output logic        match_resp_valid,
  output logic        match_hit,
  output logic [7:0]  match_tag,
  input  logic        match_commit,
  input  logic        match_release,
  output logic        fail_valid,
  output logic [7:0]  fail_tag,
  output logic [1:0]  fail_cause,
  input  logic        fail_ready,
  output logic        ev_txn_parity,
  output logic        tt_en,
  output logic        tt_we,
  output logic [7:0]  tt_addr,
  output logic [47:0] tt_wdata,
  input  logic [47:0] tt_rdata,

  input  logic        spi_req_toggle,
  input  logic        spi_req_write,
  input  logic [14:0] spi_req_addr,
  input  logic [31:0] spi_req_wdata,
  output logic [31:0] spi_rdata,
  input  logic        core_in_reset,
  output logic [3:0]  soft_reset_req,
  input  logic [15:0] other_events,
  input  logic        link_up,
  input  logic        input_stopped,
  input  logic        output_stopped,
  input  logic [4:0]  next_ackid,
  input  logic [4:0]  oldest_ackid,
  input  logic [4:0]  expected_ackid,
  input  logic [6:0]  free_descriptors,
  output logic        link_enable,
  output logic        inject_route_parity,
  output logic [15:0] link_timeout,
  output logic        route_req,
  output logic        route_we,
  output logic [7:0]  route_addr,
  output logic [15:0] route_wdata,
  input  logic        route_ack,
  input  logic [15:0] route_rdata,
  input  logic        route_parity_error
);

  // Functional mode: release 1.2's units take the scan enable, held low as outside scan shift (1.0's
  // units have no such port, and leave it unread)
  logic        scan_en;
  assign scan_en = 1'b0;

  logic        ev_txn_timeout;
  logic        inject_txn_parity;
  logic [15:0] txn_timeout;

  txn_table u_txn_table (.timeout_units(txn_timeout), .*);

  reg_file u_reg_file (
    .events({other_events[15:13], ev_txn_timeout, other_events[11:0]}),
    .*
  );

endmodule
