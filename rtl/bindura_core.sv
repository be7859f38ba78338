// Bindura-SRIO core: every unit, the three clock-domain crossings, the SRAM arbiters and the
// eight SRAMs. Outbound, host words cross from hi_clk into host ingress, wait in staging, are
// copied into the retry buffer and leave through the link transmitter and the transmit crossing.
// Inbound, the receive crossing feeds the link receiver, the router and the inbound buffer, which
// host egress drains onto the HO stream.
module bindura_core
  import bindura_pkg::*;
(
  input  logic        core_clk,
  input  logic        refclk,
  input  logic        rx_clk,
  input  logic        hi_clk,
  input  logic        spi_sclk,
  input  logic        reset_n,
  input  logic        test_mode,
  // Clock gates that synthesis inserts take scan_en on their SCE pin
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [19:0] rx_data,
  output logic [19:0] tx_data,

  input  logic [15:0] hi_data,
  input  logic        hi_frame,
  output logic        hi_ready,

  output logic [15:0] ho_data,
  output logic        ho_frame,
  output logic        ho_clk,
  input  logic        ho_ready,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // Clocks and resets
  logic              ref_domain_clk;
  logic              rx_domain_clk;
  logic              hi_domain_clk;
  logic              spi_domain_clk;
  logic              ref_fall_clk;
  logic              hi_fall_clk;
  logic              spi_fall_clk;
  logic              core_rst_n;
  logic              core_hard_rst_n;
  logic              ref_rst_n;
  logic              rx_rst_n;
  logic              hi_rst_n;
  logic              spi_rst_n;
  logic              core_in_reset;
  logic              reset_report;
  logic              cold;
  logic [3:0]        soft_reset_req;

  // Host input crossing
  logic              hi_fifo_wr_en;
  logic [33:0]       hi_fifo_wr_data;
  logic              hi_fifo_wr_full;
  logic              hi_fifo_wr_ready;
  logic              hi_fifo_rd_en;
  logic [33:0]       hi_fifo_rd_data;
  logic              hi_fifo_rd_empty;
  logic              hi_fifo_rd_ready;
  logic              hi_fifo_rd_abort;
  logic              permit_all;
  logic              permit_response;

  // Transmit crossing
  logic              tx_fifo_wr_en;
  logic [33:0]       tx_fifo_wr_data;
  logic              tx_fifo_wr_full;
  logic              tx_fifo_wr_ready;
  logic              tx_fifo_wr_abort;
  logic              tx_fifo_rd_en;
  logic [33:0]       tx_fifo_rd_data;
  logic              tx_fifo_rd_empty;
  logic              tx_fifo_rd_ready;

  // Receive crossing
  logic              rx_fifo_wr_en;
  logic [33:0]       rx_fifo_wr_data;
  logic              rx_fifo_wr_full;
  logic              rx_fifo_wr_ready;
  logic              rx_fifo_rd_en;
  logic [33:0]       rx_fifo_rd_data;
  logic              rx_fifo_rd_empty;
  logic              rx_fifo_rd_ready;
  logic              rx_fifo_rd_abort;
  logic              rx_initialized;
  logic              rx_initialized_sync;

  // Host ingress and outbound queue
  logic [3:0]        desc_avail;
  logic [DESC_W-1:0] desc_free;
  logic              desc_take;
  logic [1:0]        desc_take_prio;
  logic              post_valid;
  logic [DESC_W-1:0] post_desc;
  logic [1:0]        post_prio;
  logic              post_response;
  logic [6:0]        post_words;
  logic [29:0]       post_blocks;
  logic              post_tid_valid;
  logic [7:0]        post_tid;
  logic              desc_abandon;
  logic [DESC_W-1:0] desc_abandon_index;
  logic [6:0]        free_descriptors;

  // Outbound queue and copy engine
  logic              copy_valid;
  logic [DESC_W-1:0] copy_desc;
  logic [4:0]        copy_slot;
  logic [6:0]        copy_words;
  logic [29:0]       copy_blocks;
  logic              copy_take;
  logic              copy_done;
  logic [DESC_W-1:0] copy_done_desc;
  logic              block_free;
  logic [5:0]        block_free_index;

  // Outbound queue and link transmitter
  logic              send_valid;
  logic [DESC_W-1:0] send_desc;
  logic [4:0]        send_slot;
  logic [6:0]        send_words;
  logic [1:0]        send_prio;
  logic              send_take;
  logic              ack_valid;
  logic [DESC_W-1:0] ack_desc;
  logic              requeue_all;
  logic              txn_accept;
  logic [7:0]        txn_accept_tid;

  // Link receiver and link transmitter
  logic              rx_ack_valid;
  logic [2:0]        rx_ack_stype0;
  logic [4:0]        rx_ack_param0;
  logic [4:0]        rx_ack_param1;
  logic              rx_link_request;
  logic              rx_restart_seen;
  logic              send_ack_valid;
  logic [2:0]        send_ack_stype0;
  logic [4:0]        send_ack_param0;
  logic [4:0]        send_ack_param1;
  logic              send_ack_ready;
  logic [4:0]        rx_expected_ackid;
  logic [4:0]        rx_buffer_status;
  logic              rx_input_stopped;
  logic              link_up;

  // Link receiver and inbound router
  logic              pkt_valid;
  logic [31:0]       pkt_data;
  logic              pkt_sof;
  logic              pkt_eof;
  logic              pkt_abort;
  logic              pkt_ready;
  logic              pkt_verdict_valid;
  logic [1:0]        pkt_verdict;
  logic              pkt_commit;
  logic              pkt_discard;

  // Transaction table
  logic              tid_avail;
  logic [7:0]        tid_free;
  logic [8:0]        tid_free_count;
  logic              tid_take;
  logic [7:0]        tid_take_tag;
  logic [7:0]        tid_take_dest;
  logic [1:0]        tid_take_prio;
  logic              tid_abandon;
  logic [7:0]        tid_abandon_id;
  logic              match_req;
  logic [7:0]        match_tid;
  logic              match_resp_valid;
  logic              match_hit;
  logic [7:0]        match_tag;
  logic              match_commit;
  logic              match_release;
  logic              fail_valid;
  logic [7:0]        fail_tag;
  logic [1:0]        fail_cause;
  logic              fail_ready;

  // Inbound router and inbound buffer
  logic              ib_open_valid;
  logic [1:0]        ib_open_queue;
  logic              ib_open_response;
  logic              ib_open_room;
  logic [1:0]        ib_open_prio;
  logic              ib_word_valid;
  logic [31:0]       ib_word;
  logic              ib_commit;
  logic [31:0]       ib_header;
  logic              ib_rewind;
  logic [5:0]        buffer_status;

  // Inbound buffer and host egress
  logic [7:0]        ring_ready;
  logic              ring_rd_req;
  logic [2:0]        ring_rd_ring;
  logic              ring_rd_valid;
  logic [31:0]       ring_rd_data;
  logic              ring_frame_done;
  logic [2:0]        ring_frame_ring;
  logic [6:0]        ring_frame_words;

  // SPI target and register file
  logic              spi_req_toggle;
  logic              spi_req_write;
  logic [14:0]       spi_req_addr;
  logic [31:0]       spi_req_wdata;
  logic [31:0]       spi_rdata;
  logic              route_req;
  logic              route_we;
  logic [7:0]        route_addr;
  logic [15:0]       route_wdata;
  logic              route_ack;
  logic [15:0]       route_rdata;
  logic              route_parity_error;
  logic              link_enable;
  logic              inject_txn_parity;
  logic              inject_route_parity;
  logic [15:0]       txn_timeout;
  logic [15:0]       link_timeout;
  logic [4:0]        status_next_ackid;
  logic [4:0]        status_oldest_ackid;
  logic              status_output_stopped;
  logic              status_input_stopped;
  logic [15:0]       events;

  // Event pulses
  logic              ev_crc5;
  logic              ev_crc16;
  logic              ev_ackid;
  logic              ev_code;
  logic              ev_retry_sent;
  logic              ev_retry_rx;
  logic              ev_not_accepted_rx;
  logic              ev_link_timeout;
  logic              ev_protocol_error;
  logic              ev_unrouted;
  logic              ev_disabled;
  logic              ev_route_parity;
  logic              ev_unmatched;
  logic              ev_txn_parity;
  logic              ev_txn_timeout;
  logic              ev_frame_error;
  logic              ev_frame_drop;

  // SRAM ports of the units
  logic              os_wr_valid;
  logic              os_wr_ready;
  logic [9:0]        os_wr_addr;
  logic [31:0]       os_wr_data;
  logic              os_rd_valid;
  logic [9:0]        os_rd_addr;
  logic              os_rd_data_valid;
  logic [31:0]       os_rd_data;
  logic              rb_wr_valid;
  logic              rb_wr_ready;
  logic [10:0]       rb_wr_addr;
  logic [31:0]       rb_wr_data;
  logic              rb_wr_idle;
  logic              rb_rd_valid;
  logic [10:0]       rb_rd_addr;
  logic              rb_rd_data_valid;
  logic [31:0]       rb_rd_data;
  logic              ib_wr_valid;
  logic              ib_wr_ready;
  logic [10:0]       ib_wr_addr;
  logic [31:0]       ib_wr_data;
  logic              ib_wr_idle;
  logic              ib_rd_valid;
  logic [10:0]       ib_rd_addr;
  logic              ib_rd_data_valid;
  logic [31:0]       ib_rd_data;
  logic              tt_en;
  logic              tt_we;
  logic [7:0]        tt_addr;
  logic [47:0]       tt_wdata;
  logic [47:0]       tt_rdata;
  logic              rt_en;
  logic              rt_we;
  logic [7:0]        rt_addr;
  logic [15:0]       rt_wdata;
  logic [15:0]       rt_rdata;

  // SRAM bank ports
  logic              rb0_en;
  logic              rb0_we;
  logic [9:0]        rb0_addr;
  logic [31:0]       rb0_wdata;
  logic [31:0]       rb0_rdata;
  logic              rb1_en;
  logic              rb1_we;
  logic [9:0]        rb1_addr;
  logic [31:0]       rb1_wdata;
  logic [31:0]       rb1_rdata;
  logic              os0_en;
  logic              os0_we;
  logic [8:0]        os0_addr;
  logic [31:0]       os0_wdata;
  logic [31:0]       os0_rdata;
  logic              os1_en;
  logic              os1_we;
  logic [8:0]        os1_addr;
  logic [31:0]       os1_wdata;
  logic [31:0]       os1_rdata;
  logic              ib0_en;
  logic              ib0_we;
  logic [9:0]        ib0_addr;
  logic [31:0]       ib0_wdata;
  logic [31:0]       ib0_rdata;
  logic              ib1_en;
  logic              ib1_we;
  logic [9:0]        ib1_addr;
  logic [31:0]       ib1_wdata;
  logic [31:0]       ib1_rdata;

  // Clocks and resets
  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .refclk(refclk),
    .rx_clk(rx_clk),
    .hi_clk(hi_clk),
    .spi_sclk(spi_sclk),
    .reset_n(reset_n),
    .spi_cs_n(spi_cs_n),
    .test_mode(test_mode),
    .soft_reset_req(soft_reset_req),
    .ref_domain_clk(ref_domain_clk),
    .rx_domain_clk(rx_domain_clk),
    .hi_domain_clk(hi_domain_clk),
    .spi_domain_clk(spi_domain_clk),
    .ref_fall_clk(ref_fall_clk),
    .hi_fall_clk(hi_fall_clk),
    .spi_fall_clk(spi_fall_clk),
    .core_rst_n(core_rst_n),
    .core_hard_rst_n(core_hard_rst_n),
    .ref_rst_n(ref_rst_n),
    .rx_rst_n(rx_rst_n),
    .hi_rst_n(hi_rst_n),
    .spi_rst_n(spi_rst_n),
    .core_in_reset(core_in_reset),
    .reset_report(reset_report),
    .cold(cold)
  );

  // Host input
  hi_lane u_hi_lane (
    .hi_clk(hi_domain_clk),
    .hi_fall_clk(hi_fall_clk),
    .rst_n(hi_rst_n),
    .hi_data(hi_data),
    .hi_frame(hi_frame),
    .permit_all(permit_all),
    .permit_response(permit_response),
    .hi_ready(hi_ready),
    .fifo_wr_en(hi_fifo_wr_en),
    .fifo_wr_data(hi_fifo_wr_data),
    .fifo_wr_full(hi_fifo_wr_full),
    .fifo_wr_ready(hi_fifo_wr_ready)
  );

  // hi_lane has no use for the abort: a core reset already drops its permission
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(HOST_WORD_W)
  ) u_hi_fifo (
    .test_mode(test_mode),
    .wr_clk(hi_domain_clk),
    .wr_rst_n(hi_rst_n),
    .wr_en(hi_fifo_wr_en),
    .wr_data(hi_fifo_wr_data),
    .wr_full(hi_fifo_wr_full),
    .wr_ready(hi_fifo_wr_ready),
    .wr_abort(),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en(hi_fifo_rd_en),
    .rd_data(hi_fifo_rd_data),
    .rd_empty(hi_fifo_rd_empty),
    .rd_ready(hi_fifo_rd_ready),
    .rd_abort(hi_fifo_rd_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  host_ingress u_host_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fifo_rd_en(hi_fifo_rd_en),
    .fifo_rd_data(hi_fifo_rd_data),
    .fifo_rd_empty(hi_fifo_rd_empty),
    .fifo_rd_ready(hi_fifo_rd_ready),
    .fifo_rd_abort(hi_fifo_rd_abort),
    .permit_all(permit_all),
    .permit_response(permit_response),
    .desc_avail(desc_avail),
    .desc_free(desc_free),
    .free_descriptors(free_descriptors),
    .desc_take(desc_take),
    .desc_take_prio(desc_take_prio),
    .post_valid(post_valid),
    .post_desc(post_desc),
    .post_prio(post_prio),
    .post_response(post_response),
    .post_words(post_words),
    .post_blocks(post_blocks),
    .post_tid_valid(post_tid_valid),
    .post_tid(post_tid),
    .desc_abandon(desc_abandon),
    .desc_abandon_index(desc_abandon_index),
    .tid_avail(tid_avail),
    .tid_free(tid_free),
    .tid_free_count(tid_free_count),
    .tid_take(tid_take),
    .tid_take_tag(tid_take_tag),
    .tid_take_dest(tid_take_dest),
    .tid_take_prio(tid_take_prio),
    .tid_abandon(tid_abandon),
    .tid_abandon_id(tid_abandon_id),
    .os_wr_valid(os_wr_valid),
    .os_wr_ready(os_wr_ready),
    .os_wr_addr(os_wr_addr),
    .os_wr_data(os_wr_data),
    .block_free(block_free),
    .block_free_index(block_free_index),
    .ev_frame_error(ev_frame_error),
    .ev_frame_drop(ev_frame_drop)
  );

  // Outbound path
  outbound_queue u_outbound_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .desc_avail(desc_avail),
    .desc_free(desc_free),
    .desc_take(desc_take),
    .desc_take_prio(desc_take_prio),
    .post_valid(post_valid),
    .post_desc(post_desc),
    .post_prio(post_prio),
    .post_response(post_response),
    .post_words(post_words),
    .post_blocks(post_blocks),
    .post_tid_valid(post_tid_valid),
    .post_tid(post_tid),
    .desc_abandon(desc_abandon),
    .desc_abandon_index(desc_abandon_index),
    .copy_valid(copy_valid),
    .copy_desc(copy_desc),
    .copy_slot(copy_slot),
    .copy_words(copy_words),
    .copy_blocks(copy_blocks),
    .copy_take(copy_take),
    .copy_done(copy_done),
    .copy_done_desc(copy_done_desc),
    .send_valid(send_valid),
    .send_desc(send_desc),
    .send_slot(send_slot),
    .send_words(send_words),
    .send_prio(send_prio),
    .send_take(send_take),
    .ack_valid(ack_valid),
    .ack_desc(ack_desc),
    .requeue_all(requeue_all),
    .txn_accept(txn_accept),
    .txn_accept_tid(txn_accept_tid),
    .free_descriptors(free_descriptors)
  );

  copy_engine u_copy_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_valid(copy_valid),
    .copy_desc(copy_desc),
    .copy_slot(copy_slot),
    .copy_words(copy_words),
    .copy_blocks(copy_blocks),
    .copy_take(copy_take),
    .copy_done(copy_done),
    .copy_done_desc(copy_done_desc),
    .block_free(block_free),
    .block_free_index(block_free_index),
    .os_rd_valid(os_rd_valid),
    .os_rd_addr(os_rd_addr),
    .os_rd_data_valid(os_rd_data_valid),
    .os_rd_data(os_rd_data),
    .rb_wr_valid(rb_wr_valid),
    .rb_wr_ready(rb_wr_ready),
    .rb_wr_addr(rb_wr_addr),
    .rb_wr_data(rb_wr_data),
    .rb_wr_idle(rb_wr_idle)
  );

  link_tx u_link_tx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hard_rst_n(core_hard_rst_n),
    .fifo_wr_en(tx_fifo_wr_en),
    .fifo_wr_data(tx_fifo_wr_data),
    .fifo_wr_full(tx_fifo_wr_full),
    .fifo_wr_ready(tx_fifo_wr_ready),
    .fifo_wr_abort(tx_fifo_wr_abort),
    .send_valid(send_valid),
    .send_desc(send_desc),
    .send_slot(send_slot),
    .send_words(send_words),
    .send_prio(send_prio),
    .send_take(send_take),
    .ack_valid(ack_valid),
    .ack_desc(ack_desc),
    .requeue_all(requeue_all),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_stype0(rx_ack_stype0),
    .rx_ack_param0(rx_ack_param0),
    .rx_ack_param1(rx_ack_param1),
    .rx_link_request(rx_link_request),
    .rx_restart_seen(rx_restart_seen),
    .send_ack_valid(send_ack_valid),
    .send_ack_stype0(send_ack_stype0),
    .send_ack_param0(send_ack_param0),
    .send_ack_param1(send_ack_param1),
    .send_ack_ready(send_ack_ready),
    .rx_expected_ackid(rx_expected_ackid),
    .rx_buffer_status(rx_buffer_status),
    .rx_input_stopped(rx_input_stopped),
    .link_up(link_up),
    .rb_rd_valid(rb_rd_valid),
    .rb_rd_addr(rb_rd_addr),
    .rb_rd_data_valid(rb_rd_data_valid),
    .rb_rd_data(rb_rd_data),
    .link_enable(link_enable),
    .link_timeout(link_timeout),
    .status_next_ackid(status_next_ackid),
    .status_oldest_ackid(status_oldest_ackid),
    .status_output_stopped(status_output_stopped),
    .ev_retry_rx(ev_retry_rx),
    .ev_not_accepted_rx(ev_not_accepted_rx),
    .ev_link_timeout(ev_link_timeout),
    .ev_protocol_error(ev_protocol_error)
  );

  // tx_lane sends idles while the crossing is not ready, so it needs no abort
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(LINK_WORD_W)
  ) u_tx_fifo (
    .test_mode(test_mode),
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en(tx_fifo_wr_en),
    .wr_data(tx_fifo_wr_data),
    .wr_full(tx_fifo_wr_full),
    .wr_ready(tx_fifo_wr_ready),
    .wr_abort(tx_fifo_wr_abort),
    .rd_clk(ref_domain_clk),
    .rd_rst_n(ref_rst_n),
    .rd_en(tx_fifo_rd_en),
    .rd_data(tx_fifo_rd_data),
    .rd_empty(tx_fifo_rd_empty),
    .rd_ready(tx_fifo_rd_ready),
    .rd_abort()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tx_lane u_tx_lane (
    .clk(ref_domain_clk),
    .fall_clk(ref_fall_clk),
    .rst_n(ref_rst_n),
    .fifo_rd_en(tx_fifo_rd_en),
    .fifo_rd_data(tx_fifo_rd_data),
    .fifo_rd_empty(tx_fifo_rd_empty),
    .fifo_rd_ready(tx_fifo_rd_ready),
    .tx_data(tx_data)
  );

  // Inbound path
  rx_lane u_rx_lane (
    .clk(rx_domain_clk),
    .rst_n(rx_rst_n),
    .rx_data(rx_data),
    .fifo_wr_en(rx_fifo_wr_en),
    .fifo_wr_data(rx_fifo_wr_data),
    .fifo_wr_full(rx_fifo_wr_full),
    .fifo_wr_ready(rx_fifo_wr_ready),
    .rx_initialized(rx_initialized)
  );

  // rx_lane keeps aligning while the crossing is cleared and loses only words, so it needs no abort
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(LINK_WORD_W)
  ) u_rx_fifo (
    .test_mode(test_mode),
    .wr_clk(rx_domain_clk),
    .wr_rst_n(rx_rst_n),
    .wr_en(rx_fifo_wr_en),
    .wr_data(rx_fifo_wr_data),
    .wr_full(rx_fifo_wr_full),
    .wr_ready(rx_fifo_wr_ready),
    .wr_abort(),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en(rx_fifo_rd_en),
    .rd_data(rx_fifo_rd_data),
    .rd_empty(rx_fifo_rd_empty),
    .rd_ready(rx_fifo_rd_ready),
    .rd_abort(rx_fifo_rd_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit u_rx_initialized_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_initialized),
    .q(rx_initialized_sync)
  );

  link_rx u_link_rx (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hard_rst_n(core_hard_rst_n),
    .fifo_rd_en(rx_fifo_rd_en),
    .fifo_rd_data(rx_fifo_rd_data),
    .fifo_rd_empty(rx_fifo_rd_empty),
    .fifo_rd_ready(rx_fifo_rd_ready),
    .fifo_rd_abort(rx_fifo_rd_abort),
    .rx_initialized(rx_initialized_sync),
    .buffer_status(buffer_status),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_stype0(rx_ack_stype0),
    .rx_ack_param0(rx_ack_param0),
    .rx_ack_param1(rx_ack_param1),
    .rx_link_request(rx_link_request),
    .rx_restart_seen(rx_restart_seen),
    .send_ack_valid(send_ack_valid),
    .send_ack_stype0(send_ack_stype0),
    .send_ack_param0(send_ack_param0),
    .send_ack_param1(send_ack_param1),
    .send_ack_ready(send_ack_ready),
    .rx_expected_ackid(rx_expected_ackid),
    .rx_buffer_status(rx_buffer_status),
    .rx_input_stopped(rx_input_stopped),
    .link_up(link_up),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_sof(pkt_sof),
    .pkt_eof(pkt_eof),
    .pkt_abort(pkt_abort),
    .pkt_ready(pkt_ready),
    .pkt_verdict_valid(pkt_verdict_valid),
    .pkt_verdict(pkt_verdict),
    .pkt_commit(pkt_commit),
    .pkt_discard(pkt_discard),
    .ev_crc5(ev_crc5),
    .ev_crc16(ev_crc16),
    .ev_ackid(ev_ackid),
    .ev_code(ev_code),
    .ev_retry_sent(ev_retry_sent),
    .status_input_stopped(status_input_stopped)
  );

  // A full ring is answered with packet-retry, which is counted as a retry sent
  /* verilator lint_off PINCONNECTEMPTY */
  inbound_router u_inbound_router (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cold(cold),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_sof(pkt_sof),
    .pkt_eof(pkt_eof),
    .pkt_abort(pkt_abort),
    .pkt_ready(pkt_ready),
    .pkt_verdict_valid(pkt_verdict_valid),
    .pkt_verdict(pkt_verdict),
    .pkt_commit(pkt_commit),
    .pkt_discard(pkt_discard),
    .match_req(match_req),
    .match_tid(match_tid),
    .match_resp_valid(match_resp_valid),
    .match_hit(match_hit),
    .match_tag(match_tag),
    .match_commit(match_commit),
    .match_release(match_release),
    .ib_open_valid(ib_open_valid),
    .ib_open_queue(ib_open_queue),
    .ib_open_response(ib_open_response),
    .ib_open_room(ib_open_room),
    .ib_open_prio(ib_open_prio),
    .ib_word_valid(ib_word_valid),
    .ib_word(ib_word),
    .ib_commit(ib_commit),
    .ib_header(ib_header),
    .ib_rewind(ib_rewind),
    .rt_en(rt_en),
    .rt_we(rt_we),
    .rt_addr(rt_addr),
    .rt_wdata(rt_wdata),
    .rt_rdata(rt_rdata),
    .route_req(route_req),
    .route_we(route_we),
    .route_addr(route_addr),
    .route_wdata(route_wdata),
    .route_ack(route_ack),
    .route_rdata(route_rdata),
    .route_parity_error(route_parity_error),
    .inject_route_parity(inject_route_parity),
    .ev_unrouted(ev_unrouted),
    .ev_disabled(ev_disabled),
    .ev_route_parity(ev_route_parity),
    .ev_unmatched(ev_unmatched),
    .ev_queue_full()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  txn_table u_txn_table (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hard_rst_n(core_hard_rst_n),
    .cold(cold),
    .tid_avail(tid_avail),
    .tid_free(tid_free),
    .tid_free_count(tid_free_count),
    .tid_take(tid_take),
    .tid_take_tag(tid_take_tag),
    .tid_take_dest(tid_take_dest),
    .tid_take_prio(tid_take_prio),
    .tid_abandon(tid_abandon),
    .tid_abandon_id(tid_abandon_id),
    .txn_accept(txn_accept),
    .txn_accept_tid(txn_accept_tid),
    .match_req(match_req),
    .match_tid(match_tid),
    .match_resp_valid(match_resp_valid),
    .match_hit(match_hit),
    .match_tag(match_tag),
    .match_commit(match_commit),
    .match_release(match_release),
    .fail_valid(fail_valid),
    .fail_tag(fail_tag),
    .fail_cause(fail_cause),
    .fail_ready(fail_ready),
    .timeout_units(txn_timeout),
    .inject_txn_parity(inject_txn_parity),
    .ev_txn_parity(ev_txn_parity),
    .ev_txn_timeout(ev_txn_timeout),
    .tt_en(tt_en),
    .tt_we(tt_we),
    .tt_addr(tt_addr),
    .tt_wdata(tt_wdata),
    .tt_rdata(tt_rdata)
  );

  inbound_buffer u_inbound_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ib_open_valid(ib_open_valid),
    .ib_open_queue(ib_open_queue),
    .ib_open_response(ib_open_response),
    .ib_open_prio(ib_open_prio),
    .ib_open_room(ib_open_room),
    .ib_word_valid(ib_word_valid),
    .ib_word(ib_word),
    .ib_commit(ib_commit),
    .ib_header(ib_header),
    .ib_rewind(ib_rewind),
    .ring_ready(ring_ready),
    .rd_req(ring_rd_req),
    .rd_ring(ring_rd_ring),
    .rd_valid(ring_rd_valid),
    .rd_data(ring_rd_data),
    .rd_frame_done(ring_frame_done),
    .rd_frame_ring(ring_frame_ring),
    .rd_frame_words(ring_frame_words),
    .buffer_status(buffer_status),
    .ib_wr_valid(ib_wr_valid),
    .ib_wr_ready(ib_wr_ready),
    .ib_wr_addr(ib_wr_addr),
    .ib_wr_data(ib_wr_data),
    .ib_wr_idle(ib_wr_idle),
    .ib_rd_valid(ib_rd_valid),
    .ib_rd_addr(ib_rd_addr),
    .ib_rd_data_valid(ib_rd_data_valid),
    .ib_rd_data(ib_rd_data)
  );

  host_egress u_host_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .ring_ready(ring_ready),
    .rd_req(ring_rd_req),
    .rd_ring(ring_rd_ring),
    .rd_valid(ring_rd_valid),
    .rd_data(ring_rd_data),
    .rd_frame_done(ring_frame_done),
    .rd_frame_ring(ring_frame_ring),
    .rd_frame_words(ring_frame_words),
    .fail_valid(fail_valid),
    .fail_tag(fail_tag),
    .fail_cause(fail_cause),
    .fail_ready(fail_ready),
    .reset_report(reset_report),
    .ho_ready_async(ho_ready),
    .ho_data(ho_data),
    .ho_frame(ho_frame),
    .ho_clk(ho_clk)
  );

  // Register port
  spi_target u_spi_target (
    .sclk(spi_domain_clk),
    .sclk_fall(spi_fall_clk),
    .rst_n(spi_rst_n),
    .hard_rst_n(reset_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .spi_req_toggle(spi_req_toggle),
    .spi_req_write(spi_req_write),
    .spi_req_addr(spi_req_addr),
    .spi_req_wdata(spi_req_wdata),
    .spi_rdata(spi_rdata)
  );

  // Error counter events, counter n at register 0x10 + n
  assign events = {
    ev_frame_drop,
    ev_frame_error,
    ev_unmatched,
    ev_txn_timeout,
    ev_txn_parity,
    ev_route_parity,
    ev_disabled,
    ev_unrouted,
    ev_link_timeout,
    ev_not_accepted_rx,
    ev_retry_rx,
    ev_retry_sent,
    ev_code,
    ev_ackid | ev_protocol_error,
    ev_crc16,
    ev_crc5
  };

  reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hard_rst_n(core_hard_rst_n),
    .spi_req_toggle(spi_req_toggle),
    .spi_req_write(spi_req_write),
    .spi_req_addr(spi_req_addr),
    .spi_req_wdata(spi_req_wdata),
    .spi_rdata(spi_rdata),
    .core_in_reset(core_in_reset),
    .soft_reset_req(soft_reset_req),
    .events(events),
    .link_up(link_up),
    .input_stopped(status_input_stopped),
    .output_stopped(status_output_stopped),
    .next_ackid(status_next_ackid),
    .oldest_ackid(status_oldest_ackid),
    .expected_ackid(rx_expected_ackid),
    .free_descriptors(free_descriptors),
    .link_enable(link_enable),
    .inject_txn_parity(inject_txn_parity),
    .inject_route_parity(inject_route_parity),
    .txn_timeout(txn_timeout),
    .link_timeout(link_timeout),
    .route_req(route_req),
    .route_we(route_we),
    .route_addr(route_addr),
    .route_wdata(route_wdata),
    .route_ack(route_ack),
    .route_rdata(route_rdata),
    .route_parity_error(route_parity_error)
  );

  // SRAM arbiters
  sram_pair #(
    .AW(11)
  ) u_rb_pair (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_valid(rb_wr_valid),
    .wr_ready(rb_wr_ready),
    .wr_addr(rb_wr_addr),
    .wr_data(rb_wr_data),
    .wr_idle(rb_wr_idle),
    .rd_valid(rb_rd_valid),
    .rd_addr(rb_rd_addr),
    .rd_data_valid(rb_rd_data_valid),
    .rd_data(rb_rd_data),
    .bank0_en(rb0_en),
    .bank0_we(rb0_we),
    .bank0_addr(rb0_addr),
    .bank0_wdata(rb0_wdata),
    .bank0_rdata(rb0_rdata),
    .bank1_en(rb1_en),
    .bank1_we(rb1_we),
    .bank1_addr(rb1_addr),
    .bank1_wdata(rb1_wdata),
    .bank1_rdata(rb1_rdata)
  );

  // Staging is written by host ingress only, which never waits for its writes to land
  /* verilator lint_off PINCONNECTEMPTY */
  sram_pair #(
    .AW(10)
  ) u_os_pair (
    .clk(core_clk),
    .rst_n(core_rst_n),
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
  /* verilator lint_on PINCONNECTEMPTY */

  sram_pair #(
    .AW(11)
  ) u_ib_pair (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .wr_valid(ib_wr_valid),
    .wr_ready(ib_wr_ready),
    .wr_addr(ib_wr_addr),
    .wr_data(ib_wr_data),
    .wr_idle(ib_wr_idle),
    .rd_valid(ib_rd_valid),
    .rd_addr(ib_rd_addr),
    .rd_data_valid(ib_rd_data_valid),
    .rd_data(ib_rd_data),
    .bank0_en(ib0_en),
    .bank0_we(ib0_we),
    .bank0_addr(ib0_addr),
    .bank0_wdata(ib0_wdata),
    .bank0_rdata(ib0_rdata),
    .bank1_en(ib1_en),
    .bank1_we(ib1_we),
    .bank1_addr(ib1_addr),
    .bank1_wdata(ib1_wdata),
    .bank1_rdata(ib1_rdata)
  );

  // SRAMs
  sram_1024x32 rb0 (
    .clk(core_clk),
    .en(rb0_en),
    .we(rb0_we),
    .addr(rb0_addr),
    .wdata(rb0_wdata),
    .rdata(rb0_rdata)
  );

  sram_1024x32 rb1 (
    .clk(core_clk),
    .en(rb1_en),
    .we(rb1_we),
    .addr(rb1_addr),
    .wdata(rb1_wdata),
    .rdata(rb1_rdata)
  );

  sram_512x32 os0 (
    .clk(core_clk),
    .en(os0_en),
    .we(os0_we),
    .addr(os0_addr),
    .wdata(os0_wdata),
    .rdata(os0_rdata)
  );

  sram_512x32 os1 (
    .clk(core_clk),
    .en(os1_en),
    .we(os1_we),
    .addr(os1_addr),
    .wdata(os1_wdata),
    .rdata(os1_rdata)
  );

  sram_1024x32 ib0 (
    .clk(core_clk),
    .en(ib0_en),
    .we(ib0_we),
    .addr(ib0_addr),
    .wdata(ib0_wdata),
    .rdata(ib0_rdata)
  );

  sram_1024x32 ib1 (
    .clk(core_clk),
    .en(ib1_en),
    .we(ib1_we),
    .addr(ib1_addr),
    .wdata(ib1_wdata),
    .rdata(ib1_rdata)
  );

  sram_256x48 tt (
    .clk(core_clk),
    .en(tt_en),
    .we(tt_we),
    .addr(tt_addr),
    .wdata(tt_wdata),
    .rdata(tt_rdata)
  );

  sram_256x16 rt (
    .clk(core_clk),
    .en(rt_en),
    .we(rt_we),
    .addr(rt_addr),
    .wdata(rt_wdata),
    .rdata(rt_rdata)
  );

endmodule
