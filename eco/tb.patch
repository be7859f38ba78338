diff -ruN a/tb/bindura_ref_pkg.sv b/tb/bindura_ref_pkg.sv
--- a/tb/bindura_ref_pkg.sv
+++ b/tb/bindura_ref_pkg.sv
@@ -56,10 +56,19 @@
   localparam int REG_TXN_TIMEOUT = 'h0004;
   localparam int REG_LINK_TIMEOUT = 'h0005;
   localparam int REG_RESET_COUNT = 'h0006;
+  localparam int REG_LINK_DOWNS = 'h0007;
   localparam int REG_COUNTER = 'h0010;
   localparam int REG_ROUTE = 'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_0100;
+  // Revision 1.1
+  localparam logic [31:0] ID_VALUE = 32'h5352_0101;
+
+  // LINK_DOWNS counts falls of STATUS bit 0 and stops at 255
+  localparam int LINK_DOWNS_MAX = 255;
+
+  function automatic int link_downs_after(input int value, input int falls);
+    return value + falls > LINK_DOWNS_MAX ? LINK_DOWNS_MAX : value + falls;
+  endfunction
 
   // Error counters, in register order
   localparam int CNT_CRC5 = 0;
diff -ruN a/tb/bindura_tb.sv b/tb/bindura_tb.sv
--- a/tb/bindura_tb.sv
+++ b/tb/bindura_tb.sv
@@ -109,6 +109,10 @@
 
   // Clocks start at random phases. RX_CLK alternates 7.999 and 8.000 ns half periods, so the
   // partner runs 62.5 ppm fast, inside the 100 ppm by which two serializer clocks may differ.
+  // rx_clk_stretch_ns lengthens the next low half period once, to place RX_CLK against CORE_CLK.
+  realtime rx_clk_stretch_ns = 0;
+  realtime core_clk_rose = 0;
+
   initial begin
     #1;
     #($urandom_range(9000) / 1000.0);
@@ -132,6 +136,10 @@
     #($urandom_range(15000) / 1000.0);
     forever begin
       #7.999;
+      if (rx_clk_stretch_ns > 0) begin
+        #(rx_clk_stretch_ns);
+        rx_clk_stretch_ns = 0;
+      end
       RX_CLK = 1;
       #8.0;
       RX_CLK = 0;
@@ -155,8 +163,10 @@
   real watchdog_us = 2000.0;
   longint core_cycles = 0;
 
-  always @(posedge CORE_CLK)
+  always @(posedge CORE_CLK) begin
     core_cycles++;
+    core_clk_rose = $realtime;
+  end
 
   function automatic void fail(input string text);
     errors++;
@@ -224,6 +234,10 @@
   int reset_count = 0;
   int count_low[16];
   int count_high[16];
+  // Falls of STATUS bit 0 that the bench caused since RESET_N, the last core soft reset or the last
+  // write of LINK_DOWNS, as bounds where the bench cannot know them exactly
+  int link_downs_low = 0;
+  int link_downs_high = 0;
 
   // Outbound: host frames posted and not yet seen at the partner
   packet out_by_key[string];
@@ -282,6 +296,8 @@
   function automatic void model_reset();
     route_inject_pending = 0;
     txn_timeout = 'h100;
+    link_downs_low = 0;
+    link_downs_high = 0;
     foreach (count_low[n]) begin
       count_low[n] = 0;
       count_high[n] = 0;
@@ -321,6 +337,12 @@
     count_high[index] += high < 0 ? low : high;
   endfunction
 
+  // Link losses, each a fall of STATUS bit 0, counted up to 255
+  function automatic void link_down(input int low = 1, input int high = -1);
+    link_downs_low = link_downs_after(link_downs_low, low);
+    link_downs_high = link_downs_after(link_downs_high, high < 0 ? low : high);
+  endfunction
+
   function automatic realtime tick_ns();
     return 256.0 * core_period_ns;
   endfunction
@@ -852,6 +874,7 @@
   int sclk_edges_since_release = 1000;
   int sclk_edges_in_transfer = 0;
   bit transfer_is_read = 0;
+  realtime spi_request_edge = 0;
 
   always @(posedge RESET_N)
     sclk_edges_since_release = 0;
@@ -866,6 +889,8 @@
       sclk_edges_in_transfer++;
       if (sclk_edges_in_transfer == 1)
         transfer_is_read = SPI_MOSI;
