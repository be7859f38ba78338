// The link receiver against its copy that writes the squash flag of every entry on a push. Besides
// every output, the miter compares every register of the two copies, the squash flags only in
// occupied entries, so that the relation between the copies is inductive.
module link_rx_squashed_miter
  import bindura_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   hard_rst_n,
  input logic [LINK_WORD_W-1:0] fifo_rd_data,
  input logic                   fifo_rd_empty,
  input logic                   fifo_rd_ready,
  input logic                   fifo_rd_abort,
  input logic                   rx_initialized,
  input logic [5:0]             buffer_status,
  input logic                   send_ack_ready,
  input logic                   pkt_ready,
  input logic                   pkt_verdict_valid,
  input logic [1:0]             pkt_verdict
);

  typedef struct packed {
    logic        fifo_rd_en;
    logic        rx_ack_valid;
    logic [2:0]  rx_ack_stype0;
    logic [4:0]  rx_ack_param0;
    logic [4:0]  rx_ack_param1;
    logic        rx_link_request;
    logic        rx_restart_seen;
    logic        send_ack_valid;
    logic [2:0]  send_ack_stype0;
    logic [4:0]  send_ack_param0;
    logic [4:0]  send_ack_param1;
    logic [4:0]  rx_expected_ackid;
    logic [4:0]  rx_buffer_status;
    logic        rx_input_stopped;
    logic        link_up;
    logic        pkt_valid;
    logic [31:0] pkt_data;
    logic        pkt_sof;
    logic        pkt_eof;
    logic        pkt_abort;
    logic        pkt_commit;
    logic        pkt_discard;
    logic        ev_crc5;
    logic        ev_crc16;
    logic        ev_ackid;
    logic        ev_code;
    logic        ev_retry_sent;
    logic        status_input_stopped;
  } outputs_t;

  outputs_t design_out;
  outputs_t mutant_out;

  link_rx u_design (
    .clk, .rst_n, .hard_rst_n,
    .fifo_rd_en(design_out.fifo_rd_en), .fifo_rd_data, .fifo_rd_empty, .fifo_rd_ready,
    .fifo_rd_abort, .rx_initialized, .buffer_status,
    .rx_ack_valid(design_out.rx_ack_valid), .rx_ack_stype0(design_out.rx_ack_stype0),
    .rx_ack_param0(design_out.rx_ack_param0), .rx_ack_param1(design_out.rx_ack_param1),
    .rx_link_request(design_out.rx_link_request), .rx_restart_seen(design_out.rx_restart_seen),
    .send_ack_valid(design_out.send_ack_valid), .send_ack_stype0(design_out.send_ack_stype0),
    .send_ack_param0(design_out.send_ack_param0), .send_ack_param1(design_out.send_ack_param1),
    .send_ack_ready, .rx_expected_ackid(design_out.rx_expected_ackid),
    .rx_buffer_status(design_out.rx_buffer_status), .rx_input_stopped(design_out.rx_input_stopped),
    .link_up(design_out.link_up),
    .pkt_valid(design_out.pkt_valid), .pkt_data(design_out.pkt_data), .pkt_sof(design_out.pkt_sof),
    .pkt_eof(design_out.pkt_eof), .pkt_abort(design_out.pkt_abort), .pkt_ready,
    .pkt_verdict_valid, .pkt_verdict,
    .pkt_commit(design_out.pkt_commit), .pkt_discard(design_out.pkt_discard),
    .ev_crc5(design_out.ev_crc5), .ev_crc16(design_out.ev_crc16), .ev_ackid(design_out.ev_ackid),
    .ev_code(design_out.ev_code), .ev_retry_sent(design_out.ev_retry_sent),
    .status_input_stopped(design_out.status_input_stopped)
  );

  link_rx_mutant u_mutant (
    .clk, .rst_n, .hard_rst_n,
    .fifo_rd_en(mutant_out.fifo_rd_en), .fifo_rd_data, .fifo_rd_empty, .fifo_rd_ready,
    .fifo_rd_abort, .rx_initialized, .buffer_status,
    .rx_ack_valid(mutant_out.rx_ack_valid), .rx_ack_stype0(mutant_out.rx_ack_stype0),
    .rx_ack_param0(mutant_out.rx_ack_param0), .rx_ack_param1(mutant_out.rx_ack_param1),
    .rx_link_request(mutant_out.rx_link_request), .rx_restart_seen(mutant_out.rx_restart_seen),
    .send_ack_valid(mutant_out.send_ack_valid), .send_ack_stype0(mutant_out.send_ack_stype0),
    .send_ack_param0(mutant_out.send_ack_param0), .send_ack_param1(mutant_out.send_ack_param1),
    .send_ack_ready, .rx_expected_ackid(mutant_out.rx_expected_ackid),
    .rx_buffer_status(mutant_out.rx_buffer_status), .rx_input_stopped(mutant_out.rx_input_stopped),
    .link_up(mutant_out.link_up),
    .pkt_valid(mutant_out.pkt_valid), .pkt_data(mutant_out.pkt_data), .pkt_sof(mutant_out.pkt_sof),
    .pkt_eof(mutant_out.pkt_eof), .pkt_abort(mutant_out.pkt_abort), .pkt_ready,
    .pkt_verdict_valid, .pkt_verdict,
    .pkt_commit(mutant_out.pkt_commit), .pkt_discard(mutant_out.pkt_discard),
    .ev_crc5(mutant_out.ev_crc5), .ev_crc16(mutant_out.ev_crc16), .ev_ackid(mutant_out.ev_ackid),
    .ev_code(mutant_out.ev_code), .ev_retry_sent(mutant_out.ev_retry_sent),
    .status_input_stopped(mutant_out.status_input_stopped)
  );

  // Invariant of the unchanged copy, proved on its own and then taken as an assumption
  link_rx_squashed_check u_design_check (
    .queue_count(u_design.queue_count),
    .queue_squashed(u_design.queue_squashed),
    .queue_push(u_design.queue_push),
    .squash_now(u_design.squash_now),
    .input_stopped(u_design.input_stopped),
    .retry_stopped(u_design.retry_stopped),
    .in_packet(u_design.in_packet)
  );

  // Registers of one copy that are not outputs, queue_squashed apart
  `define LINK_RX_STATE(side) { \
    side.read_valid, side.read_kind, side.read_data, \
    side.word_valid, side.word_kind, side.word_data, side.word_crc5_ok, side.abort_pending, \
    side.in_packet, side.word_count, side.crc, side.packet_ackid, side.held_count, \
    side.held_first, side.held_second, side.streamed, side.ackid_expected_next, \
    side.queue_count, side.queue_streamed, \
    side.queue_action[0], side.queue_action[1], side.queue_action[2], side.queue_action[3], \
    side.queue_cause[0], side.queue_cause[1], side.queue_cause[2], side.queue_cause[3], \
    side.queue_ackid[0], side.queue_ackid[1], side.queue_ackid[2], side.queue_ackid[3], \
    side.verdict_seen, side.verdict_value, side.squash_now, side.input_stopped, \
    side.retry_stopped}

  logic [3:0] occupied;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign occupied[entry] = 3'(entry) < u_design.queue_count;
  end

  always @* begin
    assert (design_out == mutant_out);
    assert (`LINK_RX_STATE(u_design) == `LINK_RX_STATE(u_mutant));
    assert ((u_design.queue_squashed & occupied) == (u_mutant.queue_squashed & occupied));
  end

  `undef LINK_RX_STATE

endmodule
