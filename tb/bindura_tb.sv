// Bindura-SRIO top-level testbench.
// The chip sits between a link partner, a host input and output model and an SPI master, and is
// driven at its pins only. A reference model written from the interface description predicts every
// packet on the link, every host output frame and every register, and each run ends with BENCH PASS
// or BENCH FAIL.
module bindura_tb;
  import bindura_ref_pkg::*;

  // ---------------------------------------------------------------------------------------------
  // Pins and clocks
  // ---------------------------------------------------------------------------------------------

  real core_period_ns = 10.0;
  real refclk_period_ns = 16.0;
  real hi_clk_period_ns = 20.0;

  logic CORE_CLK = 0;
  logic REFCLK = 0;
  logic RX_CLK = 0;
  logic HI_CLK = 0;
  // RESET_N starts high for one nanosecond, so that its fall at power-up is an edge that every
  // asynchronous reset in the chip sees, whatever state the simulation starts from
  logic RESET_N = 1;
  logic TEST_MODE = 0;
  logic HO_READY;
  logic [19:0] RX_DATA;
  logic [19:0] partner_rx_data;
  logic [19:0] TX_DATA;
  logic TX_CLK;
  logic [15:0] HI_DATA;
  logic HI_FRAME;
  logic HI_READY;
  logic [15:0] HO_DATA;
  logic HO_FRAME;
  logic HO_CLK;
  logic SPI_SCLK;
  logic SPI_CS_N;
  logic SPI_MOSI;
  logic SPI_MISO;

  bindura dut (
    .RX_DATA  (RX_DATA),
    .RX_CLK   (RX_CLK),
    .TX_DATA  (TX_DATA),
    .TX_CLK   (TX_CLK),
    .REFCLK   (REFCLK),
    .HI_DATA  (HI_DATA),
    .HI_FRAME (HI_FRAME),
    .HI_CLK   (HI_CLK),
    .HI_READY (HI_READY),
    .HO_DATA  (HO_DATA),
    .HO_FRAME (HO_FRAME),
    .HO_CLK   (HO_CLK),
    .HO_READY (HO_READY),
    .RESET_N  (RESET_N),
    .TEST_MODE(TEST_MODE),
    .CORE_CLK (CORE_CLK),
    .SPI_SCLK (SPI_SCLK),
    .SPI_CS_N (SPI_CS_N),
    .SPI_MOSI (SPI_MOSI),
    .SPI_MISO (SPI_MISO)
  );

  link_partner partner (
    .tx_clk (TX_CLK),
    .tx_data(TX_DATA),
    .rx_clk (RX_CLK),
    .rx_data(partner_rx_data)
  );

  // RX_DATA all zero is no valid code group, so the receiver cannot initialize while it is held
  bit rx_line_quiet = 0;

  assign RX_DATA = rx_line_quiet ? 20'd0 : partner_rx_data;

  host_input host_in (
    .hi_clk  (HI_CLK),
    .hi_data (HI_DATA),
    .hi_frame(HI_FRAME),
    .hi_ready(HI_READY)
  );

  host_output host_out (
    .ho_clk  (HO_CLK),
    .ho_data (HO_DATA),
    .ho_frame(HO_FRAME),
    .ho_ready(HO_READY)
  );

  spi_master spi (
    .sclk(SPI_SCLK),
    .cs_n(SPI_CS_N),
    .mosi(SPI_MOSI),
    .miso(SPI_MISO)
  );

  // Run selection comes first, since the clock phases follow the seed
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hi_period_ns=%f", hi_clk_period_ns));
    partner.trace = $test$plusargs("trace");
    void'($urandom(seed));
  end

  // Clocks start at random phases. RX_CLK alternates 7.999 and 8.000 ns half periods, so the
  // partner runs 62.5 ppm fast, inside the 100 ppm by which two serializer clocks may differ.
  initial begin
    #1;
    #($urandom_range(9000) / 1000.0);
    forever begin
      #(core_period_ns / 2.0);
      CORE_CLK = ~CORE_CLK;
    end
  end

  initial begin
    #1;
    #($urandom_range(15000) / 1000.0);
    forever begin
      #(refclk_period_ns / 2.0);
      REFCLK = ~REFCLK;
    end
  end

  initial begin
    #1;
    #($urandom_range(15000) / 1000.0);
    forever begin
      #7.999;
      RX_CLK = 1;
      #8.0;
      RX_CLK = 0;
    end
  end

  initial begin
    #1;
    #($urandom_range(19000) / 1000.0);
    forever begin
      #(hi_clk_period_ns / 2.0);
      HI_CLK = ~HI_CLK;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------------------------

  int errors = 0;
  real watchdog_us = 2000.0;
  longint core_cycles = 0;

  always @(posedge CORE_CLK)
    core_cycles++;

  function automatic void fail(input string text);
    errors++;
    $display("[%0t] BENCH ERROR %s: %s", $time, test_name, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $time, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + partner.errors + host_out.errors + spi.errors;
    note($sformatf("%s: %0d core cycles, %0d packets to the partner, %0d from it, %0d host output frames",
                   test_name, core_cycles, partner.bridge_packets_accepted, partner.accepted_by_bridge_total,
                   host_out.frames_total));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // TX_CLK is REFCLK forwarded through a short delay, so every rising TX_CLK edge comes while
  // REFCLK is still high. An inverted TX_CLK would still capture a clean stream in a zero-delay run.
  always @(posedge TX_CLK)
    if ($realtime > 2.0 && REFCLK !== 1'b1)
      fail("TX_CLK rose while REFCLK was low");

  initial begin
    #2;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------------------------------

  localparam int PARTNER_ID = 'h80;
  localparam int DISABLED_ID = 'h20;
  localparam int UNROUTED_ID = 'h30;
  localparam int FREE = 0;
  localparam int LIVE = 1;
  localparam int QUARANTINE = 2;

  function automatic int host_id(input int queue);
    return 'h10 + queue;
  endfunction

  bit model_on = 0;
  int serial = 0;

  // Registers as the model expects them. Every route entry is 0 (disabled) after RESET_N and
  // is kept through a core soft reset.
  logic [2:0] route_value[256];
  bit route_parity_bad[256];
  bit route_inject_pending = 0;
  realtime route_changed[256];
  bit route_before_routed[256];
  int route_before_queue[256];
  int txn_timeout = 'h100;
  int reset_count = 0;
  int count_low[16];
  int count_high[16];

  // Outbound: host frames posted and not yet seen at the partner
  packet out_by_key[string];
  packet out_order[4][$];
  int dropped_for_room = 0;

  // Transactions by ID, as seen on the link
  int tid_state[256];
  int tid_tag[256];
  realtime tid_accepted[256];
  realtime tid_quarantined[256];
  realtime tid_free_after[256];
  bit tid_parity_bad[256];
  bit tag_busy[256];
  int tag_next = 0;
  int timeouts_seen = 0;

  // Inbound: expected host output frames per ring (queue * 2 + response)
  packet ring[8][$];
  int reset_reports_expected = 0;
  bit reset_failure_tag[256];
  bit reset_failure_must[256];
  int parity_failures_expected = 0;
  realtime ho_ready_fell = -1.0e9;
  realtime ho_ready_rose = 0;

  // Partner requests waiting for the host's response, by TID; a core reset may lose them
  bit partner_waiting[256];
  bit partner_waiting_optional[256];
  int partner_tid_next = 0;

  // Responders and traffic generators
  bit partner_responds = 1;
  realtime partner_response_delay_ns = 300.0;
  packet partner_response_queue[$];
  bit silent_tid[256];
  bit host_responds = 1;
  int host_depth = 0;
  int partner_depth = 0;
  int host_mix = 0;
  int partner_mix = 0;
  int host_queue_rotor = 0;
  int partner_queue_rotor = 0;
  realtime reset_released = 0;
  int reset_windows = 0;

  // All descriptors are free after RESET_N; the count is a sizing choice between 16 and 48
  int descriptors = 32;

  bit spi_done = 0;
  int switch_destination = -1;
  realtime switch_from = 1.0e12;
  realtime switch_to = 1.0e12;
  bit partner_switch_stream = 0;

  function automatic void model_reset();
    route_inject_pending = 0;
    txn_timeout = 'h100;
    foreach (count_low[n]) begin
      count_low[n] = 0;
      count_high[n] = 0;
    end
  endfunction

  function automatic void model_cold_reset();
    model_reset();
    foreach (route_value[n]) begin
      route_value[n] = 0;
      route_parity_bad[n] = 0;
      route_changed[n] = -1.0e9;
    end
    reset_count = 0;
    out_by_key.delete();
    foreach (out_order[n])
      out_order[n].delete();
    foreach (ring[n])
      ring[n].delete();
    foreach (tid_state[n]) begin
      tid_state[n] = FREE;
      tid_parity_bad[n] = 0;
      tag_busy[n] = 0;
      reset_failure_tag[n] = 0;
      reset_failure_must[n] = 0;
      partner_waiting[n] = 0;
      partner_waiting_optional[n] = 0;
      silent_tid[n] = 0;
    end
    partner_response_queue.delete();
    reset_reports_expected = 0;
    parity_failures_expected = 0;
  endfunction

  function automatic void count(input int index, input int low = 1, input int high = -1);
    count_low[index] += low;
    count_high[index] += high < 0 ? low : high;
  endfunction

  function automatic realtime tick_ns();
    return 256.0 * core_period_ns;
  endfunction

  // Retry, not-accepted and link-response symbols that the partner sent after a time
  function automatic int requeues_after(input realtime from);
    int events;
    events = 0;
    for (int n = partner.requeue_times.size() - 1; n >= 0 && partner.requeue_times[n] >= from; n--)
      events++;
    return events;
  endfunction

  function automatic string out_key(input logic [31:0] words[$]);
    if (words.size() < 2)
      return "short";
    if (int'(words[0][19:16]) == int'(RESPONSE))
      return $sformatf("r%h_%h_%h", words[0][15:0], words[1][23:16], words.size() > 2 ? words[2] : 32'h0);
    if (words.size() < 3)
      return "short";
    return $sformatf("q%h_%h", words[0][19:0], words[2]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Outbound: host frames against what the partner accepted
  // ---------------------------------------------------------------------------------------------

  function automatic void host_frame_sent(input packet p);
    string key;
    if (p.length_error != 0 || p.header_length != 0 || p.malformed) begin
      count(CNT_FRAME_ERROR);
      if (p.needs_response())
        tag_busy[p.host_tag] = 0;
      return;
    end
    if (p.unpermitted)
      p.may_drop = 1;
    key = out_key(p.words);
    if (out_by_key.exists(key)) begin
      fail($sformatf("testbench posted two frames with key %s", key));
      return;
    end
    out_by_key[key] = p;
    if (!p.is_response())
      out_order[p.prio()].push_back(p);
  endfunction

  function automatic void outbound_arrived(input packet q);
    string key;
    packet p;
    int position;
    int tid;
    logic [31:0] expected;
    logic [31:0] mask;
    key = out_key(q.words);
    if (!out_by_key.exists(key)) begin
      fail($sformatf("packet on the link that the host never posted, or sent twice: %s key %s", q.text(), key));
      return;
    end
    p = out_by_key[key];
    out_by_key.delete(key);

    // Content, with the ackID, a response's priority and an allocated TID left to the rules below
    if (q.words.size() != p.words.size())
      fail($sformatf("packet %0d has %0d words, posted with %0d", p.serial, q.words.size(), p.words.size()));
    foreach (p.words[n]) begin
      if (n >= q.words.size())
        break;
      mask = 32'hFFFF_FFFF;
      if (n == 0)
        mask = p.is_response() ? 32'h003F_FFFF : 32'h07FF_FFFF;
      if (n == 1 && p.needs_response())
        mask = 32'hFF00_FFFF;
      expected = p.words[n];
      if ((q.words[n] & mask) != (expected & mask))
        fail($sformatf("packet %0d word %0d is %h, expected %h", p.serial, n, q.words[n], expected));
    end
    if (q.words[0][26:24] != 3'b0)
      fail($sformatf("packet %0d word 0 bits 26:24 set", p.serial));

    // Priority: requests keep theirs, a response may be promoted once per requeue, up to 3
    if (!p.is_response() && q.prio() != p.prio())
      fail($sformatf("request %0d sent at priority %0d, posted at %0d", p.serial, q.prio(), p.prio()));
    if (p.is_response() && (q.prio() < p.prio() || q.prio() > p.prio() + requeues_after(p.posted)))
      fail($sformatf("response %0d sent at priority %0d, posted at %0d with %0d requeues since", p.serial, q.prio(),
                     p.prio(), requeues_after(p.posted)));

    // Order: a request never passes an earlier request of its priority
    if (!p.is_response()) begin
      position = -1;
      foreach (out_order[p.prio()][n]) begin
        if (out_order[p.prio()][n] == p) begin
          position = n;
          break;
        end
      end
      for (int n = 0; n < position; n++) begin
        if (out_order[p.prio()][0].may_drop) begin
          dropped_for_room++;
          out_by_key.delete(out_key(out_order[p.prio()][0].words));
        end else begin
          fail($sformatf("request %0d passed request %0d of priority %0d", p.serial, out_order[p.prio()][0].serial,
                         p.prio()));
        end
        void'(out_order[p.prio()].pop_front());
      end
      if (position >= 0)
        void'(out_order[p.prio()].pop_front());
    end

    // Transaction IDs: a new request may only take an ID that is free
    if (p.needs_response()) begin
      tid = q.tid();
      if (tid_state[tid] == LIVE)
        fail($sformatf("request %0d got TID %0d, which is still in use", p.serial, tid));
      if (tid_state[tid] == QUARANTINE && $realtime < tid_free_after[tid])
        fail($sformatf("request %0d got TID %0d, still in quarantine", p.serial, tid));
      tid_state[tid] = LIVE;
      tid_tag[tid] = p.host_tag;
      tid_accepted[tid] = $realtime;
      tid_parity_bad[tid] = 0;
      if (partner_responds && !silent_tid[tid])
        queue_partner_response(q);
    end

    // A host response closes a partner request
    if (p.is_response()) begin
      tid = q.tid();
      if (!partner_waiting[tid])
        fail($sformatf("host response %0d for TID %0d, which the partner is not waiting for", p.serial, tid));
      partner_waiting[tid] = 0;
      partner_waiting_optional[tid] = 0;
    end
  endfunction

  function automatic void queue_partner_response(input packet request);
    packet r;
    int words;
    words = request.ftype() == int'(NREAD) ? int'(request.words[1][15:10]) + 1 : 0;
    r = make_packet(RESPONSE, request.prio() < 3 ? request.prio() + 1 : 3, request.source(), request.dest(),
                    request.tid(), words, serial++);
    r.posted = $realtime + partner.round_trip_ns + partner_response_delay_ns;
    partner_response_queue.push_back(r);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Inbound: partner packets accepted by the bridge, against the host output
  // ---------------------------------------------------------------------------------------------

  function automatic void inbound_accepted(input packet p);
    int destination;
    bit uncertain;
    bit either;
    if (p.modelled)
      return;
    p.modelled = 1;
    destination = p.dest();
    uncertain = p.sent_at < reset_released;
    if (p.needs_response() && !routed(p))
      partner_waiting[p.tid()] = 0;

    // A lookup that may have met a route write or a core reset could see either entry
    either = route_changed[destination] > p.sent_at - 1000.0 && route_before_routed[destination] != routed(p);
    if (either) begin
      uncertain = 1;
      if (!routed(p))
        expect_frame(p, route_before_queue[destination], 1);
    end

    if (!(p.ftype() inside {int'(NREAD), int'(NWRITE_R), int'(SWRITE), int'(RESPONSE)}) || p.words[0][21:20] != 2'b0) begin
      count(CNT_UNROUTED, uncertain ? 0 : 1, 1);
      return;
    end
    if (route_parity_bad[destination]) begin
      count(CNT_ROUTE_PARITY, uncertain ? 0 : 1, 1);
      return;
    end
    if (!route_value[destination][2]) begin
      count(CNT_DISABLED, uncertain ? 0 : 1, 1);
      return;
    end
    expect_frame(p, int'(route_value[destination][1:0]), uncertain);
  endfunction

  function automatic void expect_frame(input packet p, input int queue, input bit uncertain);
    int tid;
    packet e;
    e = new();
    e.words = p.words;
    e.serial = p.serial;
    e.sent_at = p.sent_at;
    e.ring = queue * 2 + (p.is_response() ? 1 : 0);
    e.kind = p.is_response() ? KIND_RESPONSE : KIND_REQUEST;
    e.may_drop = uncertain;
    if (p.is_response()) begin
      tid = p.tid();
      if (tid_state[tid] != LIVE) begin
        count(CNT_UNMATCHED, uncertain ? 0 : 1, 1);
        return;
      end
      if (tid_parity_bad[tid]) begin
        tid_state[tid] = QUARANTINE;
        tid_quarantined[tid] = $realtime;
        tid_free_after[tid] = tid_quarantined[tid] + txn_timeout * tick_ns();
        return;
      end
      e.host_tag = tid_tag[tid];
      tid_state[tid] = FREE;
      if (partner.hold_acks) begin
        tid_state[tid] = QUARANTINE;
        tid_quarantined[tid] = $realtime - partner.round_trip_ns - 2000.0;
        tid_free_after[tid] = tid_quarantined[tid] + txn_timeout * tick_ns();
      end
    end

    // A lookup that meets the route write in the routing run may see either queue
    if (p.dest() == switch_destination && p.sent_at >= switch_from && p.sent_at <= switch_to) begin
      packet twin;
      twin = new();
      twin.words = e.words;
      twin.serial = e.serial;
      twin.kind = e.kind;
      twin.may_drop = 1;
      twin.ring = e.ring ^ 6;
      e.may_drop = 1;
      ring[twin.ring].push_back(twin);
    end
    ring[e.ring].push_back(e);
  endfunction

  function automatic bit routed(input packet p);
    int destination;
    destination = p.dest();
    return p.ftype() inside {int'(NREAD), int'(NWRITE_R), int'(SWRITE), int'(RESPONSE)} && p.words[0][21:20] == 2'b0 &&
           !route_parity_bad[destination] && route_value[destination][2];
  endfunction

  function automatic void host_frame_arrived(input output_frame f);
    int index;
    int found;
    packet e;
    if (partner.trace)
      $display("[%0t] host <- %s header %h word 0 %h", $time, f.text(), f.header, f.words.size() ? f.words[0] : 32'h0);
    if (f.kind() == KIND_RESET) begin
      if (reset_reports_expected == 0)
        fail("reset report without a core reset");
      else
        reset_reports_expected--;
      if (f.header != 32'h3000_0000)
        fail($sformatf("reset report header %h", f.header));
      return;
    end
    if (f.kind() == KIND_FAILURE) begin
      failure_arrived(f);
      return;
    end

    index = f.queue() * 2 + f.kind();
    found = -1;
    foreach (ring[index][n]) begin
      if (frame_matches(f, ring[index][n])) begin
        found = n;
        break;
      end
      if (!ring[index][n].may_drop)
        break;
    end
    // The frame may come out before the partner has seen the acknowledgement
    if (found < 0) begin
      foreach (partner.unacked[n]) begin
        if (!partner.unacked[n].modelled && partner.unacked[n].dest() == f.words[0][15:8] &&
            partner.unacked[n].words.size() == f.words.size() && partner.unacked[n].words[0] == f.words[0] &&
            partner.unacked[n].words[1] == f.words[1]) begin
          inbound_accepted(partner.unacked[n]);
          break;
        end
      end
      foreach (ring[index][n]) begin
        if (frame_matches(f, ring[index][n])) begin
          found = n;
          break;
        end
        if (!ring[index][n].may_drop)
          break;
      end
    end
    if (found < 0) begin
      if (ring[index].size() > 0)
        fail($sformatf("host output frame %s, header %h, expected serial %0d first", f.text(), f.header,
                       ring[index][0].serial));
      else
        fail($sformatf("unexpected host output frame %s, header %h", f.text(), f.header));
      return;
    end
    for (int n = 0; n <= found; n++)
      e = ring[index].pop_front();

    if (f.kind() == KIND_REQUEST && f.started > ho_ready_fell + 4.0 * core_period_ns + 5.0 &&
        (ho_ready_rose < ho_ready_fell || f.started < ho_ready_rose))
      fail($sformatf("request frame started %0.1f ns after HO_READY fell", f.started - ho_ready_fell));

    if (f.kind() == KIND_RESPONSE)
      tag_busy[f.tag()] = 0;
    if (f.kind() == KIND_REQUEST && host_responds && e.needs_response())
      queue_host_response(e);
  endfunction

  function automatic bit frame_matches(input output_frame f, input packet e);
    logic [31:0] header;
    header = {2'(e.ring / 2), 2'(e.kind), 4'd0, 8'(e.kind == KIND_RESPONSE ? e.host_tag : 0), 8'd0,
              8'(e.words.size())};
    if (f.header != header || f.words.size() != e.words.size())
      return 0;
    foreach (e.words[n])
      if (f.words[n] != e.words[n])
        return 0;
    return 1;
  endfunction

  function automatic void failure_arrived(input output_frame f);
    int tid;
    realtime age;
    if (f.header[31:30] != 2'b0 || f.header[15:0] != 16'h0)
      fail($sformatf("failure frame header %h", f.header));
    case (f.cause())
      FAIL_TIMEOUT: begin
        tid = -1;
        foreach (tid_state[n])
          if (tid_state[n] == LIVE && tid_tag[n] == f.tag())
            tid = n;
        if (tid < 0) begin
          fail($sformatf("time-out report for tag %0d, which has no transaction in flight", f.tag()));
          return;
        end
        age = $realtime - tid_accepted[tid];
        if (age < txn_timeout * tick_ns() || age > (txn_timeout + 3) * tick_ns() + partner.round_trip_ns + 3000.0)
          fail($sformatf("TID %0d timed out %0.0f ns after the partner took it, time-out %0d ticks", tid, age,
                         txn_timeout));
        tid_state[tid] = QUARANTINE;
        tid_quarantined[tid] = tid_accepted[tid] + txn_timeout * tick_ns();
        tid_free_after[tid] = tid_quarantined[tid] + txn_timeout * tick_ns();
        tag_busy[f.tag()] = 0;
        timeouts_seen++;
        count(CNT_TXN_TIMEOUT);
      end
      FAIL_PARITY: begin
        if (parity_failures_expected == 0)
          fail($sformatf("parity failure report for tag %0d without an injected error", f.tag()));
        else
          parity_failures_expected--;
        foreach (tid_state[n]) begin
          if (tid_state[n] == LIVE && tid_tag[n] == f.tag()) begin
            tid_state[n] = QUARANTINE;
            tid_quarantined[n] = $realtime - 10000.0;
            tid_free_after[n] = tid_quarantined[n] + txn_timeout * tick_ns();
          end
        end
        tag_busy[f.tag()] = 0;
      end
      FAIL_RESET: begin
        if (!reset_failure_tag[f.tag()])
          fail($sformatf("core reset failure report for tag %0d, which had no transaction in flight", f.tag()));
        reset_failure_tag[f.tag()] = 0;
        reset_failure_must[f.tag()] = 0;
        tag_busy[f.tag()] = 0;
      end
      default: fail($sformatf("failure frame with cause %0d", f.cause()));
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------------------------

  function automatic int take_tag();
    for (int n = 0; n < 256; n++) begin
      tag_next = (tag_next + 1) % 256;
      if (!tag_busy[tag_next]) begin
        tag_busy[tag_next] = 1;
        return tag_next;
      end
    end
    return -1;
  endfunction

  // A host request; returns null when no host tag is free
  function automatic packet host_request(input int ftype, input int prio, input int words, input int queue);
    packet p;
    int tag;
    tag = 0;
    if (ftype == int'(NREAD) || ftype == int'(NWRITE_R)) begin
      tag = take_tag();
      if (tag < 0)
        return null;
    end
    p = make_packet(ftype, prio, PARTNER_ID, host_id(queue), 0, words, serial++);
    p.host_tag = tag;
    return p;
  endfunction

  function automatic void queue_host_response(input packet request);
    packet r;
    int words;
    words = request.ftype() == int'(NREAD) ? int'(request.words[1][15:10]) + 1 : 0;
    r = make_packet(RESPONSE, request.prio() < 3 ? request.prio() + 1 : 3, request.source(), request.dest(),
                    request.tid(), words, serial++);
    host_in.frame_queue.push_front(r);
  endfunction

  function automatic packet partner_request(input int ftype, input int prio, input int words, input int destination);
    packet p;
    int tid;
    tid = 0;
    if (ftype == int'(NREAD) || ftype == int'(NWRITE_R)) begin
      for (int n = 0; n < 256 && partner_waiting[partner_tid_next]; n++)
        partner_tid_next = (partner_tid_next + 1) % 256;
      if (partner_waiting[partner_tid_next])
        return null;
      tid = partner_tid_next;
      partner_waiting[tid] = 1;
      partner_waiting_optional[tid] = 0;
      partner_tid_next = (partner_tid_next + 1) % 256;
    end
    return make_packet(ftype, prio, destination, PARTNER_ID, tid, words, serial++);
  endfunction

  // Mixes by number. The default one has every request class and priorities 0 to 2. Mix 4 is the
  // workload's, where every packet that the bridge sends has at least 32 words before the CRC word,
  // the size from which line rate holds at 16 descriptors.
  function automatic packet next_host_frame();
    int choice;
    int queue;
    packet p;
    choice = $urandom_range(99);
    queue = host_queue_rotor;
    host_queue_rotor = (host_queue_rotor + 1) % 4;
    case (host_mix)
      1: p = host_request(SWRITE, 0, 20, queue);
      2: p = host_request(NWRITE_R, 0, 4, queue);
      3: p = host_request(SWRITE, 0, 1, queue);
      4: begin
        if (choice < 65)
          p = host_request(SWRITE, $urandom_range(2), 29 + $urandom_range(16), queue);
        else
          p = host_request(NWRITE_R, $urandom_range(1), 29 + $urandom_range(8), queue);
        if (p == null)
          p = host_request(SWRITE, 0, 33, queue);
      end
      default: begin
        if (choice < 60)
          p = host_request(SWRITE, $urandom_range(2), 32 + $urandom_range(16), queue);
        else if (choice < 90)
          p = host_request(NWRITE_R, $urandom_range(1), 32 + $urandom_range(8), queue);
        else
          p = host_request(NREAD, 0, 8 + $urandom_range(8), queue);
        if (p == null)
          p = host_request(SWRITE, 0, 36, queue);
      end
    endcase
    return p;
  endfunction

  function automatic packet next_partner_packet();
    int choice;
    int queue;
    packet p;
    choice = $urandom_range(99);
    queue = partner_queue_rotor;
    partner_queue_rotor = (partner_queue_rotor + 1) % 4;
    case (partner_mix)
      1: p = partner_request(SWRITE, 0, 20, host_id(queue));

      // No NWRITE_R, and reads of 30 words or more, so that the host's responses are 32 words and up
      2: begin
        if (choice < 70)
          p = partner_request(SWRITE, $urandom_range(2), 16 + $urandom_range(16), host_id(queue));
        else
          p = partner_request(NREAD, $urandom_range(1), 30 + $urandom_range(10), host_id(queue));
        if (p == null)
          p = partner_request(SWRITE, 0, 24, host_id(queue));
      end
      default: begin
        if (choice < 70)
          p = partner_request(SWRITE, $urandom_range(2), 16 + $urandom_range(16), host_id(queue));
        else if (choice < 85)
          p = partner_request(NWRITE_R, $urandom_range(1), 16, host_id(queue));
        else
          p = partner_request(NREAD, 0, 16, host_id(queue));
        if (p == null)
          p = partner_request(SWRITE, 0, 24, host_id(queue));
      end
    endcase
    return p;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model step, once a core cycle
  // ---------------------------------------------------------------------------------------------

  always @(posedge CORE_CLK) begin
    if (model_on) begin
      while (host_in.sent.size() > 0)
        host_frame_sent(host_in.sent.pop_front());
      while (partner.accepted_by_bridge.size() > 0)
        inbound_accepted(partner.accepted_by_bridge.pop_front());
      while (partner.from_bridge.size() > 0)
        outbound_arrived(partner.from_bridge.pop_front());
      while (host_out.frames.size() > 0)
        host_frame_arrived(host_out.frames.pop_front());
      while (partner_response_queue.size() > 0 && partner_response_queue[0].posted <= $realtime)
        partner.send_queue.push_back(partner_response_queue.pop_front());
      while (host_in.frame_queue.size() < host_depth)
        host_in.frame_queue.push_back(next_host_frame());
      while (partner.send_queue.size() < partner_depth)
        partner.send_queue.push_back(next_partner_packet());
    end
  end

  always @(negedge HO_READY)
    ho_ready_fell = $realtime;

  always @(posedge HO_READY)
    ho_ready_rose = $realtime;

  // RESET_N into the SPI domain
  // The SPI domain has no reset synchronizer. It relies on RESET_N being released between
  // transfers, so that the edge that raises a request (the 16th of a read, the 48th of a write) is
  // at least the 16th SPI_SCLK edge after the release.
  int sclk_edges_since_release = 1000;
  int sclk_edges_in_transfer = 0;
  bit transfer_is_read = 0;

  always @(posedge RESET_N)
    sclk_edges_since_release = 0;

  always @(negedge SPI_CS_N)
    sclk_edges_in_transfer = 0;

  always @(posedge SPI_SCLK) begin
    if (sclk_edges_since_release < 1000)
      sclk_edges_since_release++;
    if (!SPI_CS_N) begin
      sclk_edges_in_transfer++;
      if (sclk_edges_in_transfer == 1)
        transfer_is_read = SPI_MOSI;
      if (RESET_N && (sclk_edges_in_transfer == (transfer_is_read ? 16 : 48)))
        assert (sclk_edges_since_release >= 16)
        else $error("SPI request raised %0d SPI_SCLK edges after RESET_N rose", sclk_edges_since_release);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SPI access
  // ---------------------------------------------------------------------------------------------

  task automatic spi_write(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    logic [7:0] turnaround;
    spi.transfer(0, address, data, ignored, turnaround);
    if (address >= REG_ROUTE && address < REG_ROUTE + 256 && !core_in_reset()) begin
      route_before_routed[address - REG_ROUTE] = !route_parity_bad[address - REG_ROUTE] &&
          route_value[address - REG_ROUTE][2];
      route_before_queue[address - REG_ROUTE] = int'(route_value[address - REG_ROUTE][1:0]);
      route_changed[address - REG_ROUTE] = $realtime;
      route_value[address - REG_ROUTE] = data[2:0];
      route_parity_bad[address - REG_ROUTE] = route_inject_pending;
      route_inject_pending = 0;
    end
    if (address == REG_CONTROL) begin
      if (data[2])
        route_inject_pending = 1;
    end
    if (address == REG_TXN_TIMEOUT)
      txn_timeout = int'(data[15:0]);
    if (address >= REG_COUNTER && address < REG_COUNTER + 16) begin
      count_low[address - REG_COUNTER] = 0;
      count_high[address - REG_COUNTER] = 0;
    end
  endtask

  task automatic spi_read(input int address, output logic [31:0] data);
    logic [7:0] turnaround;
    spi.transfer(1, address, 32'h0, data, turnaround);
    if (turnaround !== 8'h00)
      fail($sformatf("SPI read of %h: turnaround byte %h", address, turnaround));
  endtask

  task automatic spi_expect(input int address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // The core soft reset is timed by the bench only as a window: from the write's last bit to
  // 64 cycles and the synchronizers later
  realtime core_reset_from = -1.0e9;
  realtime core_reset_to = -1.0e9;

  function automatic bit core_in_reset();
    return $realtime >= core_reset_from && $realtime <= core_reset_to;
  endfunction

  task automatic write_route(input int destination, input int queue, input bit enable);
    spi_write(REG_ROUTE + destination, {29'd0, enable, 2'(queue)});
  endtask

  task automatic setup_routes();
    for (int queue = 0; queue < 4; queue++)
      write_route(host_id(queue), queue, 1);
  endtask

  // Route entry as read over SPI: parity in bit 15, bit 16 set when the parity check fails
  function automatic logic [31:0] route_readback(input int destination);
    return {15'd0, route_parity_bad[destination], ^route_value[destination] ^ route_parity_bad[destination], 12'd0,
            route_value[destination]};
  endfunction

  task automatic check_host_routes();
    for (int queue = 0; queue < 4; queue++)
      spi_expect(REG_ROUTE + host_id(queue), route_readback(host_id(queue)));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int n = 0; n < 16; n++) begin
      spi_read(REG_COUNTER + n, value);
      if (int'(value) < count_low[n] || int'(value) > count_high[n])
        fail($sformatf("counter %0d (%h) reads %0d, expected %0d to %0d", n, REG_COUNTER + n, value, count_low[n],
                       count_high[n]));
    end
  endtask

  // Idle link: everything accepted both ways, ackIDs agree with the partner's
  task automatic check_status_idle();
    logic [31:0] value;
    spi_read(REG_STATUS, value);
    if (value[2:0] !== 3'b001)
      fail($sformatf("STATUS %h: link up, input and output error stopped should read 1, 0, 0", value));
    if (int'(value[8:4]) != partner.expected_ackid)
      fail($sformatf("STATUS next ackID %0d, the partner expects %0d", value[8:4], partner.expected_ackid));
    if (value[13:9] !== value[8:4])
      fail($sformatf("STATUS oldest unaccepted %0d with nothing outstanding, next %0d", value[13:9], value[8:4]));
    if (int'(value[18:14]) != partner.next_ackid)
      fail($sformatf("STATUS expected ackID %0d, the partner's next is %0d", value[18:14], partner.next_ackid));
    if (int'(value[25:19]) != descriptors)
      fail($sformatf("STATUS free descriptors %0d with nothing queued, %0d after reset", value[25:19], descriptors));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bring-up and drain
  // ---------------------------------------------------------------------------------------------

  int rx_bit_slip = 0;

  task automatic chip_reset(input real low_ns = 400.0);
    if ($realtime == 0.0)
      #1ns;
    RESET_N = 0;
    partner.set_bit_slip(rx_bit_slip);
    partner.receive_enable = 0;
    partner.traffic_enable = 0;
    host_out.enable = 0;
    host_in.enable = 0;
    #(low_ns);
    RESET_N = 1;
    reset_released = $realtime;
    model_cold_reset();
    mark_link_counts();
    reset_windows++;
    partner.receive_reset();
    partner.transmit_reset();
    partner.send_queue.delete();
    partner.from_bridge.delete();
    partner.accepted_by_bridge.delete();
    host_in.frame_queue.delete();
    host_in.sent.delete();
    host_out.frames.delete();
    if (host_in.in_frame)
      host_in.current_packet.may_drop = 1;
    #(10 * core_period_ns);
    partner.receive_enable = 1;
    host_out.enable = 1;
    host_in.enable = 1;
    model_on = 1;
  endtask

  task automatic read_descriptors();
    logic [31:0] value;
    spi_read(REG_STATUS, value);
    descriptors = int'(value[25:19]);
    note($sformatf("%0d descriptors", descriptors));
    if (descriptors < 16 || descriptors > 48)
      fail($sformatf("STATUS shows %0d free descriptors after reset, outside 16 to 48", descriptors));
    if (value[2:1] !== 2'b00)
      fail($sformatf("STATUS %h after reset: error stopped", value));
  endtask

  task automatic wait_link(input real limit_us = 20.0);
    realtime start;
    start = $realtime;
    while (!partner.lane_initialized && $realtime - start < limit_us * 1000.0)
      #100;
    if (!partner.lane_initialized)
      fail("no idle slots from the bridge");
    #1000;
    read_descriptors();
    partner.traffic_enable = 1;
  endtask

  task automatic bring_up(input bit routes = 1);
    chip_reset();
    wait_link();
    spi_expect(REG_ID, ID_VALUE);
    if (routes)
      setup_routes();
  endtask

  function automatic int outstanding(input bit report);
    int left;
    left = 0;
    foreach (out_by_key[key]) begin
      if (!out_by_key[key].may_drop) begin
        left++;
        if (report)
          fail($sformatf("host frame never reached the partner: %s", out_by_key[key].text()));
      end
    end
    foreach (ring[n]) begin
      foreach (ring[n][m]) begin
        if (!ring[n][m].may_drop) begin
          left++;
          if (report)
            fail($sformatf("expected host output frame never came: ring %0d %s", n, ring[n][m].text()));
        end
      end
    end
    foreach (tid_state[n]) begin
      if (tid_state[n] == LIVE && !silent_tid[n]) begin
        left++;
        if (report)
          fail($sformatf("transaction %0d (tag %0d) never completed", n, tid_tag[n]));
      end
      if (partner_waiting[n] && !partner_waiting_optional[n]) begin
        left++;
        if (report)
          fail($sformatf("partner request with TID %0d never got its response", n));
      end
      if (reset_failure_must[n]) begin
        left++;
        if (report)
          fail($sformatf("no core reset failure report for tag %0d", n));
      end
    end
    left += partner.send_queue.size() + partner.unacked.size() + partner_response_queue.size() + partner.ack_queue.size();
    left += host_in.frame_queue.size() + reset_reports_expected + parity_failures_expected;
    if (report && partner.send_queue.size() + partner.unacked.size() > 0)
      fail($sformatf("partner still holds %0d packets", partner.send_queue.size() + partner.unacked.size()));
    if (report && host_in.frame_queue.size() > 0)
      fail($sformatf("host still holds %0d frames", host_in.frame_queue.size()));
    if (report && reset_reports_expected > 0)
      fail("reset report missing");
    if (report && parity_failures_expected > 0)
      fail("parity failure report missing");
    return left;
  endfunction

  task automatic drain(input real limit_us = 100.0);
    realtime start;
    host_depth = 0;
    partner_depth = 0;
    start = $realtime;
    while (outstanding(0) > 0 && $realtime - start < limit_us * 1000.0)
      #500;
    #2000;
    void'(outstanding(1));
    if (dropped_for_room > 0)
      note($sformatf("%0d unpermitted host frames dropped", dropped_for_room));
  endtask

  task automatic end_checks();
    foreach (out_by_key[key])
      if (out_by_key[key].may_drop)
        dropped_for_room++;
    out_by_key.delete();
    count(CNT_FRAME_DROP, reset_windows > 1 ? 0 : dropped_for_room, dropped_for_room);
    dropped_for_room = 0;
    check_status_idle();
    check_counters();
  endtask

  // Link counts that the partner keeps, against the bridge's counters
  int mark_retries_sent = 0;
  int mark_retries_received = 0;
  int mark_rejects_sent = 0;

  function automatic void mark_link_counts();
    mark_retries_sent = partner.retries_sent - partner.retries_corrupted;
    mark_retries_received = partner.retries_received;
    mark_rejects_sent = partner.rejects_sent;
  endfunction

  function automatic void sync_link_counts();
    count(CNT_RETRY_RECEIVED, partner.retries_sent - partner.retries_corrupted - mark_retries_sent);
    count(CNT_RETRY_SENT, partner.retries_received - mark_retries_received);
    count(CNT_NOT_ACCEPTED, partner.rejects_sent - mark_rejects_sent);
    mark_link_counts();
  endfunction

  task automatic finish_checks();
    sync_link_counts();
    end_checks();
  endtask

  // Core soft reset as the model sees it: the write lands at the end of the transfer
  function automatic void model_core_reset();
    realtime now;
    now = $realtime;
    reset_windows++;
    if (host_in.in_frame)
      host_in.current_packet.may_drop = 1;
    core_reset_from = now;
    core_reset_to = now + 70.0 * core_period_ns + 200.0;
    reset_count++;
    model_reset();
    mark_link_counts();
    reset_reports_expected++;

    // A partner packet cut by the reset leaves the expected ackID where it was, so the partner's
    // next packet may arrive with an unexpected ackID
    count(CNT_ACKID, 0, 1);
    foreach (tid_state[n]) begin
      if (tid_state[n] == LIVE) begin
        reset_failure_tag[tid_tag[n]] = 1;
        reset_failure_must[tid_tag[n]] = 1;
        tid_state[n] = QUARANTINE;
        tid_quarantined[n] = now;
        tid_free_after[n] = tid_quarantined[n] + txn_timeout * tick_ns();
      end
    end
    foreach (out_by_key[key]) begin
      out_by_key[key].may_drop = 1;
      if (out_by_key[key].needs_response())
        reset_failure_tag[out_by_key[key].host_tag] = 1;
    end
    foreach (host_in.frame_queue[n])
      if (host_in.frame_queue[n].needs_response())
        reset_failure_tag[host_in.frame_queue[n].host_tag] = 1;
    foreach (host_in.sent[n])
      if (host_in.sent[n].needs_response())
        reset_failure_tag[host_in.sent[n].host_tag] = 1;
    if (host_in.in_frame && host_in.current_packet.needs_response())
      reset_failure_tag[host_in.current_packet.host_tag] = 1;

    // A response still in the inbound buffer is lost, and its transaction may be reported instead
    foreach (ring[n])
      foreach (ring[n][m]) begin
        ring[n][m].may_drop = 1;
        if (ring[n][m].kind == KIND_RESPONSE)
          reset_failure_tag[ring[n][m].host_tag] = 1;
      end
    for (int n = 0; n < 256; n++)
      if (partner_waiting[n])
        partner_waiting_optional[n] = 1;
    reset_released = core_reset_to;
  endfunction

  // Frames posted before the reset may go either way until it is over
  task automatic soft_reset_core();
    host_out.tolerate_cut = 1;
    spi_write(REG_SOFT_RESET, 32'h1);
    model_core_reset();
    #(core_reset_to - $realtime);
  endtask

  // Outbound only, for sweeps that reset the whole chip: host frames to the partner
  function automatic void post_host_stream(input int frames, input int words);
    for (int n = 0; n < frames; n++)
      host_in.frame_queue.push_back(host_request(SWRITE, 0, words, n % 4));
  endfunction

  // Replay bound at the pins. link_rx decodes the retry at most 18 cycles after it reaches RX_DATA
  // and the first word is in the transmit crossing 8 cycles later. Ahead of it on the line may be up
  // to 16 words of the packet under way in the crossing, then the stomp, restart-from-retry and
  // start-of-packet symbols, and the lane adds two slots.
  function automatic real replay_bound_ns();
    return (18 + 8) * core_period_ns + (16 + 3 + 2) * 32.0;
  endfunction

  task automatic check_replay_bound();
    note($sformatf("replay from packet-retry at RX_DATA to the first repeated word on TX_DATA: %0d measured, %0.1f to %0.1f ns, bound %0.1f ns",
                   partner.retry_replays_measured, partner.retry_to_word_min, partner.retry_to_word_max,
                   replay_bound_ns()));
    if (partner.retry_replays_measured == 0)
      fail("no replay was measured");
    if (partner.retry_to_word_max > replay_bound_ns())
      fail($sformatf("replay took %0.1f ns at the pins, bound %0.1f ns", partner.retry_to_word_max, replay_bound_ns()));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------------

  // Sustained traffic both ways at the round trip R of 149 slots, with every 64th packet retried.
  // The window is long enough to hold several retries.
  task automatic test_workload();
    realtime start;
    real cycles;
    real out_figure;
    real in_figure;
    int retries_before;
    int retries_in_window;
    watchdog_us = 700.0;
    bring_up();
    partner.retry_one_in = 64;
    host_mix = 4;
    partner_mix = 2;
    host_depth = 6;
    partner_depth = 6;
    #40us;

    partner.clear_counts();
    host_in.cycles_held = 0;
    retries_before = partner.retries_sent;
    start = $realtime;
    #300us;
    retries_in_window = partner.retries_sent - retries_before;
    cycles = ($realtime - start) / core_period_ns;
    out_figure = cycles / real'(partner.out_slots_used + partner.out_slots_compensation);
    in_figure = cycles / real'(partner.in_slots_used + partner.in_slots_compensation);
    $display("FIGURE out_cycles_per_word %0.4f", out_figure);
    $display("FIGURE in_cycles_per_word %0.4f", in_figure);
    note($sformatf("window %0.0f core cycles; TX_DATA slots: %0d used, %0d clock compensation; idle %0d window full, %0d awaiting link-response, %0d nothing ready (%0d of them retry stopped)",
                   cycles, partner.out_slots_used, partner.out_slots_compensation, partner.out_idle_window_full,
                   partner.out_idle_link_response, partner.out_idle_nothing, partner.out_idle_after_retry));
    if (partner.out_idle_nothing > 0)
      note($sformatf("during the idle slots with nothing ready, %0.1f packets on average awaited their acknowledgement",
                     real'(partner.out_idle_awaiting_ack) / real'(partner.out_idle_nothing)));
    note($sformatf("RX_DATA slots: %0d used, %0d clock compensation; idle %0d window full, %0d awaiting link-response, %0d nothing ready",
                   partner.in_slots_used, partner.in_slots_compensation, partner.in_idle_window_full,
                   partner.in_idle_link_response, partner.in_idle_nothing));
    note($sformatf("retries by the partner %0d in the window, %0d in all; by the bridge %0d", retries_in_window,
                   partner.retries_sent, partner.retries_received));
    if (retries_in_window == 0)
      fail("no packet-retry fell inside the measurement window");
    note($sformatf("the host held a ready frame for want of permission in %0d of %0.0f HI_CLK cycles", host_in.cycles_held,
                   ($realtime - start) / hi_clk_period_ns));
    if (out_figure > 3.2)
      note("out_cycles_per_word misses its goal of 3.2");
    if (in_figure > 3.2)
      note("in_cycles_per_word misses its goal of 3.2");

    drain(80.0);
    finish_checks();
  endtask

  // Packet-retry landing on every slot of the packet under way, on a response and on the close of
  // the next packet, and the replay bound
  task automatic test_retry();
    packet request;
    watchdog_us = 650.0;
    bring_up();
    partner.round_trip_ns = 600.0;
    host_mix = 1;
    host_depth = 4;
    #4us;
    for (int slot = 0; slot < 26; slot++) begin
      partner.round_trip_ns = 600.0 + 32.0 * slot;
      partner.order_retry_at_packet.push_back(partner.bridge_packet_index + 2);
      #3us;
    end

    // A response among retried requests goes out promoted, ahead of them
    partner.round_trip_ns = 800.0;
    request = partner_request(NREAD, 0, 8, host_id(1));
    partner.send_queue.push_back(request);
    partner.retry_priority0 = 1;
    #10us;
    partner.retry_priority0 = 0;
    #4us;
    check_replay_bound();

    // A quiet link, where a retried packet is followed by a short one at delays swept over the
    // retry's arrival, so that the retry meets the second packet while it is being written and closed
    host_depth = 0;
    partner.round_trip_ns = 600.0;
    #4us;
    for (int step = 0; step < 60; step++) begin
      partner.order_retry_at_packet.push_back(partner.bridge_packet_index + 1);
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 2, 0));
      #(560.0 + 7.0 * step);
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 2, 1));
      #3us;
    end
    drain(60.0);
    finish_checks();
  endtask

  // Not-accepted at every point of a packet, CRC and code errors both ways, time-out
  task automatic test_not_accepted();
    int causes[8];
    watchdog_us = 500.0;
    bring_up();
    partner.round_trip_ns = 600.0;
    host_mix = 1;
    host_depth = 4;
    partner_mix = 1;
    partner_depth = 2;
    #4us;
    for (int slot = 0; slot < 26; slot += 2) begin
      partner.round_trip_ns = 600.0 + 32.0 * slot;
      partner.order_reject_at_packet.push_back(partner.bridge_packet_index + 2);
      #4us;
    end
    partner.round_trip_ns = 600.0;
    foreach (causes[n])
      causes[n] = partner.rejects_received_cause[n];

    // Errors on packets and symbols from the partner
    partner.tolerate_sequence = 1;
    partner.corrupt_next_packet_crc = 1;
    count(CNT_CRC16);
    #6us;
    partner.corrupt_next_sop = 1;
    count(CNT_CRC5);
    #6us;
    partner.code_error_next_packet = 1;
    count(CNT_CODE, 1, 4);
    #6us;
    partner.wrong_ackid_next_packet = 1;
    count(CNT_ACKID);
    #6us;
    partner.stomp_next_packet = 1;
    #6us;
    partner.tolerate_sequence = 0;
    if (count_low[CNT_ACKID] == count_high[CNT_ACKID])
      spi_expect(REG_COUNTER + CNT_ACKID, count_low[CNT_ACKID]);
    else
      fail("ACKID_ERRORS is not known exactly after the wrong ackID");
    if (partner.rejects_received_cause[CAUSE_PACKET_CRC] != causes[CAUSE_PACKET_CRC] + 1)
      fail("no packet-not-accepted with cause 3 for a bad CRC-16");
    if (partner.rejects_received_cause[CAUSE_SYMBOL_CRC] != causes[CAUSE_SYMBOL_CRC] + 1)
      fail("no packet-not-accepted with cause 2 for a bad CRC-5");
    if (partner.rejects_received_cause[CAUSE_CODE] < causes[CAUSE_CODE] + 1)
      fail("no packet-not-accepted with cause 4 for a code error");
    if (partner.rejects_received_cause[CAUSE_ACKID] != causes[CAUSE_ACKID] + 1)
      fail("no packet-not-accepted with cause 1 for a wrong ackID");

    // Errors on the bridge's packets and symbols, as the partner reports them
    partner.order_reject_cause = CAUSE_PACKET_CRC;
    partner.order_reject_at_packet.push_back(partner.bridge_packet_index + 1);
    #6us;
    partner.order_reject_cause = CAUSE_SYMBOL_CRC;
    partner.order_reject_at_packet.push_back(partner.bridge_packet_index + 1);
    #6us;
    partner.order_reject_cause = CAUSE_OTHER;

    // A lost acknowledgement on a quiet link: the bridge times out and asks with link-request
    host_depth = 0;
    partner_depth = 0;
    spi_write(REG_LINK_TIMEOUT, 32'd400);
    #10us;
    partner.discard_acks = 1;
    host_in.frame_queue.push_back(host_request(SWRITE, 1, 6, 2));
    #3us;
    partner.discard_acks = 0;
    count(CNT_LINK_TIMEOUT);
    #8us;
    spi_write(REG_LINK_TIMEOUT, 32'h2000);
    host_depth = 4;
    partner_depth = 2;

    // A corrupted acknowledgement: the next one shows a gap, or the bridge times out
    spi_write(REG_LINK_TIMEOUT, 32'd800);
    partner.drop_next_ack = 1;
    partner.tolerate_sequence = 1;
    count(CNT_CRC5);
    count(CNT_ACKID, 0, 1);
    count(CNT_LINK_TIMEOUT, 0, 1);
    #15us;
    partner.tolerate_sequence = 0;
    spi_write(REG_LINK_TIMEOUT, 32'h2000);
    drain(80.0);
    finish_checks();
  endtask

  // Disabled and unrouted destinations, route parity, and a route changed under traffic
  task automatic test_routing();
    packet p;
    logic [31:0] value;
    watchdog_us = 500.0;
    bring_up();
    partner.round_trip_ns = 800.0;
    write_route(DISABLED_ID, 1, 0);
    partner.send_queue.push_back(partner_request(SWRITE, 0, 4, DISABLED_ID));
    partner.send_queue.push_back(partner_request(SWRITE, 1, 4, UNROUTED_ID));
    p = partner_request(SWRITE, 0, 4, host_id(2));
    p.words[0][19:16] = 4'd9;
    partner.send_queue.push_back(p);
    p = partner_request(SWRITE, 0, 4, host_id(2));
    p.words[0][21:20] = 2'd1;
    partner.send_queue.push_back(p);
    partner.send_queue.push_back(partner_request(SWRITE, 2, 6, host_id(3)));
    #5us;

    // Route parity: the entry written after the injection fails its check
    spi_write(REG_CONTROL, 32'h5);
    spi_expect(REG_CONTROL, 32'h1);
    write_route('h15, 2, 1);
    spi_read(REG_ROUTE + 'h15, value);
    if (value[16] !== 1'b1 || value[2:0] !== 3'b110)
      fail($sformatf("route entry with injected parity error reads %h", value));
    partner.send_queue.push_back(partner_request(SWRITE, 0, 4, 'h15));
    p = partner_request(NWRITE_R, 1, 4, 'h15);
    partner.send_queue.push_back(p);
    #5us;
    partner_waiting[p.tid()] = 0;
    write_route('h15, 2, 1);
    spi_expect(REG_ROUTE + 'h15, 32'h0000_0006);
    partner.send_queue.push_back(partner_request(SWRITE, 0, 4, 'h15));

    // Route table reads
    for (int queue = 0; queue < 4; queue++) begin
      value = {16'd0, ^(3'b100 | 3'(queue)), 12'd0, 3'b100 | 3'(queue)};
      spi_expect(REG_ROUTE + host_id(queue), value);
    end
    spi_expect(REG_ROUTE + DISABLED_ID, 32'h0000_8001);
    spi_expect(REG_ROUTE + UNROUTED_ID, 32'h0);

    // Malformed host frames are dropped and counted
    p = host_request(SWRITE, 0, 4, 0);
    p.length_error = 2;
    host_in.frame_queue.push_back(p);
    p = host_request(SWRITE, 0, 4, 1);
    p.length_error = -2;
    host_in.frame_queue.push_back(p);
    p = host_request(SWRITE, 1, 4, 2);
    p.header_length = 70;
    host_in.frame_queue.push_back(p);
    p = host_request(SWRITE, 0, 0, 3);
    void'(p.words.pop_back());
    p.malformed = 1;
    host_in.frame_queue.push_back(p);
    p = host_request(SWRITE, 0, 4, 0);
    p.words[0][19:16] = 4'd9;
    p.malformed = 1;
    host_in.frame_queue.push_back(p);
    host_in.frame_queue.push_back(host_request(SWRITE, 0, 4, 1));
    #4us;

    // Traffic to one destination while its entry moves from queue 1 to queue 2
    write_route('h16, 1, 1);
    switch_destination = 'h16;
    partner_switch_stream = 1;
    #6us;
    switch_from = $realtime + 3000.0;
    switch_to = $realtime + 6000.0;
    write_route('h16, 2, 1);
    #6us;
    partner_switch_stream = 0;
    #2us;
    drain(60.0);
    finish_checks();
  endtask

  always @(posedge CORE_CLK)
    if (partner_switch_stream && partner.send_queue.size() < 3)
      partner.send_queue.push_back(partner_request(SWRITE, 0, 8, switch_destination));

  // Time-out, late response, response while the request waits for acceptance, parity, dropped
  // requests, 256 IDs
  task automatic test_transactions();
    packet p;
    int tids_seen;
    int posted;
    watchdog_us = 900.0;
    bring_up();
    partner.round_trip_ns = 800.0;
    spi_write(REG_TXN_TIMEOUT, 32'd4);

    // Four requests the partner never answers
    partner_responds = 0;
    for (int n = 0; n < 4; n++)
      host_in.frame_queue.push_back(host_request(NWRITE_R, n % 2, 4, n));
    #((4 + 3) * tick_ns() + 8000.0);
    if (timeouts_seen != 4)
      fail($sformatf("%0d time-out reports for 4 silent requests", timeouts_seen));

    // Their answers arrive late and are discarded
    foreach (tid_state[n])
      if (tid_state[n] == QUARANTINE)
        partner.send_queue.push_back(make_packet(RESPONSE, 1, host_id(0), PARTNER_ID, n, 0, serial++));
    #5us;
    partner_responds = 1;

    // A response that overtakes its own acceptance is delivered, and the ID is quarantined
    partner.hold_acks = 1;
    partner_response_delay_ns = 100.0;
    host_in.frame_queue.push_back(host_request(NWRITE_R, 0, 4, 1));
    #(6 * tick_ns());
    partner.hold_acks = 0;
    partner_response_delay_ns = 300.0;
    foreach (tid_state[n])
      if (tid_state[n] == LIVE)
        tid_accepted[n] = $realtime;
    #5us;

    // The same while a second request takes its transaction ID, its frame moved on by 1.1 core
    // cycles at each step across the commit of the first one's response, which comes about 2.07 us
    // after the first request takes its ID
    for (int step = 0; step < 36; step++) begin
      partner.hold_acks = 1;
      partner_response_delay_ns = 100.0;
      host_in.frame_queue.push_back(host_request(NWRITE_R, 0, 4, 1));
      #(1700.0 + 11.0 * step);
      host_in.frame_queue.push_back(host_request(NWRITE_R, 0, 4, 2));
      #4us;
      partner.hold_acks = 0;
      partner_response_delay_ns = 300.0;
      foreach (tid_state[n])
        if (tid_state[n] == LIVE)
          tid_accepted[n] = $realtime;
      #2us;
    end

    // Injected parity error on the next transaction table write, found by the time-out check
    partner_responds = 0;
    partner.hold_acks = 1;
    spi_write(REG_CONTROL, 32'h3);
    parity_failures_expected = 1;
    count(CNT_TXN_PARITY);
    host_in.frame_queue.push_back(host_request(NWRITE_R, 0, 4, 2));
    #(4 * tick_ns() + 3000.0);
    partner.hold_acks = 0;
    #5us;
    partner_responds = 1;

    // Requests whose HI_FRAME ends after or before the stated length are dropped once admitted, and
    // their transaction IDs must come back for the check below
    p = host_request(NWRITE_R, 0, 4, 1);
    p.length_error = 2;
    host_in.frame_queue.push_back(p);
    p = host_request(NWRITE_R, 1, 4, 2);
    p.length_error = -2;
    host_in.frame_queue.push_back(p);
    #3us;

    // Quarantines run out, then every one of the 256 IDs is taken at once
    #((2 * 4 + 4) * tick_ns());
    spi_write(REG_TXN_TIMEOUT, 32'hFFFF);
    partner_responds = 0;
    posted = 0;
    for (int n = 0; n < 256; n++) begin
      p = host_request(NWRITE_R, 0, 1, n % 4);
      if (p == null)
        break;
      host_in.frame_queue.push_back(p);
      posted++;
    end

    // The last few go without permission, which withdraws while room for frames in flight is kept
    #100us;
    host_in.obey_ready = 0;
    wait (host_in.frame_queue.size() == 0);
    host_in.obey_ready = 1;
    #10us;
    tids_seen = 0;
    foreach (tid_state[n])
      if (tid_state[n] == LIVE)
        tids_seen++;
    if (tids_seen != 256)
      fail($sformatf("%0d transaction IDs in use with %0d requests posted, expected 256 (%0d sent and not seen on the link)",
                     tids_seen, posted, out_by_key.num()));

    // One more request, with a host tag used twice, must wait for a free ID
    p = make_packet(NWRITE_R, 0, PARTNER_ID, host_id(0), 0, 1, serial++);
    host_in.frame_queue.push_back(p);
    #10us;
    if (host_in.frame_queue.size() == 0)
      fail("the 257th request was permitted with every transaction ID in use");
    partner_responds = 1;
    foreach (tid_state[n])
      if (tid_state[n] == LIVE)
        partner.send_queue.push_back(make_packet(RESPONSE, 1, host_id(0), PARTNER_ID, n, 0, serial++));
    #40us;
    drain(100.0);
    finish_checks();
  endtask

  // R1, S3 and S1: responses always pass requests
  task automatic test_deadlock();
    packet request;
    realtime start;
    int seen_code;
    watchdog_us = 600.0;
    bring_up();
    partner.round_trip_ns = 1000.0;

    // The partner retries every priority-0 packet while the host answers a partner request
    partner.retry_priority0 = 1;
    for (int n = 0; n < 40; n++)
      host_in.frame_queue.push_back(host_request(NWRITE_R, 0, 8, n % 4));
    #10us;
    request = partner_request(NREAD, 0, 4, host_id(0));
    partner.send_queue.push_back(request);
    start = $realtime;
    seen_code = 0;
    while (partner_waiting[request.tid()] && $realtime - start < 30000.0) begin
      @(posedge HI_CLK);
      if (host_in.permission == PERMIT_RESPONSES)
        seen_code = 1;
    end
    if (partner_waiting[request.tid()])
      fail("R1: the host's response did not get through while the partner retried every priority-0 packet");
    if (!seen_code)
      fail("HI_READY never admitted responses only while the requests were stuck");
    partner.retry_priority0 = 0;
    #30us;

    // Responses pass requests in the inbound queues while HO_READY is low
    host_out.ho_ready = 0;
    for (int n = 0; n < 12; n++)
      partner.send_queue.push_back(partner_request(SWRITE, 0, 30, host_id(0)));
    for (int n = 0; n < 6; n++)
      host_in.frame_queue.push_back(host_request(NREAD, 1, 8, n % 4));
    #25us;
    foreach (tid_state[n])
      if (tid_state[n] == LIVE)
        fail($sformatf("response for TID %0d held back behind requests with HO_READY low", n));
    if (partner.retries_received == 0)
      fail("the bridge never retried while its request ring was full");
    host_out.ho_ready = 1;
    #20us;

    // Requests are refused and responses admitted while the descriptors are full of requests
    partner.hold_acks = 1;
    for (int n = 0; n < 36; n++)
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 12, n % 4));
    #20us;
    if (host_in.permission != PERMIT_RESPONSES)
      fail($sformatf("HI_READY code %0d with the descriptors full of requests", host_in.permission));
    request = partner_request(NWRITE_R, 2, 2, host_id(3));
    partner.send_queue.push_back(request);
    #10us;
    host_in.obey_ready = 0;
    host_in.frame_queue.push_front(host_request(SWRITE, 0, 4, 0));
    #2us;
    host_in.obey_ready = 1;
    #10us;
    partner.hold_acks = 0;
    drain(120.0);
    finish_checks();
  endtask

  // SPI: the first transfer after RESET_N, back-to-back accesses, route reads at full rate, soft reset once
  task automatic test_spi();
    logic [31:0] value;
    logic [7:0] turnaround;
    watchdog_us = 900.0;

    // Bad input for the checks of the SPI crossings: a read that starts while RESET_N is low, or
    // SPI_SCLK too fast for the core to update the read data within the turnaround byte
    if ($test$plusargs("spi_read_across_reset")) begin
      #10ns;
      fork
        spi.transfer(1, REG_ID, 32'h0, value, turnaround);
        chip_reset();
      join
    end else begin
      chip_reset();
    end
    if ($test$plusargs("spi_fast_read"))
      spi.half_period_ns = 2.0;
    spi_write(REG_TXN_TIMEOUT, 32'h0000_1234);
    spi_expect(REG_TXN_TIMEOUT, 32'h0000_1234);
    spi_expect(REG_ID, ID_VALUE);
    spi_expect(REG_LINK_TIMEOUT, 32'h0000_2000);
    spi_write(REG_LINK_TIMEOUT, 32'hABCD_0042);
    spi_expect(REG_LINK_TIMEOUT, 32'h0000_0042);
    spi_write(REG_LINK_TIMEOUT, 32'h0000_2000);
    spi_expect(REG_CONTROL, 32'h1);
    spi_expect(REG_RESET_COUNT, 32'h0);
    spi_expect(REG_SOFT_RESET, 32'h0);
    spi_write(REG_ID, 32'h0);
    spi_expect(REG_ID, ID_VALUE);
    spi_expect('h0007, 32'h0);
    spi_write('h0050, 32'hFFFF_FFFF);
    spi_expect('h0050, 32'h0);
    spi_expect('h7FFF, 32'h0);
    for (int n = 0; n < 16; n++)
      spi_expect(REG_COUNTER + n, 32'h0);
    if (SPI_MISO !== 1'b0)
      fail("SPI_MISO not 0 while SPI_CS_N is high");

    // Incomplete transfers are ignored, bits beyond a complete one read 0
    spi.transfer(0, REG_TXN_TIMEOUT, 32'h0000_5555, value, turnaround, 47);
    spi_expect(REG_TXN_TIMEOUT, 32'h0000_1234);
    spi.transfer(1, REG_TXN_TIMEOUT, 32'h0, value, turnaround, 15);
    spi.transfer(1, REG_ID, 32'h0, value, turnaround, 64);
    if (value[31:8] !== ID_VALUE[23:0] || value[7:0] !== 8'h00)
      fail($sformatf("read with 8 extra bits returned %h", value));

    // Route table at full SPI rate while the link runs
    wait_link();
    setup_routes();
    for (int n = 0; n < 12; n++)
      write_route('h40 + n, n % 4, n % 3 != 0);
    partner_depth = 3;
    for (int n = 0; n < 12; n++)
      spi_expect(REG_ROUTE + 'h40 + n, {16'd0, ^{n % 3 != 0, 2'(n % 4)}, 12'd0, n % 3 != 0, 2'(n % 4)});
    partner_depth = 0;

    // One transfer is one request: a soft reset written once counts once
    soft_reset_core();
    spi_expect(REG_RESET_COUNT, 32'h1);
    spi_expect(REG_TXN_TIMEOUT, 32'h0000_0100);
    #20us;
    spi_expect(REG_RESET_COUNT, 32'h1);
    check_host_routes();
    drain(40.0);
    finish_checks();
  endtask

  // Core soft reset in mid-traffic with packets outstanding both ways
  task automatic test_reset_core();
    watchdog_us = 500.0;
    bring_up();
    partner.round_trip_ns = 1500.0;
    partner.ack_timeout_ns = 6000.0;
    partner.tolerate_sequence = 1;
    host_depth = 4;
    partner_depth = 4;
    #20us;
    soft_reset_core();
    spi_expect(REG_RESET_COUNT, 32'h1);
    spi_expect(REG_LINK_TIMEOUT, 32'h2000);
    check_host_routes();
    #30us;
    host_out.tolerate_cut = 0;
    partner.tolerate_sequence = 0;
    drain(80.0);
    spi_expect(REG_RESET_COUNT, 32'h1);
    finish_checks();
  endtask

  // Soft reset of hi, rx and refclk alone in mid-frame
  task automatic test_reset_lanes();
    watchdog_us = 500.0;
    bring_up();
    partner.round_trip_ns = 1000.0;
    partner.ack_timeout_ns = 8000.0;
    host_mix = 1;
    host_depth = 3;
    partner_mix = 1;
    partner_depth = 3;
    #10us;

    // hi: the frame under way is dropped and counted, then frames start at once, permitted or not
    spi_write(REG_SOFT_RESET, 32'h8);
    lane_reset_window(1);
    host_in.obey_ready = 0;
    host_mix = 3;
    #3us;
    host_in.obey_ready = 1;
    host_mix = 1;
    #10us;
    check_descriptors_after("hi");

    // rx: once in the middle of a partner packet and once with the partner idle
    partner_depth = 0;
    rx_reset_alone(1);
    rx_reset_alone(0);
    partner_depth = 3;
    check_descriptors_after("rx");

    // refclk: the packet on the wire is cut and sent again, nothing is lost
    partner.tolerate_line_errors = 1;
    partner.tolerate_sequence = 1;
    spi_write(REG_SOFT_RESET, 32'h2);
    #12us;
    partner.tolerate_line_errors = 0;
    partner.tolerate_sequence = 0;
    drain(80.0);
    finish_checks();
  endtask

  // An rx reset drops the packet under way, and the packet-not-accepted (cause 4) that follows names
  // its ackID if its word 0 has arrived, 31 otherwise. For the first case the partner starts a
  // 63-word packet about 1 us before the write lands, so the reset meets it well past word 0 and
  // well before its end.
  task automatic rx_reset_alone(input bit mid_packet);
    int rejects_before;
    int expected_ackid;
    while (partner.send_queue.size() > 0 || partner.sending || partner_response_queue.size() > 0)
      #100;
    #1000;
    rejects_before = partner.rejects_received_cause[CAUSE_CODE];
    partner.tolerate_sequence = 1;
    spi_done = 0;
    fork
      begin
        spi_write(REG_SOFT_RESET, 32'h4);
        spi_done = 1;
      end
    join_none
    if (mid_packet) begin
      #3700;
      partner.send_queue.push_back(partner_request(SWRITE, 0, 60, host_id(1)));
    end
    wait (spi_done);

    expected_ackid = 31;
    if (mid_packet) begin
      if (!partner.sending || partner.sending_word < 16 || partner.sending_words.size() - partner.sending_word < 16)
        fail($sformatf("the rx reset missed the middle of the partner's packet (word %0d of %0d)",
                       partner.sending_word, partner.sending_words.size()));
      else
        expected_ackid = partner.unacked_ackid[$];
    end else if (partner.sending) begin
      fail("the partner was sending during the rx reset meant for an idle link");
    end
    rx_reset_counts();
    #12us;
    partner.tolerate_sequence = 0;
    if (partner.rejects_received_cause[CAUSE_CODE] <= rejects_before)
      fail("no packet-not-accepted with cause 4 after the rx reset");
    else if (partner.reject_ackid_by_cause[CAUSE_CODE] != expected_ackid)
      fail($sformatf("packet-not-accepted after the rx reset %s names ackID %0d, not %0d",
                     mid_packet ? "in mid-packet" : "on an idle link", partner.reject_ackid_by_cause[CAUSE_CODE],
                     expected_ackid));
  endtask

  // With the host and the partner quiet, every descriptor is free again after a lane reset
  task automatic check_descriptors_after(input string domain);
    logic [31:0] value;
    int host_kept;
    int partner_kept;
    host_kept = host_depth;
    partner_kept = partner_depth;
    host_depth = 0;
    partner_depth = 0;
    settle();
    spi_read(REG_STATUS, value);
    if (int'(value[25:19]) != descriptors)
      fail($sformatf("%0d free descriptors after the %s reset with nothing queued, %0d after RESET_N", value[25:19],
                     domain, descriptors));
    host_depth = host_kept;
    partner_depth = partner_kept;
  endtask

  // An rx reset drops the packet under way and aborts the crossing. The partner's acknowledgements
  // sent until the receiver is initialized again are lost as well, so the first one seen afterwards
  // may break the sequence, or the bridge may time out first. With the core reset in the same
  // write, link_rx is itself in reset and no running side takes the abort, so no code error need
  // be counted.
  function automatic void rx_reset_counts(input bit with_core = 0);
    count(CNT_CODE, with_core ? 0 : 1, 8);
    count(CNT_ACKID, 0, 1);
    count(CNT_LINK_TIMEOUT, 0, 1);
  endfunction

  // Frames in the host crossing when a hi reset hits may be dropped, as errors or for want of room
  function automatic void lane_reset_window(input bit hi);
    reset_windows++;
    if (host_in.in_frame)
      host_in.current_packet.may_drop = 1;
    foreach (host_in.sent[n])
      host_in.sent[n].may_drop = 1;
    foreach (out_by_key[key])
      if (out_by_key[key].posted > $realtime - 3000.0)
        out_by_key[key].may_drop = 1;
    if (hi)
      count(CNT_FRAME_ERROR, 0, 2);
  endfunction

  // Resets at their minimum length, alone and together, swept against a host word crossing, and
  // RESET_N in test mode
  task automatic test_reset_min();
    watchdog_us = 900.0;
    chip_reset(320.0);
    wait_link();
    setup_routes();
    partner.round_trip_ns = 800.0;
    partner.ack_timeout_ns = 8000.0;
    host_depth = 2;
    partner_depth = 2;
    #8us;

    // Each soft reset alone, then all four together
    partner.tolerate_sequence = 1;
    partner.tolerate_line_errors = 1;
    spi_write(REG_SOFT_RESET, 32'h8);
    lane_reset_window(1);
    #8us;
    spi_write(REG_SOFT_RESET, 32'h4);
    rx_reset_counts();
    #10us;
    spi_write(REG_SOFT_RESET, 32'h2);
    #10us;
    soft_reset_core();
    #10us;
    host_out.tolerate_cut = 1;
    lane_reset_window(1);
    spi_write(REG_SOFT_RESET, 32'hF);
    model_core_reset();
    rx_reset_counts(1);
    #(core_reset_to - $realtime);
    check_host_routes();
    #12us;
    drain(60.0);
    finish_checks();
    partner.tolerate_sequence = 0;
    partner.tolerate_line_errors = 0;
    host_out.tolerate_cut = 0;

    // RESET_N of minimum length at eight offsets across one HI_CLK cycle of a host frame. Each reset
    // also moves the partner's bit alignment on, so that the comma lands at offsets 12 to 19 of the
    // receive window.
    for (int offset = 0; offset < 8; offset++) begin
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 40, 0));
      @(posedge HI_FRAME);
      repeat (6) @(posedge HI_CLK);
      #(offset * hi_clk_period_ns / 8.0);
      rx_bit_slip = 12 + offset;
      chip_reset(320.0);
      wait_link();
      post_host_stream(3, 6);
      #5us;
      drain(20.0);
    end

    // hi soft reset swept across a host word crossing. The write lands 4.76 us after the transfer
    // starts, and the frame is under way by then.
    setup_routes();
    for (int offset = 0; offset < 8; offset++) begin
      @(posedge HI_CLK);
      #(offset * hi_clk_period_ns / 8.0);
      spi_done = 0;
      fork
        begin
          spi_write(REG_SOFT_RESET, 32'h8);
          spi_done = 1;
        end
      join_none
      #4000;
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 60, 1));
      wait (spi_done);
      lane_reset_window(1);
      #3us;
      post_host_stream(2, 6);
      #4us;
    end
    drain(40.0);
    finish_checks();

    // RESET_N in test mode, once after the traffic above and once after a short stream, so that
    // the transmit crossing has been written to a different depth each time
    test_mode_reset();
    post_host_stream(3, 6);
    #5us;
    drain(20.0);
    test_mode_reset();
    post_host_stream(2, 6);
    #4us;
    drain(20.0);
    finish_checks();
  endtask

  // TEST_MODE rises with the chip running, and RESET_N then pulses for 16 cycles of the 40 ns test
  // clock. The reset synchronizers are bypassed in test mode, so the core leaves reset at the first
  // core_clk edge after RESET_N rises and HO_CLK toggles there. RESET_N clears both sides of every
  // crossing, so TX_DATA must restart with idle slots from negative running disparity. RX_DATA is
  // held at 0 meanwhile, so the receiver never initializes and the bridge has nothing else to send.
  task automatic test_mode_reset();
    real functional_period_ns;
    real quarter_ns;
    logic [19:0] word;
    logic [9:0] code;
    logic [8:0] characters[4];
    bit disparity;
    int position;
    int idle_slots;
    bit bad;

    functional_period_ns = core_period_ns;
    model_on = 0;
    partner.receive_enable = 0;
    partner.traffic_enable = 0;
    host_in.enable = 0;
    host_out.enable = 0;
    rx_line_quiet = 1;
    TEST_MODE = 1;
    core_period_ns = 40.0;
    quarter_ns = core_period_ns / 4.0;
    repeat (8) @(posedge CORE_CLK);

    // Reset, released a quarter cycle after a rising edge
    #(quarter_ns);
    RESET_N = 0;
    repeat (16) begin
      @(posedge CORE_CLK);
      #(quarter_ns);
      if (TX_DATA !== 20'd0 || HO_CLK !== 1'b0 || HO_FRAME !== 1'b0)
        fail($sformatf("test mode: TX_DATA %h, HO_CLK %b, HO_FRAME %b with RESET_N low", TX_DATA, HO_CLK, HO_FRAME));
    end
    RESET_N = 1;
    @(posedge CORE_CLK);
    #(quarter_ns);
    if (HO_CLK !== 1'b1)
      fail("test mode: HO_CLK did not rise at the first core_clk edge after RESET_N");

    // Idle slots only. TX_DATA is sampled three quarters into each cycle, which suits a launch on
    // either clock edge.
    disparity = 0;
    position = -1;
    idle_slots = 0;
    bad = 0;
    #(2.0 * quarter_ns);
    for (int cycle = 0; cycle < 120 && !bad; cycle++) begin
      if (cycle > 0) begin
        @(posedge CORE_CLK);
        #(3.0 * quarter_ns);
      end
      word = TX_DATA;
      if (position < 0 && word === 20'd0)
        continue;
      if (position < 0)
        position = 0;
      for (int half = 0; half < 2 && !bad; half++) begin
        code = half == 0 ? word[9:0] : word[19:10];
        if ($isunknown(code) || !partner.decode_valid[disparity][code]) begin
          fail($sformatf("test mode: code group %h after RESET_N is not valid at running disparity %s", code,
                         disparity ? "+" : "-"));
          bad = 1;
        end else begin
          characters[position] = partner.decode_char[disparity][code];
          disparity = partner.decode_rd[disparity][code];
          position = (position + 1) % 4;
          if (position == 0 && (characters[0] != K28_5 || !(characters[1] inside {K29_7, K27_7})
                                || characters[2] != characters[1] || characters[3] != characters[1])) begin
            fail($sformatf("test mode: slot %0d after RESET_N is %h %h %h %h, not idle", idle_slots, characters[0],
                           characters[1], characters[2], characters[3]));
            bad = 1;
          end else if (position == 0) begin
            idle_slots++;
          end
        end
      end
    end
    if (idle_slots < 50)
      fail($sformatf("test mode: %0d idle slots in the 120 cycles after RESET_N", idle_slots));

    // Back to functional mode under RESET_N
    RESET_N = 0;
    #(core_period_ns);
    TEST_MODE = 0;
    core_period_ns = functional_period_ns;
    rx_line_quiet = 0;
    chip_reset(320.0);
    wait_link();
  endtask

  // Wait until everything posted so far has gone through
  task automatic settle(input real limit_us = 40.0);
    realtime start;
    start = $realtime;
    while (outstanding(0) > 0 && $realtime - start < limit_us * 1000.0)
      #500;
    #1000;
  endtask

  // Host frames posted back to back, so that they leave one after the other
  task automatic post_pair(input int first_prio, input int second_prio, input int words, input int queue);
    host_in.frame_queue.push_back(host_request(SWRITE, first_prio, words, queue));
    host_in.frame_queue.push_back(host_request(SWRITE, second_prio, words, queue));
  endtask

  // The counterexamples of the protocol models (tests/cases/model_*.txt), each on the bridge as
  // the endpoint that the case describes, and two chips that retry each other's requests
  task automatic test_murphi();
    int received;
    packet request;
    watchdog_us = 700.0;
    bring_up();
    partner.round_trip_ns = 1000.0;
    partner.ack_timeout_ns = 6000.0;
    spi_write(REG_LINK_TIMEOUT, 32'd400);

    note("case model_accept_during_recovery");
    received = partner.bridge_packets_received;
    partner.lose_next_ack = 1;
    partner.tolerate_sequence = 1;
    for (int n = 0; n < 3; n++)
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 6, n));
    count(CNT_ACKID, 1, 2);
    settle();
    partner.tolerate_sequence = 0;
    if (partner.bridge_packets_received - received != 3)
      fail($sformatf("%0d packets on the link for 3 posted: the link-response should release all three",
                     partner.bridge_packets_received - received));

    note("case model_not_accepted_during_recovery");
    received = partner.bridge_packets_received;
    partner.tolerate_sequence = 1;
    partner.drop_next_ack = 1;
    partner.ignore_next_reject = 1;
    partner.reject_on_link_request = 1;
    host_in.frame_queue.push_back(host_request(SWRITE, 1, 6, 1));
    partner.send_queue.push_back(partner_request(SWRITE, 0, 6, host_id(2)));
    count(CNT_CRC5);
    count(CNT_LINK_TIMEOUT, 1, 2);
    count(CNT_ACKID, 0, 1);
    settle();
    partner.tolerate_sequence = 0;
    if (partner.bridge_packets_received - received != 1)
      fail($sformatf("%0d packets on the link for 1 posted: the link-response should release it",
                     partner.bridge_packets_received - received));

    note("case model_retry_after_lost_accept");
    partner.tolerate_sequence = 1;
    partner.drop_next_ack = 1;
    partner.order_retry_at_packet.push_back(partner.bridge_packet_index + 2);
    post_pair(1, 0, 6, 2);
    count(CNT_CRC5);
    count(CNT_ACKID, 0, 2);
    count(CNT_LINK_TIMEOUT, 0, 2);
    settle();
    partner.tolerate_sequence = 0;

    note("case model_retry_stopped_after_lost_retry");
    partner.tolerate_sequence = 1;
    partner.corrupt_retry = 1;
    partner.order_retry_at_packet.push_back(partner.bridge_packet_index + 2);
    post_pair(1, 0, 6, 3);
    count(CNT_CRC5);
    count(CNT_ACKID, 0, 2);
    count(CNT_LINK_TIMEOUT, 1, 3);
    settle();
    partner.tolerate_sequence = 0;

    // The response is the only packet out when its acknowledgement is lost, and new frames come in
    // around the link-response that frees its descriptor
    note("case model_stale_pick_after_link_response");
    partner.tolerate_sequence = 1;
    partner.lose_next_ack = 1;
    request = partner_request(NREAD, 0, 4, host_id(0));
    partner.send_queue.push_back(request);
    while (partner_waiting[request.tid()])
      #100;
    #(400 * core_period_ns - 500.0);
    host_mix = 2;
    host_depth = 2;
    count(CNT_LINK_TIMEOUT, 1, 2);
    count(CNT_ACKID, 0, 1);
    #8us;
    host_depth = 0;
    settle();
    partner.tolerate_sequence = 0;

    note("case model_stale_pick_after_retry");
    for (int step = 0; step < 12; step++) begin
      partner.round_trip_ns = 300.0 + 48.0 * step;
      partner.order_retry_at_packet.push_back(partner.bridge_packet_index + 1);
      post_pair(1, 1, 4, 1);
      #3us;
    end
    partner.round_trip_ns = 1000.0;
    settle();

    // Two chips full of priority-0 requests retry each other, responses still flow both ways
    note("case mutual retry of priority-0 requests");
    for (int n = 0; n < 6; n++)
      host_in.frame_queue.push_back(host_request(NWRITE_R, 0, 8, n % 4));
    for (int n = 0; n < 6; n++)
      partner.send_queue.push_back(partner_request(NREAD, 0, 8, host_id(0)));
    #6us;
    host_out.ho_ready = 0;
    partner.retry_priority0 = 1;
    for (int n = 0; n < 20; n++) begin
      host_in.frame_queue.push_back(host_request(SWRITE, 0, 20, n % 4));
      partner.send_queue.push_back(partner_request(SWRITE, 0, 30, host_id(0)));
    end
    #30us;
    foreach (tid_state[n])
      if (tid_state[n] == LIVE)
        fail($sformatf("mutual retry: the response for TID %0d did not get through", n));
    partner.retry_priority0 = 0;
    host_out.ho_ready = 1;
    spi_write(REG_LINK_TIMEOUT, 32'h2000);
    drain(80.0);
    finish_checks();
  endtask

  // Back-to-back priority-0 requests of the largest size into host queue 0 at line rate, with
  // HO_READY always high
  task automatic test_inbound_rate();
    realtime start;
    real cycles;
    real in_figure;
    real out_words_per_cycle;
    longint words_before;
    int retries_before;
    int packets;
    watchdog_us = 300.0;
    bring_up();
    host_out.ho_ready = 1;
    retries_before = partner.retries_received;
    packets = 40;
    for (int n = 0; n < packets; n++)
      partner.send_queue.push_back(partner_request(SWRITE, 0, 63, host_id(0)));

    // Measured once the ring has filled, until the partner has nothing more to send
    #20us;
    partner.clear_counts();
    words_before = host_out.words_seen;
    start = $realtime;
    wait (partner.send_queue.size() == 0);
    cycles = ($realtime - start) / core_period_ns;
    in_figure = cycles / real'(partner.in_slots_used + partner.in_slots_compensation);
    out_words_per_cycle = real'(host_out.words_seen - words_before) / cycles;
    $display("FIGURE inbound_rate_cycles_per_word %0.4f", in_figure);
    $display("FIGURE inbound_rate_host_words_per_cycle %0.4f", out_words_per_cycle);
    $display("FIGURE inbound_rate_retries %0d", partner.retries_received - retries_before);
    note($sformatf("window %0.0f core cycles; RX_DATA slots: %0d used, %0d clock compensation; idle %0d window full, %0d awaiting link-response, %0d nothing ready",
                   cycles, partner.in_slots_used, partner.in_slots_compensation, partner.in_idle_window_full,
                   partner.in_idle_link_response, partner.in_idle_nothing));
    if (partner.retries_received != retries_before)
      note($sformatf("the bridge retried %0d of %0d packets", partner.retries_received - retries_before, packets));
    if (in_figure > 3.2)
      note("line rate into one host queue misses its goal of 3.2 core cycles per word");

    drain(80.0);
    finish_checks();
  endtask

  // Each run brings the link up at its own bit alignment on RX_DATA, and reset_min sweeps the rest
  int run_bit_slip[string] = '{"workload": 1, "not_accepted": 2, "routing": 3, "transactions": 4, "deadlock": 5,
                               "spi": 6, "reset_core": 7, "reset_lanes": 8, "murphi": 9, "retry": 10,
                               "reset_min": 11};

  initial begin
    #2;
    if (run_bit_slip.exists(test_name))
      rx_bit_slip = run_bit_slip[test_name];
    case (test_name)
      "workload": test_workload();
      "retry": test_retry();
      "not_accepted": test_not_accepted();
      "routing": test_routing();
      "transactions": test_transactions();
      "deadlock": test_deadlock();
      "spi": test_spi();
      "reset_core": test_reset_core();
      "reset_lanes": test_reset_lanes();
      "reset_min": test_reset_min();
      "murphi": test_murphi();
      "inbound_rate": test_inbound_rate();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