+      if (sclk_edges_in_transfer == (transfer_is_read ? 16 : 48))
+        spi_request_edge = $realtime;
       if (RESET_N && (sclk_edges_in_transfer == (transfer_is_read ? 16 : 48)))
         assert (sclk_edges_since_release >= 16)
         else $error("SPI request raised %0d SPI_SCLK edges after RESET_N rose", sclk_edges_since_release);
@@ -899,6 +924,10 @@
       count_low[address - REG_COUNTER] = 0;
       count_high[address - REG_COUNTER] = 0;
     end
+    if (address == REG_LINK_DOWNS && !core_in_reset()) begin
+      link_downs_low = 0;
+      link_downs_high = 0;
+    end
   endtask
 
   task automatic spi_read(input int address, output logic [31:0] data);
@@ -954,6 +983,27 @@
     end
   endtask
 
+  // check_link_downs `after_ns` from now, returning `wait_ns` from now, so that a run keeps the
+  // timing that it had without the check
+  task automatic link_downs_read_at(input real after_ns, input real wait_ns, input string when);
+    realtime start;
+    start = $realtime;
+    #(after_ns);
+    check_link_downs(when);
+    if ($realtime > start + wait_ns)
+      fail($sformatf("LINK_DOWNS read %s took longer than the wait around it", when));
+    else
+      #(start + wait_ns - $realtime);
+  endtask
+
+  task automatic check_link_downs(input string when);
+    logic [31:0] value;
+    spi_read(REG_LINK_DOWNS, value);
+    if (value[31:8] !== 24'd0 || int'(value[7:0]) < link_downs_low || int'(value[7:0]) > link_downs_high)
+      fail($sformatf("LINK_DOWNS reads %0d %s, expected %0d to %0d", value, when, link_downs_low,
+                     link_downs_high));
+  endtask
+
   // Idle link: everything accepted both ways, ackIDs agree with the partner's
   task automatic check_status_idle();
     logic [31:0] value;
@@ -1110,6 +1160,7 @@
     dropped_for_room = 0;
     check_status_idle();
     check_counters();
+    check_link_downs("at the end of the run");
   endtask
 
   // Link counts that the partner keeps, against the bridge's counters
@@ -1349,6 +1400,9 @@
     #6us;
     partner.code_error_next_packet = 1;
     count(CNT_CODE, 1, 4);
+    // Up to four code errors may follow the bad code group, and four within 64 slots end
+    // initialization, so STATUS bit 0 may fall once
+    link_down(0, 1);
     #6us;
     partner.wrong_ackid_next_packet = 1;
     count(CNT_ACKID);
@@ -1706,7 +1760,7 @@
     spi_expect(REG_SOFT_RESET, 32'h0);
     spi_write(REG_ID, 32'h0);
     spi_expect(REG_ID, ID_VALUE);
-    spi_expect('h0007, 32'h0);
+    check_link_downs("after RESET_N");
     spi_write('h0050, 32'hFFFF_FFFF);
     spi_expect('h0050, 32'h0);
     spi_expect('h7FFF, 32'h0);
@@ -1737,6 +1791,7 @@
     soft_reset_core();
     spi_expect(REG_RESET_COUNT, 32'h1);
     spi_expect(REG_TXN_TIMEOUT, 32'h0000_0100);
+    check_link_downs("after a core soft reset");
     #20us;
     spi_expect(REG_RESET_COUNT, 32'h1);
     check_host_routes();
@@ -1757,6 +1812,7 @@
     soft_reset_core();
     spi_expect(REG_RESET_COUNT, 32'h1);
     spi_expect(REG_LINK_TIMEOUT, 32'h2000);
+    check_link_downs("after a core soft reset");
     check_host_routes();
     #30us;
     host_out.tolerate_cut = 0;
@@ -1768,7 +1824,7 @@
 
   // Soft reset of hi, rx and refclk alone in mid-frame
   task automatic test_reset_lanes();
-    watchdog_us = 500.0;
+    watchdog_us = 1500.0;
     bring_up();
     partner.round_trip_ns = 1000.0;
     partner.ack_timeout_ns = 8000.0;
@@ -1792,10 +1848,17 @@
     // rx: once in the middle of a partner packet and once with the partner idle
     partner_depth = 0;
     rx_reset_alone(1);
+    check_link_downs("after an rx soft reset");
     rx_reset_alone(0);
+    check_link_downs("after an rx soft reset");
     partner_depth = 3;
     check_descriptors_after("rx");
 
+    // LINK_DOWNS against losses that the partner causes: a write in the cycle of a counted loss,
+    // a write that clears it, and saturation
+    link_downs_collision();
+    link_downs_saturation();
+
     // refclk: the packet on the wire is cut and sent again, nothing is lost
     partner.tolerate_line_errors = 1;
     partner.tolerate_sequence = 1;
@@ -1853,6 +1916,245 @@
                      expected_ackid));
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // LINK_DOWNS against link losses that the partner causes
+  // ---------------------------------------------------------------------------------------------
+
+  // The partner's serializer slips by one code group, so that the next K28.5 reaches RX_DATA at a
+  // new offset within its slot. One slot whose alignment is lost ends initialization, and the
+  // receiver aligns to the new offset at once and initializes again after 16 idle slots.
+  localparam real RX_CLK_PERIOD_NS = 15.999;
+  localparam real SLIP_RECOVERY_NS = 1600.0;
+
+  // The slot that holds the repeated or dropped code group, and the next one, may be code errors,
+  // and the lost alignment is one more
+  function automatic void slip_counts(input int slips);
+    count(CNT_CODE, slips, 3 * slips);
+    link_down(slips);
+  endfunction
+
+  task automatic slip_link();
+    partner.slip_word = partner.words_out + 1;
+    #(3 * RX_CLK_PERIOD_NS + SLIP_RECOVERY_NS);
+    slip_counts(1);
+  endtask
+
+  task automatic wait_partner_quiet(input real limit_us = 40.0);
+    realtime start;
+    start = $realtime;
+    while (!partner.quiet() && $realtime - start < limit_us * 1000.0)
+      #100;
+    if (!partner.quiet())
+      fail("the partner did not come back to a quiet link after a slip");
+    #1000;
+  endtask
+
+  // Phases of the edges in a timed slip. The slipping RX_CLK edge comes SLIP_PHASE_NS after a
+  // CORE_CLK edge, so that it and the RX_CLK edges after it, 6 ns further on modulo 10 ns each,
+  // keep an odd number of nanoseconds away from CORE_CLK edges. The SPI_SCLK edge that raises the
+  // request (the 16th of a read, the 48th of a write) comes in the middle of a core cycle.
+  localparam real SLIP_PHASE_NS = 3.0;
+
+  function automatic real core_phase(input realtime at);
+    real since;
+    since = at - core_clk_rose;
+    return since - core_period_ns * $floor(since / core_period_ns);
+  endfunction
+
+  // One timed slip, with a read or a write of LINK_DOWNS whose request edge comes `cycle` core
+  // cycles after the CORE_CLK edge before the slip. Every trial places the slip and the request
+  // edge alike against CORE_CLK, and always at the same point of a slot, so the loss is counted the
+  // same number of core cycles after the slip in each, and the request is served `cycle` plus a
+  // fixed number of core cycles after it. A read returns the count, a write the count read back.
+  task automatic timed_slip(input bit write, input int cycle, output int result);
+    realtime slip_at;
+    realtime edge_at;
+    realtime start_at;
+    realtime stretch;
+    realtime request_edge;
+    longint word;
+    int words;
+    logic [31:0] value;
+    logic [7:0] turnaround;
+
+    wait_partner_quiet();
+    @(posedge RX_CLK);
+    #1;
+    word = partner.words_out - 1;
+    words = write ? 320 : 130;
+    // Slot starts come in every other word: slip at one, like every other trial, and always from
+    // the stream on time
+    if (words[0] == partner.word_has_slot_start)
+      words++;
+    if (partner.group_delay)
+      fail("LINK_DOWNS sweep: a timed slip started from a slipped stream");
+    slip_at = partner.word_time + words * RX_CLK_PERIOD_NS;
+    stretch = SLIP_PHASE_NS - core_phase(slip_at);
+    if (stretch < 0)
+      stretch += core_period_ns;
+    stretch = $floor(stretch * 1000.0 + 0.5) / 1000.0;
+    rx_clk_stretch_ns = stretch;
+    slip_at += stretch;
+    partner.slip_word = word + words;
+    edge_at = slip_at - SLIP_PHASE_NS + (cycle + 0.5) * core_period_ns;
+    start_at = edge_at - spi.select_lead_ns - ((write ? 48 : 16) - 1) * 2.0 * spi.half_period_ns;
+    if (start_at < $realtime + 10.0) begin
+      fail($sformatf("LINK_DOWNS sweep: the transfer for cycle %0d would start in the past", cycle));
+      result = -1;
+      return;
+    end
+    #(start_at - $realtime);
+    spi.transfer(write ? 0 : 1, REG_LINK_DOWNS, 32'hA5A5_A5A5, value, turnaround);
+    request_edge = spi_request_edge;
+    if (write) begin
+      #(slip_at + 2000.0 - $realtime);
+      spi_read(REG_LINK_DOWNS, value);
+    end else if (turnaround !== 8'h00) begin
+      fail($sformatf("SPI read of %h: turnaround byte %h", REG_LINK_DOWNS, turnaround));
+    end
+    result = value[31:8] === 24'd0 && !$isunknown(value) ? int'(value[7:0]) : -1;
+
+    // The edges came where they were planned
+    if (partner.slip_time < slip_at - 0.002 || partner.slip_time > slip_at + 0.002 ||
+        request_edge < edge_at - 0.002 || request_edge > edge_at + 0.002)
+      fail($sformatf("LINK_DOWNS sweep: slip at %0.3f ns and request edge at %0.3f ns, planned %0.3f and %0.3f",
+                     partner.slip_time, request_edge, slip_at, edge_at));
+    if (core_phase(partner.slip_time) < SLIP_PHASE_NS - 0.01 || core_phase(partner.slip_time) > SLIP_PHASE_NS + 0.01)
+      fail($sformatf("LINK_DOWNS sweep: slip %0.3f ns after a CORE_CLK edge", core_phase(partner.slip_time)));
+    slip_counts(1);
+  endtask
+
+  // A read made before the loss is counted returns the count before it, and one made after returns
+  // it plus 1. A write in the core cycle where the loss is counted clears first and leaves 1, as
+  // does a write before it, and a write after it leaves 0. A read is made, and a write takes
+  // effect, in the core cycle that serves its request, and both requests cross from SPI_SCLK alike
+  // (interface, SPI port: a write takes effect after its 48th bit, a read is made after its 16th),
+  // so a request edge at the same place serves a read and a write in the same core cycle. Reads
+  // find the first cycle whose request sees the loss counted; the cycle before it serves its
+  // request in the very cycle where the loss is counted, and a write there must leave 1.
+  task automatic link_downs_collision();
+    int kept_host;
+    int kept_partner;
+    real kept_timeout;
+    int low;
+    int high;
+    int middle;
+    int result;
+    int expected;
+    int reads[int];
+    string written;
+    kept_host = host_depth;
+    kept_partner = partner_depth;
+    kept_timeout = partner.ack_timeout_ns;
+    host_depth = 0;
+    partner_depth = 0;
+    settle();
+    partner.ack_timeout_ns = 2000.0;
+    spi_write(REG_LINK_DOWNS, 32'h0000_0001);
+    check_link_downs("after a write");
+
+    // Reads: no count at `low`, the count at `high`, then halve the interval
+    low = 0;
+    high = 40;
+    reads.delete();
+    for (int step = 0; step < 12; step++) begin
+      if (step == 0)
+        middle = low;
+      else if (step == 1)
+        middle = high;
+      else if (high - low > 1)
+        middle = (low + high) / 2;
+      else
+        break;
+      expected = link_downs_low;
+      timed_slip(0, middle, result);
+      if (result != expected && result != expected + 1) begin
+        fail($sformatf("LINK_DOWNS read %0d core cycles after a slip reads %0d, expected %0d or %0d", middle, result,
+                       expected, expected + 1));
+        return;
+      end
+      reads[middle] = result - expected;
+      if (step == 0 && reads[middle] != 0 || step == 1 && reads[middle] != 1) begin
+        fail($sformatf("LINK_DOWNS sweep: the loss was %s counted for a read %0d core cycles after the slip",
+                       step == 0 ? "already" : "not yet", middle));
+        return;
+      end
+      if (step > 1) begin
+        if (reads[middle] != 0)
+          high = middle;
+        else
+          low = middle;
+      end
+      slip_link();
+    end
+    note($sformatf("LINK_DOWNS: a read raised %0d core cycles after the slip sees the loss counted, one raised %0d does not",
+                   high, low));
+
+    // Writes around it, and the reads next to it again
+    written = "";
+    for (int cycle = high - 2; cycle <= high + 1; cycle++) begin
+      timed_slip(1, cycle, result);
+      written = {written, $sformatf(" %0d", result)};
+      link_downs_low = result < 0 ? 0 : result;
+      link_downs_high = link_downs_low;
+      if (cycle == high - 1 && result != 1)
+        fail($sformatf("LINK_DOWNS write in the core cycle of a counted link loss reads %0d, expected 1", result));
+      else if (cycle < high - 1 && result != 1)
+        fail($sformatf("LINK_DOWNS write a core cycle before a counted link loss reads %0d, expected 1", result));
+      else if (cycle >= high && result != 0)
+        fail($sformatf("LINK_DOWNS write %0d core cycles after a counted link loss reads %0d, expected 0",
+                       cycle - high + 1, result));
+      slip_link();
+    end
+    note($sformatf("LINK_DOWNS: writes raised %0d to %0d core cycles after the slip read back%s", high - 2, high + 1,
+                   written));
+    for (int cycle = high - 1; cycle <= high; cycle++) begin
+      expected = link_downs_low;
+      timed_slip(0, cycle, result);
+      if (result - expected != reads[cycle])
+        fail($sformatf("LINK_DOWNS sweep: a read %0d core cycles after the slip reads %0d, expected %0d as before",
+                       cycle, result, expected + reads[cycle]));
+      slip_link();
+    end
+    check_link_downs("after the collision sweep");
+    partner.ack_timeout_ns = kept_timeout;
+    host_depth = kept_host;
+    partner_depth = kept_partner;
+  endtask
+
+  // 260 losses in a row, read at 250 and at saturation, then a write clears the count
+  task automatic link_downs_saturation();
+    int kept_host;
+    int kept_partner;
+    real kept_timeout;
+    kept_host = host_depth;
+    kept_partner = partner_depth;
+    kept_timeout = partner.ack_timeout_ns;
+    host_depth = 0;
+    partner_depth = 0;
+    settle();
+    wait_partner_quiet();
+    spi_write(REG_LINK_DOWNS, 32'h0);
+    check_link_downs("after a write");
+
+    // The partner answers the first packet-not-accepted with a link-request and then waits for
+    // the link-response without asking again, so that no slip cuts a control symbol
+    partner.ack_timeout_ns = 1.0e9;
+    for (int n = 0; n < 250; n++)
+      slip_link();
+    check_link_downs("after 250 link losses");
+    for (int n = 0; n < 10; n++)
+      slip_link();
+    check_link_downs("at saturation");
+    partner.ack_timeout_ns = 2000.0;
+    wait_partner_quiet();
+    spi_write(REG_LINK_DOWNS, 32'hFFFF_FFFF);
+    check_link_downs("after a write");
+    partner.ack_timeout_ns = kept_timeout;
+    host_depth = kept_host;
+    partner_depth = kept_partner;
+  endtask
+
   // With the host and the partner quiet, every descriptor is free again after a lane reset
   task automatic check_descriptors_after(input string domain);
     logic [31:0] value;
@@ -1880,6 +2182,10 @@
     count(CNT_CODE, with_core ? 0 : 1, 8);
     count(CNT_ACKID, 0, 1);
     count(CNT_LINK_TIMEOUT, 0, 1);
+    // STATUS bit 0 clears once while the rx domain is in reset. A core reset in the same write
+    // clears the count and the link up flag together, and the flag rises again only after the rx
+    // domain has initialized, so then nothing is counted.
+    link_down(with_core ? 0 : 1);
   endfunction
 
   // Frames in the host crossing when a hi reset hits may be dropped, as errors or for want of room
@@ -1915,13 +2221,14 @@
     spi_write(REG_SOFT_RESET, 32'h8);
     lane_reset_window(1);
     #8us;
+    // LINK_DOWNS is read inside the waits, so that the resets come when they did without it
     spi_write(REG_SOFT_RESET, 32'h4);
     rx_reset_counts();
-    #10us;
+    link_downs_read_at(2000.0, 10000.0, "after an rx soft reset");
     spi_write(REG_SOFT_RESET, 32'h2);
     #10us;
     soft_reset_core();
-    #10us;
+    link_downs_read_at(0.0, 10000.0, "after a core soft reset");
     host_out.tolerate_cut = 1;
     lane_reset_window(1);
     spi_write(REG_SOFT_RESET, 32'hF);
@@ -1929,9 +2236,15 @@
     rx_reset_counts(1);
     #(core_reset_to - $realtime);
     check_host_routes();
-    #12us;
+    link_downs_read_at(2000.0, 12000.0, "after a core soft reset with an rx soft reset");
     drain(60.0);
     finish_checks();
+
+    // One more link loss, so that the RESET_N below has a count to clear
+    spi_write(REG_SOFT_RESET, 32'h4);
+    rx_reset_counts();
+    #10us;
+    check_link_downs("after an rx soft reset");
     partner.tolerate_sequence = 0;
     partner.tolerate_line_errors = 0;
     host_out.tolerate_cut = 0;
@@ -1947,6 +2260,8 @@
       rx_bit_slip = 12 + offset;
       chip_reset(320.0);
       wait_link();
+      if (offset == 0)
+        check_link_downs("after RESET_N");
       post_host_stream(3, 6);
       #5us;
       drain(20.0);
diff -ruN a/tb/link_partner.sv b/tb/link_partner.sv
--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -180,9 +180,16 @@
   int slot_count = 0;
   logic [8:0] slot_chars[$];
   logic [9:0] group_queue[$];
+  bit group_starts_slot[$];
   bit send_rd = 0;
   bit stomp_current = 0;
 
+  // Nothing in flight either way and no recovery under way
+  function automatic bit quiet();
+    return output_state == OUT_NORMAL && !need_link_request && !sending && send_queue.size() == 0 &&
+           unacked.size() == 0 && ack_queue.size() == 0 && input_state == IN_NORMAL;
+  endfunction
+
   function automatic void queue_ack(input int stype0, input int param0, input int param1);
     ack_t entry;
     entry.due = (stype0 == LINK_RESPONSE ? $realtime : packet_start_time) + round_trip_ns - 32.0;
@@ -817,6 +824,7 @@
         code = encode(slot_chars[n], send_rd, send_rd);
       end
       group_queue.push_back(code);
+      group_starts_slot.push_back(n == 0);
     end
     slot_chars.delete();
   endfunction
@@ -824,40 +832,74 @@
   // One extra code group moves the slot boundary to the other half of RX_DATA
   function automatic void shift_groups();
     group_queue.push_back(encode({1'b0, 8'h4A}, send_rd, send_rd));
+    group_starts_slot.push_back(0);
   endfunction
 
   // Bit alignment of the serializer. The stream may reach RX_DATA at any of 20 bit offsets, and
   // changing it pads the stream with filler bits, so it is only changed while RESET_N is low.
   int bit_slip = 0;
   bit line_bits[$];
+  bit line_slot_starts[$];
 
   function automatic void set_bit_slip(input int bits);
     int filler;
     filler = ((bits - bit_slip) % 20 + 20) % 20;
-    for (int n = 0; n < filler; n++)
+    for (int n = 0; n < filler; n++) begin
       line_bits.push_back(n[0]);
+      line_slot_starts.push_back(0);
+    end
     bit_slip = bits % 20;
   endfunction
 
+  // Slipped serializer: while group_delay is set, RX_DATA runs one code group behind the stream,
+  // so every K28.5 reaches the receiver at a new offset within its slot. group_delay toggles at
+  // the RX_CLK edge that computes word slip_word, counting the words from the start of the run.
+  // word_has_slot_start tells whether the word of the last edge holds the first bit of a slot.
+  bit group_delay = 0;
+  longint slip_word = -1;
+  longint words_out = 0;
+  realtime word_time = 0;
+  realtime slip_time = 0;
+  bit word_has_slot_start = 0;
+  logic [9:0] held_group = '0;
+
   initial
     rx_data = '0;
 
   always @(posedge rx_clk) begin
     logic [19:0] value;
+    logic [19:0] driven;
     logic [9:0] code;
+    bit starts;
+    bit slot_start;
     while (line_bits.size() < 20) begin
       while (group_queue.size() == 0) begin
         build_slot();
         encode_slot();
       end
       code = group_queue.pop_front();
-      for (int n = 0; n < 10; n++)
+      starts = group_starts_slot.pop_front();
+      for (int n = 0; n < 10; n++) begin
         line_bits.push_back(code[n]);
+        line_slot_starts.push_back(starts && n == 0);
+      end
     end
-    for (int n = 0; n < 20; n++)
+    slot_start = 0;
+    for (int n = 0; n < 20; n++) begin
       value[n] = line_bits.pop_front();
+      slot_start |= line_slot_starts.pop_front();
+    end
+    if (words_out == slip_word) begin
+      group_delay = !group_delay;
+      slip_time = $realtime;
+    end
+    driven = group_delay ? {value[9:0], held_group} : value;
+    held_group = value[19:10];
+    word_has_slot_start = slot_start;
+    word_time = $realtime;
+    words_out++;
     #(drive_delay_ns);
-    rx_data = value;
+    rx_data = driven;
   end
 
   always @(posedge tx_clk) begin
