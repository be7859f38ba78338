Bindura-SRIO specification
==========================

Bindura-SRIO is a Serial RapidIO endpoint bridge for space use, built as one
IHP SG13G2 chip with 96 pads, eight SRAMs and about 38,000 logic cells. A
host talks to it over two 16-bit double data rate streams, and the link side
drives one 1.25 Gbaud lane through an external serializer with 20-bit
parallel data at 62.5 MHz. The core runs at 100 MHz at the slow corner
(1.08 V, 125 C). The chip is signed off flat as one level named ``bindura``,
with the top module ``bindura`` holding the pads and ``bindura_core`` below
it. There are no hardened partitions, because at this size a flat layout
takes minutes.

Everything seen at the pins and registers is defined in the Bindura-SRIO
interface document. This document explains how the chip does it and why it
is built the way it is.

Data flow
---------

Outbound, the host writes a packet into the outbound staging SRAMs and the
bridge posts a descriptor for it. The outbound queue picks one descriptor per
cycle under the RapidIO ordering rules. The copy engine moves the picked
packet from staging into a free slot of the retry buffer, and the link
transmitter reads it from there, fills in the ackID and the current priority,
appends CRC-16 and hands 32-bit words to the transmit crossing. Each
transmission, first or repeated, reads the retry buffer, and ackIDs are given
at transmission rather than at the copy. After a packet-retry or a
not-accepted, every packet not yet accepted becomes eligible again and the
pick runs afresh. A response can then leave ahead of requests that the
partner keeps retrying.

Inbound, the receive lane aligns and decodes the code groups, and the link
receiver separates control symbols (CRC-5) from packets (CRC-16, ackID). The
inbound router looks up the destination ID in the route table and writes the
packet into one of four host queues in the inbound buffer, or drops and counts
it. Responses are matched by transaction ID to the host tag in the transaction
table before they are queued. The host egress streams the queues out on the
host output stream.

Deadlock avoidance follows the RapidIO rules. A response goes out one
priority above its request, and a response that stays blocked is promoted one
more priority, up to 3. Requests are never promoted, since that would let a
request pass an earlier one of its own flow. Descriptors, staging blocks,
retry slots and inbound ring space are each reserved per priority. A packet
of priority p takes one only while room for a maximum packet is left for
every priority above p. Each host queue is split into a request ring and a
response ring, so responses pass requests on the way to the host, and
HO_READY low holds back request frames only. On the input side HI_READY can
refuse requests while still admitting responses.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 17 17 10 56

   * - unit
     - module
     - clock
     - job
   * - host input lane
     - ``hi_lane``
     - hi_clk
     - DDR capture of HI_DATA and HI_FRAME, words into the host crossing,
       HI_READY coding
   * - host ingress
     - ``host_ingress``
     - core_clk
     - frame checks, admission, descriptor, staging and transaction ID
       allocation, staging writes
   * - outbound queue
     - ``outbound_queue``
     - core_clk
     - ``DESCRIPTORS`` entries, four priorities, ordering, promotion,
       retry slot allocation, one-cycle pick
   * - copy engine
     - ``copy_engine``
     - core_clk
     - staging to retry buffer
   * - link transmitter
     - ``link_tx``
     - core_clk
     - ackID window, control symbols, CRC-16, replay, recovery, transmit
       crossing writes
   * - transmit lane
     - ``tx_lane``
     - refclk
     - 8b/10b encoding of two code groups a cycle, idle and clock
       compensation slots, TX_DATA
   * - receive lane
     - ``rx_lane``
     - rx_clk
     - RX_DATA capture, comma alignment, 8b/10b decoding, link
       initialization, receive crossing writes
   * - link receiver
     - ``link_rx``
     - core_clk
     - symbol and packet delineation, CRC and ackID checks, accept, retry and
       not-accepted decisions
   * - inbound router
     - ``inbound_router``
     - core_clk
     - route lookup with parity, response matching, ring selection or
       rejection
   * - inbound buffer
     - ``inbound_buffer``
     - core_clk
     - eight rings in the inbound SRAMs, space accounting, buffer status
   * - host egress
     - ``host_egress``
     - core_clk
     - frame service order, HO_DATA, HO_FRAME and HO_CLK
   * - transaction table
     - ``txn_table``
     - core_clk
     - 256 transaction IDs: free list, time-out sweep, match, failure reports
   * - SPI target
     - ``spi_target``
     - spi_sclk
     - mode 0 shift register, command decode, request toggle
   * - register file
     - ``reg_file``
     - core_clk
     - status, control, soft reset requests, route table access, counters
   * - clocks and resets
     - ``clock_reset``
     - all
     - test clock multiplexers, reset synchronizers, soft reset timers

The host input, receive and transmit paths cross clock domains through one
asynchronous FIFO module with Gray pointers (``async_fifo``, 16 words deep).
The SPI path uses a toggle with the request held stable, and single level
signals pass a two-flop ``sync_bit``. SRAMs, clock gates, clock multiplexers,
synchronizers and the TX_CLK delay sit behind wrappers (``sram_1024x32``,
``sram_512x32``, ``sram_256x48``, ``sram_256x16``, ``sram_pair``,
``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``,
``delay_line``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - SRAM
     - macro
     - instances
     - use
   * - retry buffer
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - rb0, rb1
     - 31 slots of 66 words (slot s at word s*66, 2046 of 2048 words), freed
       out of order on acceptance
   * - outbound staging
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - os0, os1
     - 64 blocks of 16 words, up to 5 blocks a packet, freed as the copy
       passes them
   * - inbound buffer
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ib0, ib1
     - four queues of 512 words, each a 288-word request ring and a 224-word
       response ring
   * - transaction table
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - tt
     - one entry per transaction ID: state, host tag, destination, priority,
       time stamp, parity
   * - route table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - rt
     - one entry per destination ID: enable, queue, parity

Each pair of 32-bit SRAMs is interleaved by word address bit 0. The bank is
address bit 0 and the bank address is the rest (bits 10:1 for the retry and
inbound pairs, bits 9:1 for staging). A sequential stream alternates between
the banks. Interleaving does not keep a write and a read apart, because two
pointers of equal parity meet on one bank about half the time.
Each pair therefore has an arbiter (``sram_pair``) that gives the read
priority and holds a waiting write in a one-word register. Demand stays below
1.5 accesses a cycle against the pair's two.

The SRAMs take their clock on the rising edge and give read data long after
it, unlike a flop. The read path budget at the slow corner is worked out
below with 5% derating on the access time, 0.3 ns of setup uncertainty and
0.25 ns of flop setup.

.. list-table:: Read path at the slow corner (ns)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - macro
     - access
     - derated
     - left of 10
     - note
   * - 1024x32
     - 7.3
     - 7.67
     - 1.78
     - retry and inbound buffers, the tightest
   * - 512x32
     - 6.4
     - 6.72
     - 2.73
     -
   * - 256x48
     - 5.3
     - 5.57
     - 3.88
     -
   * - 256x16
     - 5.0
     - 5.25
     - 4.20
     -

The 1.78 ns left on the 1024x32 must also cover the wire from the macro pin
and any clock skew between the macro and its register, which the skew target
alone allows to reach 0.6 ns. So each SRAM output goes straight into a
register beside the macro, with no logic in between, and we use the same rule
on the smaller macros so that all wrappers have the same latency. Each
wrapper also registers its inputs at the macro. A request presented in cycle
t has its address registered at the macro in t+1, the macro is clocked at the
end of t+1, the output register loads at the end of t+2, and the data is
usable in t+3.

On the input side the macros need long hold times at the slow corner, up to
0.92 ns on A_ADDR and 1.04 ns on A_DIN of the 256x48. A register's clock to
output is only about 0.35 ns, far short of that, so every SRAM input gets one
delay cell. There are
354 such inputs (address, data and the three enables of each macro). The
A_BM inputs are tied high in the wrappers and need none. A_DLY is tied to 1
and the BIST ports are tied off. The fast views of the SRAMs are
characterized at -55 C and stand in for the fast corner, where the cells are
at -40 C.

Parity on the two tables is generated on write and checked on every read.
A route table parity error drops and counts the packet. A transaction table
parity error quarantines the entry for one full time-out, so that a late
response cannot match a reused ID, and reports the tag to the host as
failed. A control register bit makes the next write of each table carry bad
parity, which lets the testbench reach both paths.

The route table is an SRAM without reset. After RESET_N the router writes
all 256 entries to 0 (disabled) before its first lookup, which takes 256
cycles. Meanwhile SPI reads of the table return 0 and SPI writes wait for the
end of the pass. The table is kept through a core soft reset, so the host
does not need to write it again.

Pipeline and critical paths
---------------------------

The core runs at 100 MHz at the slow corner with scan flops, clock gates, 5%
derating and 3% uncertainty included. These paths set the architecture.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - path
     - budget
     - plan
   * - SRAM read to register
     - one cycle
     - register at the macro, no logic
   * - outbound pick
     - one cycle
     - eligibility and promotion computed one cycle ahead per entry, the
       pick itself an age matrix and a four-way priority select
   * - staging to retry buffer
     - crosses between the arms
     - one transport register stage on the staging read and one on the
       retry write, at the arm boundary
   * - retry buffer to transmit crossing
     - crosses the east arm
     - registered read data, CRC-16 over 32 bits in one stage
   * - packet-retry to first repeated word
     - 8 cycles
     - see the replay bounds below
   * - not-accepted to first word held at the crossing
     - 8 cycles
     - the same path, with the word held at the write port
   * - receive lane to inbound buffer
     - south-east to north-west
     - two transport stages

Replay bounds
~~~~~~~~~~~~~

Without contention, a replay's first word must reach the transmit crossing
within 8 core cycles of the decoded packet-retry. Without contention means
that the crossing has room for the symbols and the word. The retry buffer
read port is always free, because ``link_tx`` is its only reader and reads
win over the copy engine's writes. The cycle count is as follows, with the
decode in cycle 0.

.. list-table:: Packet-retry
   :header-rows: 1
   :widths: 8 20 72

   * - cycle
     - unit
     - step
   * - 0
     - ``link_rx``
     - packet-retry(a) decoded and handed to ``link_tx``
   * - 1
     - ``link_tx``
     - next ackID set to a, ``requeue_all`` raised
   * - 2
     - ``outbound_queue``
     - every sent entry eligible again, eligibility and promotion registers
       loaded
   * - 3
     - ``outbound_queue``
     - age matrix and priority select, ``send_*`` registered
   * - 4
     - ``link_tx``
     - ``send_take``, read request for word 0 at the slot base address,
       which is kept in flops
   * - 5
     - SRAM wrapper
     - address registered at the macro, macro clocked at the end of the
       cycle
   * - 6
     - SRAM wrapper
     - output register loaded
   * - 7
     - ``link_tx``
     - word 0 patched with the ackID and priority, CRC-16 started, result
       registered
   * - 8
     - ``link_tx``
     - word 0 written into the transmit crossing

The bound is met with no cycle to spare. A stage added anywhere on this path
must be taken out elsewhere. The stomp for a packet under way, the
restart-from-retry and the start-of-packet symbol are written in cycles 1 to
7 while the read is in flight, since the crossing takes one word a cycle. The
transmit crossing holds up to 16 words, which is 51 core cycles of line time,
so an 8-cycle gap does not show on the line while the crossing holds at least
three words.

After a packet-not-accepted the protocol needs a link-request and a
link-response before anything is resent, and a bound counted to the resent
word would be a round trip later. Instead, the same eight cycles run from the
decoded not-accepted. The link-request is written in cycle 1, every sent
entry is requeued, and in cycle 8 the first word of the picked packet is held
at the crossing's write port. Because CRC-16 takes word 0 bits 31:26 as zero,
the ackID is filled in at the write port once the link-response gives it. If
the link-response shows that the held packet was accepted after all, the
word is dropped and the next pick is read. Two assertions in ``link_tx`` hold
both bounds.

Throughput
----------

Throughput is one 32-bit word each way every 3.2 core cycles, replay
included. A word slot is four code groups at 1.25 Gbaud and lasts 32 ns,
which is 3.2 cycles of the 100 MHz core clock. The workload run of the
testbench prints two lines::

   FIGURE out_cycles_per_word X
   FIGURE in_cycles_per_word Y

Each figure is the number of core cycles in the measurement window divided by
the link word slots in that window that carried a packet word (the CRC word
included) or a control symbol, plus the clock compensation slots that the
protocol requires. Any other idle slot counts against the figure, whether
the window was full, a link-response was awaited, or the design had nothing
ready. The workload also prints its idle slots by cause. A repeated packet
counts like a first one, which includes replay. Not-accepted recovery stops
the line for a round trip by protocol. Its runs check function and the
replay bound, not throughput.

Round trip and line rate
~~~~~~~~~~~~~~~~~~~~~~~~

A packet of n words (without the CRC word) takes S = n + 2 slots on the
line: the start-of-packet symbol, the n words and the CRC word. Its
end-of-packet is the next packet's start. A descriptor is held from the
host's first word until the partner accepts the packet. If the line is to
stay busy, enough descriptors must be in use to cover that time, so

   usable descriptors x S >= R + F(n)

where R is the acknowledgement round trip and F(n) the latency of the chip
itself, both in slots. How many descriptors a stream can use is set by
HI_READY, whose thresholds follow from its latency.

A permission rests on the free counts of one core cycle, say at time P. The
permission register, two synchronizer flops and the HI_READY register bring
it to the pin, and the host samples it one HI_CLK cycle after launch, so the
last sample that can still show it comes at most 70 ns after P. A response
permission is read from two samples, one of which may already show the
withdrawn level, which extends this by one cycle. The header word may follow
4 cycles after the sample, so a frame can start under the permission until
P + 170 ns. From its header word to its admission at word 0 a frame takes at
most 110 ns: word 0 enters the crossing 60 ns after the header's first
half-word, the core-side synchronizer takes up to 30 ns, and the read
register and the admission 20 ns. Every frame admitted after P under that
permission therefore has its header word between P - 110 ns and P + 170 ns.
The shortest frame, a 2-word response with its gap, lasts 4 HI_CLK cycles,
so at most four frames fit in these 280 ns (a fifth would need 320 ns), and
the 40 ns left over cover a short stall of the staging write. The frame
margin is 4.

Responses get the margin above the three descriptors reserved for the
priorities above 0, so HI_READY allows them from 7 free descriptors.
Requests get a second margin on top, 11 descriptors, so that requests alone
never take the room kept for responses. Of the four frames only the last can
be longer than 16 words, since a 17-word frame outlasts the window, so they
take at most 3 + 5 = 8 staging blocks, and the block thresholds are
15 + 8 = 23 and 31. Requests also need 4 free transaction IDs. A stream of
request frames thus holds at most DESCRIPTORS - 10 descriptors (6, 22 and 38
at 16, 32 and 48), and the reservation rule leaves a priority-0 stream 28 of
the 31 retry slots. Responses can use more, which makes a request stream the
worst case. A freed descriptor is taken again only after HI_READY has shown
the permission and the host has started its next frame, which adds about
13 core cycles to the time a descriptor is held.

We define R as the time from the slot that carries a packet's
start-of-packet symbol on TX_DATA to the slot that carries its
packet-accepted on RX_DATA. F(n) adds up the rest, estimated from the
pipeline.

.. list-table:: Chip latency of one packet (core cycles)
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - host frame, header and n words at one word per HI_CLK cycle
     - 2(n + 1)
   * - last word through the host crossing into staging, post
     - 14
   * - copy pick, staging read, transport, retry buffer write, copy done
     - n + 10
   * - send pick, retry buffer read, crossing and lane to the start symbol
       on TX_DATA
     - 20
   * - packet-accepted from RX_DATA through the lane, crossing and
       ``link_rx`` to the freed descriptor
     - 18
   * - freed descriptor to the next header word, through HI_READY and the
       host
     - 13
   * - total
     - 3n + 77

So F(n) = (3n + 77) / 3.2 = 0.9375 n + 24.06 slots. The requirements ask
that at 16 descriptors line rate holds exactly from 128-byte packets
(n = 32) up, which fixes the round trip:

   6 x 34 = 204 >= R + 30 + 24.06, so R = 149 slots = 4.768 us.

The workload and the partner model use this round trip. At n = 31 the left
side is 6 x 33 = 198 against 202.1 needed, and 128 bytes is exactly the
threshold. Each further word adds 6 slots to the left side and less than
one slot to the right, which covers every larger packet too.

Line rate also needs the 31-packet ackID window and the 28 retry slots to
cover the round trip. An ackID is held from its transmission to the decoded
acceptance, about R + 9 slots, and 31 x S >= 158 needs n >= 4. A retry slot
is held from the copy to the freed descriptor, (n + 48) / 3.2 + R slots, so
28 x S >= 164 + 0.3125 n needs n >= 4.

.. list-table:: Packet sizes at line rate, request stream, R = 149 slots
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - DESCRIPTORS
     - usable
     - descriptors need
     - window needs
     - slots need
     - line rate from
   * - 16
     - 6
     - n >= 32
     - n >= 4
     - n >= 4
     - 32 words (128 bytes)
   * - 32
     - 22
     - n >= 7
     - n >= 4
     - n >= 4
     - 7 words (28 bytes)
   * - 48
     - 38
     - n >= 3
     - n >= 4
     - n >= 4
     - 4 words (16 bytes)

The conditions hold for the mean packet of a steady mix. At 16 descriptors
the workload therefore sends packets of 32 words and up each way (host
writes of 32 to 48 words, partner reads answered by 32-word and longer
responses), and the partner model retries every 64th packet, inside the
window. A retry does not idle the
line, because the requeued packets are sent again at once and their new
acknowledgements arrive one round trip later, just as the next descriptors
come free.

Inbound, the host output stream moves one word every two core cycles, faster
than the link, and the host egress keeps up while the host accepts. The
router writes a packet into its ring as it arrives, and the ring checks its
reservation against the actual frame of n + 1 words once the packet has
ended. A priority-0 request of n words therefore finds room while its request
ring holds at most 153 - n words, and back-to-back priority-0 requests to one
queue are taken without retries as long as the egress keeps up. The bench run
inbound_rate shows this at the largest size: 66-word priority-0 requests into
one queue at line rate, with HO_READY always high, filled every RX_DATA slot
(3.20 core cycles per word), met no retry and left the host output at 0.31
words per core cycle. Sign-off judges both figures as goals: at most 3.2 core
cycles per word and no retry.

The receiver must also keep up with the shortest packets. A 2-word response
with its CRC word and start symbol takes four slots, 12.8 core cycles.
``link_rx`` therefore keeps reading the receive crossing while earlier
packets wait for their verdicts, with a queue of four decisions (reading
stops at three), and checks each new packet's ackID against the expected
ackID plus the packets still pending. The router gives each packet one of
four slots when its word 0 arrives, starts the route lookup a cycle later and
the transaction match once word 1 and the route are known, and stops the
receiver through ``pkt_ready`` when its 8-word input queue or its slots run
short. The verdict reaches ``link_rx`` two cycles after a packet's last word
is written (one cycle after the route of a rejected packet is known), and
the acknowledgement leaves about eight cycles after the packet's end. Errors
and special symbols are handled only once the decision queue is empty, so
they act on the same state as in a receiver with one packet in flight.
Streams of 2-word and 3-word packets of every routing outcome run back to
back at 12.8 and 16 cycles a packet in unit simulation, with at most one word
waiting in the crossing.

Interface timing
----------------

The budgets at the pins are listed in the interface document. This section
works out the margins from the pad delays in the kit's Liberty. The input
pad sg13g2_IOPadIn rises in 0.13 ns and falls in 0.68 ns at the slow corner
(0.05 and 0.30 ns at fast), taken at the smallest characterized input
transition of 0.12 ns. Its fall delay grows by about 0.45 ns per ns of input
transition. The constraints give each clock port a 0.5 ns edge, which adds
about 0.13 ns to each falling clock edge below. Into 10 pF,
sg13g2_IOPadOut16mA takes about 4.3 ns at slow (1.5 to 1.8 ns at fast) and
sg13g2_IOPadOut30mA about 3.9 to 4.1 ns. All figures below are estimates
until the first placed run, with 5% derating late and early.

Transmit window
~~~~~~~~~~~~~~~

The serializer wants TX_DATA 6.0 ns before and 1.5 ns after the rising
TX_CLK edge. TX_CLK is REFCLK forwarded. The data and the clock both start
at the REFCLK pad and leave through the same 16 mA pad type, whose delays
cancel apart from the derating. A plain rising-edge launch would put the
data change right on the capturing edge. So we launch TX_DATA on the falling
edge of refclk, half a period early, and add about 2 ns of delay cells
(``delay_line``, three sg13g2_dlygate4sd3_1 next to the TX_CLK pad) to the
forwarded clock, which moves the capturing edge later.

.. list-table:: TX_DATA against TX_CLK (ns), launch at 8.0, capture edge from REFCLK at 16.0
   :header-rows: 1
   :widths: 52 16 16

   * - term
     - slow
     - fast
   * - REFCLK pad, falling (data) / rising (clock)
     - 0.68 / 0.13
     - 0.30 / 0.05
   * - refclk route and tree to the TX registers
     - 0.90
     - 0.45
   * - register clock to output and route to the pad
     - 0.45
     - 0.21
   * - output pad into 10 pF (data and TX_CLK)
     - 4.30
     - 1.5 to 1.8
   * - route from REFCLK to the delay line
     - 0.60
     - 0.30
   * - delay line
     - 2.00
     - 0.95
   * - data arrival, late (early)
     - 14.65 (14.01)
     - 10.91 (10.33)
   * - TX_CLK edge, early (late, from REFCLK at 0)
     - 22.68 (7.38)
     - 18.95 (3.27)
   * - setup slack (edge - 6.0 - 0.48 uncertainty - arrival)
     - 1.55
     - 1.56
   * - hold slack (arrival - edge - 1.5 - 0.05)
     - 5.08
     - 5.51

Without the delay line the setup slack at slow is -0.35 ns, and a REFCLK
edge of 1.2 ns transition takes another 0.5 ns off. With the delay line we
keep about 1 ns of setup even with that slow edge, and several nanoseconds of
hold at both corners. The REFCLK and TX_CLK routes
pass the notch, about 0.8 mm, and are part of this budget. A buffer beside
the last delay cell drives the TX_CLK wire (see Clock transitions). The sharper
edge makes the TX_CLK pad faster and moves TX_CLK about 0.6 ns earlier at
slow, which the setup slack above gives up.

Receive window
~~~~~~~~~~~~~~

RX_DATA changes from 2.0 ns and settles by 7.0 ns after the rising RX_CLK
edge, and the bridge captures it on the next rising edge. Setup has plenty of
room. Even from RX_DATA[0], about 1.6 mm from the receive lane, the data
arrives by 7.0 + 1.05 x (0.68 + 0.9) = 8.66 ns against a required time near
16.5 ns, leaving about 7.9 ns. Hold is what limits the rx_clk tree. With the
data pad rising in 0.13 ns and 0.1 ns of route, the data is stable until
2.0 + 0.95 x 0.23 = 2.22 ns, and the capturing clock plus 0.05 ns of hold
uncertainty and 0.09 ns of flop hold must come before that:

   1.05 x (0.13 + T) + 0.14 <= 2.22, so T <= 1.85 ns.

The rx_clk tree after the pad must therefore stay under about 1.8 ns at the
slow corner. The receive lane is a compact cluster at the RX_CLK pad and its
data pads route to it, since the setup side has nanoseconds to spare and the
hold side does not.

Host windows
~~~~~~~~~~~~

HI_DATA and HI_FRAME change from 1.0 ns and settle by 4.5 ns after each
HI_CLK edge, and each half-word is captured on the next edge, 10 ns later.
The falling-edge capture is the hard case for hold, because the clock passes
the slow falling edge of the pad (0.68 ns) while the data may rise through it
in 0.13 ns. Without help, the data at 1.0 + 0.95 x (0.13 + 0.2) = 1.31 ns
meets a clock at 1.05 x (0.68 + 0.5) + 0.08 = 1.32 ns and hold fails. Each
HI input therefore passes one delay cell at the lane (about 0.6 ns at slow),
which leaves about 0.56 ns of hold, and the falling-edge capture clock stays
within 0.5 ns of the HI_CLK pad. Setup keeps more than 3.5 ns on both edges.

HI_READY is launched on the rising HI_CLK edge and read by the host at the
next one, 20 ns later. Its arrival of about 1.05 x (0.13 + 0.5 + 0.35 + 4.0)
= 5.2 ns against 20 - 4.5 - 0.6 = 14.9 ns leaves plenty of setup.

HO_DATA, HO_FRAME and HO_CLK are all launched on the rising core_clk edge and
leave through 16 mA pads. Data and clock therefore move together, and each
HO_CLK edge opens a new half-word. The output budget allows a new half-word
to appear at the pins at most 1.0 ns before the HO_CLK edge that goes with
it. Derating the two 4.7 ns paths apart costs 0.47 ns. The HO registers and the HO_CLK toggle
register sit together on one clock branch, and their skew
must stay under 0.3 ns. That leaves about 0.2 ns of hold at slow, the
tightest port margin of the chip, and about 4.1 ns of setup.

SPI window
~~~~~~~~~~

SPI_MOSI and SPI_CS_N settle at most 40 ns after the falling SPI_SCLK edge
and are captured on the next rising edge, 50 ns later at 10 MHz. SPI_MISO is
launched on the falling edge and must be valid 40 ns before the next rising
edge, which with 3 ns of uncertainty leaves 7.0 ns for the clock pad, the
tree, the register and the output pad. With the MISO register at the pad and
the 30 mA pad, 1.05 x (0.68 + 0.3 + 0.35 + 0.1 + 4.1) = 5.81 ns leaves about
1.2 ns. A 4 mA pad chosen by rate would miss by about 4 ns, which is why the
outputs timed against an input clock (SPI_MISO and HI_READY) use
sg13g2_IOPadOut30mA.

A read cannot wait for the core in the 50 ns between the last address bit and
the first data bit, and SPI_SCLK runs only inside a transfer. So a read is
requested after the address and a turnaround byte follows, giving the core
eight SPI_SCLK periods (800 ns at 10 MHz) to fetch the register. A route
table read waits for the router's lookups and the 3-cycle SRAM read, and
stays well within that. The request crosses as a toggle with the address and
data held stable, and the core does not wait for SPI_SCLK edges that may not
come.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - clock
     - port
     - period
     - source and use
   * - core_clk
     - CORE_CLK
     - 10 ns
     - core logic, all eight SRAMs, host output stream. 40 ns in test mode.
   * - ho_clk
     - HO_CLK
     - 20 ns
     - core_clk divided by 2, generated on the HO_CLK port and forwarded
   * - refclk
     - REFCLK
     - 16 ns
     - transmit lane
   * - tx_clk
     - TX_CLK
     - 16 ns
     - refclk forwarded through the delay line, generated on the TX_CLK port
   * - rx_clk
     - RX_CLK
     - 16 ns
     - receive lane, from the serializer
   * - hi_clk
     - HI_CLK
     - 20 ns
     - host input lane, from the host
   * - spi_sclk
     - SPI_SCLK
     - 100 ns
     - SPI target, mode 0

The source clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps. Each crossing between them goes through
one of the crossing structures above, and its paths are bounded by a maximum
delay rather than cut. HO_READY is asynchronous and passes a synchronizer.

Resets
------

There are five reset domains. RESET_N resets all of them, asynchronously on
assertion and synchronously on release in each clocked domain. A self-timed
soft reset lets each of core, refclk, rx and hi be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - domain
     - reset by
     - clears
     - keeps
   * - core
     - RESET_N, SOFT_RESET bit 0
     - all core_clk logic, the three core crossings on both sides
     - ackID state, the transaction table's recovery flag, the route table
       contents, the SPI handshake side of ``reg_file``, the soft reset
       logic, RESET_COUNT
   * - refclk
     - RESET_N, SOFT_RESET bit 1
     - ``tx_lane``, the transmit crossing on both sides
     -
   * - rx
     - RESET_N, SOFT_RESET bit 2
     - ``rx_lane``, the receive crossing on both sides
     -
   * - hi
     - RESET_N, SOFT_RESET bit 3
     - ``hi_lane``, the host crossing on both sides
     -
   * - spi
     - RESET_N, SPI_CS_N high
     - bit counter, shift register, command decode
     - request toggle and held request, reset by RESET_N only

A crossing is cleared on both sides when either side is reset. It reports
not ready on the running side until both sides are out of reset, and it
sends an abort to the logic on the running side. That logic drops the packet
or frame that it has started, frees its resources and counts it. The
transmit direction is the exception. There ``link_tx`` treats the abort as a
packet-not-accepted and loses nothing, because all its packets are still in
the retry buffer. Each FIFO word carries a start-of-frame flag, and a frame
start in mid-packet aborts the packet too. No port accepts a transfer while
the logic behind it is in reset.

Each soft reset alone has a limited effect. A hi reset drops every host
frame that the core has not read whole from the host crossing, and
HOST_FRAME_ERRORS counts each of them once (interface, Resets; Release 1.4).
The host sends them again once HI_READY allows. An rx
reset drops the packet being received, and ``link_rx`` answers with
packet-not-accepted. The partner recovers with link-request and resends. A
refclk reset cuts the packet on the wire, and ``link_tx`` recovers with
link-request and resends it. A core reset drops every packet, descriptor,
transaction and inbound frame in the core and returns the registers and
counters to their reset values. The ackID state, RESET_COUNT and the route
table survive, which lets the link resume without resetting the partner.

Minimum lengths
~~~~~~~~~~~~~~~

A crossing side sees the other side's reset through two synchronizer flops
and clears its Gray pointers in the next cycle. The slowest side needs
three of its own cycles (60 ns at HI_CLK), and each reset synchronizer needs
two cycles to release. RESET_N must stay low for at least 320 ns, sixteen
cycles of the slowest running clock, which covers the host crossing five
times over. The soft resets hold their domain for 64 core_clk cycles
(640 ns, 40 REFCLK or RX_CLK cycles, 32 HI_CLK cycles), well over the 90 ns
that the host crossing needs with its core side. The spi domain is reset for
as long as SPI_CS_N is high, which the interface requires to be at least
100 ns between transfers.

After RESET_N the transaction table writes all 256 entries FREE before the
first allocation (2.56 us), and after a core soft reset it sweeps the table
once to quarantine and report the transactions in flight. Until a sweep has
freed enough transaction IDs, HI_READY admits response frames only.

Soft reset sequence
~~~~~~~~~~~~~~~~~~~

The spi domain cannot use a synchronizer, since SPI_SCLK runs only inside a
transfer. Its logic is reset asynchronously while SPI_CS_N is high or RESET_N
is low and released by the falling SPI_CS_N, which comes at least 50 ns
before the first rising SPI_SCLK edge and is timed as recovery and removal
against spi_sclk. The soft reset logic and the core side of the SPI handshake
are reset by RESET_N only. A soft reset written over SPI is acknowledged
before the reset asserts and is never replayed. A soft reset runs like this:

#. The host writes SOFT_RESET over SPI with one bit per domain.
#. The handshake side of ``reg_file`` completes the write and passes the bits
   to ``clock_reset`` as a one-cycle request.
#. ``clock_reset`` asserts the domain resets at once and holds them for 64
   core cycles. For the core it raises ``core_in_reset``, and SPI reads return
   0xFFFFFFFF and writes are discarded meanwhile.
#. Each domain leaves reset through its own synchronizer, and each crossing
   reports ready once both of its sides are out of reset.
#. After a core reset, ``clock_reset`` pulses ``reset_report``, the host
   egress sends the reset report, the transaction table reports each
   transaction that was in flight, and RESET_COUNT counts the reset.

The ackID state (next to send, oldest unaccepted, next expected) is kept
through a core soft reset. Without it the bridge would restart at ackID 0
while the partner expects some other value, and recovery could not resolve
the window. On release ``link_tx`` sends link-request/input-status and takes
the partner's expected ackID from the link-response as its next ackID. The
packets that the reset dropped had not been accepted, and nothing is resent
twice.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - mode
     - TEST_MODE
     - HI_FRAME
     - clocks
   * - func
     - 0
     - host frame
     - all seven clocks above
   * - shift
     - 1
     - scan enable, 1
     - core_clk at 40 ns drives every domain through the test clock
       multiplexers
   * - capture
     - 1
     - scan enable, 0
     - as in shift

In test mode HI_DATA[15:0] are the scan inputs and HO_DATA[15:0] the scan
outputs of 16 chains, the reset synchronizers are bypassed and the clock
gates are enabled by scan enable. The tester takes 10% to 45% of the scan
clock period at the pins, the same share as the host takes of its window.

The lanes' falling-edge flops (TX_DATA, the lower half-word and frame bit of
HI_DATA, and SPI_MISO) have clocks of their own. In functional mode each is
the lane's pad clock through an inverter; in test mode it is core_clk itself,
so every flop of the chip captures and shifts on the rising edge. Had they
stayed on the falling edge, an input arriving at 45% of the scan period
would have 5% of it left before the capturing edge, and an output launched
at 50% could not be valid 45% ahead of the next rising edge.

Floorplan
---------

The pad order on each side is inherited and runs counter-clockwise. The IO
cells are 180 um deep and 80 um wide, and the ring sits 140 um inside the die
edge for the bond pads and the seal ring. Twenty-four pads a side need

   2 x 140 + 2 x 180 + 24 x 80 = 2560 um,

so the die is at least 2.56 mm square. Keeping a 35 um channel between the
core box and the IO ring on each side leaves a core box of
2560 - 2 x (140 + 180 + 35) = 1850 um, and each arm of the L is about 925 um
wide.

The core is an L. Its north-east sixth, the east half by the north third
(925 x 617 um), is kept for the analog team's temperature and supply
monitor, with a placement blockage and a routing blockage on Metal1 to
Metal5. Pads beside the notch connect through the channel between the core
box and the IO ring. The west arm, the core box's west half at full height,
holds the host side. The east arm, the east half below the notch, holds the
link side.

::

    north pads, west to east: CORE_CLK VSS VDD TEST_MODE RESET_N HO_READY
    HO_CLK HO_FRAME HO_DATA[15..12] | HO_DATA[11..0] above the notch
          +---------------------------------+---------------------------------+
          | [ib0 R0]    :    [ib1 R0]       |                                 |
          | host egress, inbound buffer     |  notch: monitor, kept           |
    west  | inbound router, rt              |                                 |  east
    pads  |                                 +---------------------------------+  pads
    HI,   | reg file                          [rb0 R0]          [rb1 R0]      |  TX,
    SPI   | host ingress      outbound queue  link transmitter, copy engine   |  REFCLK
          | hi lane (HI_CLK)                  link receiver           tx lane |
          | SPI target (SPI_SCLK)             txn table                       |
          | [os0 MX]  [os1 MX]                [tt MX]                 rx lane |
          +-------------------------------------------------------------------+
    south pads, west to east: RX_DATA[0..19] RX_CLK VDD VSS IOVDD
    (: is the channel kept for the north pad signals and the CORE_CLK trunk)

The macros are 416.64 x 336.46 um (1024x32), 416.64 x 191.34 um (512x32),
596.48 x 118.78 um (256x48) and 236.80 x 118.78 um (256x16). They sit on the
core's edges in R0 or MX so that their pins, all on one edge, face the logic
that uses them, with halos of at least 20 um and channels of at least 40 um.
Signals cross an SRAM only on Metal5, which runs east-west. No SRAM row may
therefore cut a north-south data path. The rules behind the sketch are these.

- The south edge of the west arm takes os0 and os1 in MX, 2 x 416.64 plus
  four 20 um halos = 913 um of 925.
- tt goes in MX at the west end of the east arm's south edge (636 um with
  halos), and the receive lane takes the remaining 289 um at its east end,
  beside RX_CLK.
- rb0 and rb1 in R0 fill the width under the notch (913 um). The transmit
  lane sits at the east edge directly below rb1. REFCLK and TX_CLK, which
  are beside the notch, reach it through the 35 to 55 um gap between the
  notch and the pad ring.
- ib0 and ib1 in R0 fill the north edge of the west arm, with the 40 um
  channel between them and the strip west of ib0 kept for the north pad
  signals and the CORE_CLK trunk. HO_DATA[11:0] sit above the notch and reach
  their registers along the ring channel, which costs setup margin, not
  hold.
- The staging SRAMs (west arm) and the retry buffer (east arm) are apart on
  purpose. The copy engine and the link transmitter are the paths that cross
  between the arms, and they are registered at the crossing.
- Each pad-clocked lane is a compact cluster at its own clock pad: the
  receive lane at RX_CLK, the host input lane at HI_CLK, and the SPI target
  with the SPI_MISO register at SPI_SCLK.
- The route table sits with the inbound router, and its final place follows
  the first global placement.

Die size
~~~~~~~~

The die is fixed at RTL freeze from 52% utilization of the free L area or
from the pad ring, whichever is larger. With a core box of side C, halos h =
20 um and macro sizes w x l,

   A_free(C) = 5/6 x C^2 - sum over the eight SRAMs of (w + 2h)(l + 2h)

and the die side is max(2560 um, C + 710 um), where C is the smallest side
with A_cells / A_free(C) <= 0.52. The eight SRAMs with halos take about
1.044 mm^2, and at C = 1850 um the free L area is 2.852 - 1.044 = 1.808 mm^2.
The pad ring therefore sets the die as long as the cell area at RTL freeze is
at most 0.52 x 1.808 = 0.940 mm^2.

At RTL freeze the synthesized netlist holds 0.809 mm^2 of standard cells
(floorplan stage). The SRAMs sit on the core's edges, so only the parts of
their halos inside the core box count, 0.971 mm^2 with the SRAMs. For 52%
the free L area must be 0.809 / 0.52 = 1.556 mm^2, which a core box of about
1740 um gives, for a die of 2451 um. The pad ring needs more: 24 pads of
80 um a side, the gaps that the kit's supply pads need beside their
neighbours, and 2 x (140 + 180) um of ring, bond pad and seal ring space come
to 2590 um. The die is therefore set by the pad ring.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 2590 x 2590 um, (0, 0) to (2590, 2590), 6,708,100 um^2
   * - core box
     - 1879.68 x 1878.66 um
   * - notch
     - from (1295.04, 1606.50) to the core box's north-east corner
   * - free L area
     - 1,981,864 um^2
   * - utilization after placement with scan
     - 42.5%

The free area and the utilization come from the floorplan check on the placed
layout, the die figures from the floorplan stage.

Clock distribution and hold
---------------------------

CORE_CLK enters at the west end of the north side, the corner nearest the
host side and farthest from the retry buffer. A placed trunk of large
buffers on a wide, double-spaced route carries it about 1.5 mm to the clock
centre of the L near its inner corner, and the tree is built from taps there.
The farthest sinks, the staging SRAMs in the south-west and the lanes in the
south-east, are about 2.2 mm from the centre. We expect 0.13 ns in the pad,
about 0.8 ns in the trunk and 1.6 ns in the tree and leaves, against the
targets below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - limit
     - reason
   * - core_clk insertion from the pad, slow corner
     - 3.5 ns
     - requirement
   * - core_clk skew over all flops and the eight SRAM clock pins
     - 0.6 ns
     - requirement, SRAM read margin
   * - rx_clk tree after the pad, slow corner
     - 1.8 ns
     - RX hold (receive window)
   * - hi_clk falling-edge capture clock after the pad
     - 0.5 ns
     - HI hold (host windows)
   * - hold buffers
     - 8% of cell area
     - requirement

The SRAM clock pins are sinks of the register tree, not of a separate macro
tree. The tree builder gives each SRAM a leaf of its own, and these leaves
come out 0.3 to 0.45 ns ahead of the flops, which alone takes the skew to
about 0.55 ns. After the trees are built, the layout puts up to four small
buffers in front of each SRAM clock pin, one at a time, until the pin arrives
between the early end of the flops (their 2nd percentile) and their mean.
The SRAMs then sit inside the flops' spread. An SRAM that is early still adds
to the read margin and costs input hold, and the mean bounds what the inputs
give up. The main customers of hold buffers are the 354 SRAM inputs (about
5,800 um^2 of sg13g2_dlygate4sd3_1, under 1% of any cell area above
0.58 mm^2), the pad inputs, and the test-mode paths between domains, where
all domains run on core_clk through trees of different insertion. The
insertion and skew report per domain names each SRAM.

Clock gating
~~~~~~~~~~~~

Release 1.0 and revision 1.1 have 32 clock gates, all inferred by synthesis
on the read data registers of the eight SRAM wrappers (6 x 32 + 48 + 16
bits), so 256 of the 8,071 flops are gated. Release 1.2 gates the rest of the
core. Every register group of 8 bits or more that holds its value while its
enable is false gets a test-enabled latch gate (sg13g2_slgcp_1) through the
``clock_gate`` wrapper, so the gate is written in the RTL next to the
registers that it clocks. A group is the set of flops that one process loads
under one load condition, such as a FIFO storage word or one field of a
descriptor entry. Its gate's enable is exactly that load condition, and the
register's own enable multiplexer goes, since the gated clock only ticks when
the register loads. A group of more than eight flops has one gate, and the
tree builder puts buffers behind it (the cells' fanout limit is 8). Release 1.2 (below) gives the reason synthesis can't
do this itself, and the analysis behind the choice of groups.

A storage array whose words are gated one by one (the crossing FIFOs, the
queues and the entry fields) is declared as a packed vector of words,
``logic [DEPTH-1:0][WIDTH-1:0]``. Declared as an unpacked array, each word
on its own gated clock, a reader that collects an array into one memory
keeps it as a memory with a write port per clock, which it cannot turn into
registers; packed, each word is a register in every reader, and the
register-by-register proof against 1.1 pairs every bit.

Some registers are never gated, because their clock arrival is part of a
port budget or a crossing rule:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - registers
     - reason
   * - RX_DATA capture, TX_DATA launch, the HI lane's falling-edge half,
       SPI_MISO
     - port registers of the pad-clocked lanes, timed against the pad
       (Interface timing)
   * - HO_DATA, HO_FRAME and the HO_CLK toggle flop
     - they share one clock branch, which holds their 0.2 ns hold margin
       against the forwarded HO_CLK
   * - synchronizers and reset synchronizers
     - the crossing rules count their stages from an ungated clock
   * - scan lockup latches
     - they are no register group; the layout adds them on the clock of
       the flop before them, which may be a gated branch, and every gate is
       open in shift
   * - registers in the refclk domain
     - the transmit lane's launch flops hold the TX_DATA budget with the
       1.0 refclk insertion, and the rest of the domain is under 100 flops

The 18 registers that launch the forwarded host output bus are pulled by
global placement towards their pads on the north side, above the SRAMs and
the notch, where there is no row, and legalization drops each at the nearest
free site, which for HO_FRAME and HO_DATA[0] lay 180 um and 1,100 um from the
rest. The tree builder clusters sinks by place, so it hung those two on other
branches. The 1.2 flow therefore gathers the 18 about the HO_CLK toggle flop
after the spare cells and before the reset trees and detailed placement.
Gathered, they mostly fall into the builder's clusters under one parent net,
but the builder may still hang one on a leaf of a neighbouring branch, so a
stage after the tree moves any such register to the nearest leaf with room
under the parent that feeds the most of them, without adding or moving a
cell. The project's check ``host_output_branch`` fails unless every leaf net
that clocks the 18 is fed by one net.

A gate is placed with the flops that it drives and is a node of the clock
tree. The tree builder balances every gated branch against the ungated sinks
and the eight SRAM clock pins, and insertion and skew are measured over all of
them, gated or not, with the targets above. The gate's latch must take its
enable before the clock edge at the gate, and that edge comes earlier than
at the flops by the gated branch's own insertion, typically 0.2 to 0.4 ns.
Enables therefore come from registers or from short logic after them, and the
worst enable paths are reported at slow and fast in every mode. At slow the
1.0 paths leave 0.9 ns, so a gate may sit up to 0.4 ns ahead of its flops and
still leave 0.5 ns for the latch's setup. Release 1.2 computes no enable a
cycle ahead: a lookahead needs a register that 1.1 does not have, which the
register-by-register proof against 1.1 could not pair.

In scan shift every gate is opened by the scan enable on its SCE pin, and in
capture it follows its functional enable, as the 1.0 gates do. Every flop
behind a gate stays on its chain. A gate never stands in a reset path: every
gated flop takes its asynchronous reset directly, without a clock.

Clock transitions
~~~~~~~~~~~~~~~~~

Every clock path is held to 0.5 ns of transition, set on the clocks of each
mode in the constraints and met at the slow corner. The limit comes from the
SRAM clock pin. A_CLK is characterized for input transitions up to 0.595 ns
(its max_transition in the slow views), and beyond that the SRAM's access and
setup tables are extrapolated. Taking off the 5% late derate and about 10% for
the difference between the flow's extraction and sign-off's gives
0.595 / 1.05 / 1.1 = 0.515 ns, which we round down to 0.5 ns.

The clock buffers' own tables run to 2.5 ns, so they set no tighter bound, but
they show what the limit costs. In the slow views a buffer's output edge
hardly depends on its input edge, and it reaches 0.5 ns at about a quarter of
the cell's max_capacitance (0.62 of 2.4 pF for sg13g2_buf_8, 1.24 of 4.8 pF
for sg13g2_buf_16). The limit therefore leaves the tree builder its usual
fanout and wire lengths and binds only where a weak cell drives a long wire.
The delay does grow with the input edge. sg13g2_buf_8 into 0.31 pF takes
0.26 ns after a 0.02 ns edge, 0.40 ns after 0.33 ns and 0.48 ns after
0.64 ns, so two leaves whose input edges differ by 0.1 ns differ by about
0.04 ns per stage.

The one place on the chip that broke the limit was the forwarded TX_CLK. The
last delay cell of ``delay_line`` sits at the south edge of the notch and
drove the 0.7 mm of wire to the TX_CLK pad itself, which left a 0.88 ns edge
at the pad at slow. A buffer (sg13g2_buf_8) beside the delay cell now drives
that wire.

The limit covers every pin from a clock pad's core-side output down to the
register, latch and SRAM clock pins, including the clock gates, multiplexers,
inverters and delay cells on the way. The board side of the pads is left out.
The edge into each clock input pad is the 0.5 ns board edge of the
constraints, and the pad outputs of HO_CLK and TX_CLK drive the 10 pF board
load, which the pad tables cover.

Power
-----

Core VDD and VSS come from two pads each, at the south-east and the
north-west, and the IO supplies from IOVDD on the south and east sides and
IOVSS on the east and west sides. A core ring and straps on TopMetal1 and
TopMetal2 feed the Metal1 rails. Metal5 stripes cross each SRAM's Metal4
supply pins (VDD!, VDDARRAY! and VSS!), since the signals may only cross an
SRAM on Metal5 in the east-west direction. Static IR drop is at most 3% of
the supply per rail. The strap pitch is set from the first static IR run,
which is recorded with the runs.

Sizing
------

The sizing parameter is ``DESCRIPTORS`` in the design package, from 16 to 48,
planned at 32. It moves the cell count more than anything else, since each
descriptor adds an entry of state, a row and a column of the age matrix, and
a share of the pick. The size figure is the synthesized logic cell count
without buffers and ties. ``DESCRIPTORS`` is set once, after the first
synthesis, to the value whose count comes nearest 32,000. The throughput
section gives the packet sizes at line rate for 16, 32 and 48.

The first synthesis of the whole chip, at the slow corner with a 10 ns core
clock, counted 44,157 logic cells at 32 descriptors and 37,276 at 16
(inverters included, buffers, ties, pads and macros left out). The outbound
queue alone takes about 11,700 cells at 32 entries and 5,900 at 16, since
its age matrix grows with the square of the entry count. ``DESCRIPTORS`` is
therefore 16, the smallest value the plan allows. Line rate then holds for
packets of 128 bytes and up, as the plan states for 16 entries.

The plan's 32,000 cells could not be reached by ``DESCRIPTORS`` alone, and
no function was cut or padded to meet it. The planned size is therefore
corrected to the count measured at ``DESCRIPTORS`` = 16, which is 38,205
logic cells for the frozen RTL (flat synthesis, ``build/flow/synth``). The
table below shows where they go, from a synthesis that keeps every module
(``make unit-sizes``), which counts 38,664 because logic is not optimized
across the kept borders. The three clock-crossing FIFOs, the outbound queue
and the transaction table take about two thirds of the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 15

   * - unit
     - copies
     - logic cells
     - share
   * - ``async_fifo`` (host input, receive, transmit)
     - 3
     - 6,899
     - 17.8%
   * - ``outbound_queue``
     - 1
     - 5,797
     - 15.0%
   * - ``txn_table``
     - 1
     - 5,327
     - 13.8%
   * - ``inbound_buffer``
     - 1
     - 3,214
     - 8.3%
   * - ``link_tx``
     - 1
     - 2,797
     - 7.2%
   * - ``inbound_router``
     - 1
     - 2,218
     - 5.7%
   * - ``reg_file``
     - 1
     - 1,820
     - 4.7%
   * - ``host_ingress``
     - 1
     - 1,739
     - 4.5%
   * - ``copy_engine``
     - 1
     - 1,479
     - 3.8%
   * - ``link_rx``
     - 1
     - 1,343
     - 3.5%
   * - the rest (lanes, coders, SRAM wrappers and pairs, SPI, clocks)
     - 
     - 6,031
     - 15.6%

The size limit in the sign-off limits, 64,000 cells, is a ceiling at twice
the plan's first figure of 32,000 and not the planned size. It is set that
high because synthesis settings alone move the count by about half. The
sign-off size check counts every cell of the synthesized netlist, buffers
and ties included, and read 41,298 in whole run 5 (runs/).

Verification
------------

The testbench (``tb/``) is self-checking and drives the chip at its pins
only. Its reference model predicts each transmitted packet (apart from the
ackID, the promoted priority and the allocated TID, which it checks by rule),
the order within each flow, the host output frames, and the registers and
counters. A link partner model with its own 8b/10b coder, CRC and ackID logic
acknowledges after the round trip above, retries, refuses, corrupts symbols
and packets, and recovers with link-request. Each run is selected with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - workload
     - sustained traffic both ways at the specified round trip with retries
       inside the window, the two FIGURE lines and the idle slots by cause,
       and the switching activity for power
   * - retry
     - packet-retry at each point of a packet, restart-from-retry, the
       replay bound seen from the pins
   * - not_accepted
     - not-accepted at each point of a packet, CRC-5 and CRC-16 errors both
       ways, link-request recovery, acknowledgement time-out
   * - routing
     - disabled and unrouted destinations, injected route parity errors, an
       SPI write to a route entry during traffic to it
   * - transactions
     - time-out, injected table parity errors, a response after its
       time-out, all 256 IDs usable afterwards
   * - deadlock
     - a partner that retries every priority-0 packet while the host posts
       a response, responses passing requests with HO_READY low, the
       HI_READY code
   * - spi
     - back-to-back writes and reads, the first transfer after RESET_N,
       route table reads at full rate, one request per transfer
   * - reset_core
     - core soft reset over SPI in mid-traffic, counted once, link recovery,
       failure frames and reset report, SPI access during and in the first
       cycle after it
   * - reset_lanes
     - soft reset of hi, rx and refclk alone in mid-frame, an access in the
       first cycle after each
   * - reset_min
     - every reset at its minimum length, alone and together, from a random
       state and in each cycle of a transfer between clocks
   * - murphi
     - the counterexamples of the protocol models, replayed

The link's replay rules and the outbound ordering are model-checked in
Murphi before the RTL of ``link_tx``, ``link_rx`` and ``outbound_queue`` is
final, with ``make model``. The message model has two endpoints, each sending
requests and answering responses over a link that can corrupt or drop a
packet or a control symbol, at the smallest size where requests collide. The
pipeline model follows the pick, the retry slots and ``link_tx`` cycle by
cycle with the stalls and bypasses stated here. Both check ownership, data,
order within a flow, and deadlock, including two chips whose queues are full
of requests. Their sizes, what they leave out and what they found are in the
document Protocol models.

Sign-off runs the installed sign-off command on level ``bindura`` with the
configuration ``signoff/bindura.toml``, which includes the locked limits in
``signoff/bindura.limits.toml``. It covers modes func, shift and capture at
the corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
project's scripts add a scan shift simulation through each chain, a
short four-state simulation in which no control output is unknown after
reset, the insertion and skew report at each corner, the hold buffer area,
the floorplan and utilization check, and a comparison of the integration
notes' pad tables with the final layout. CI runs the lock, design, bench,
coverage and mutant checks, the flow through detailed placement with the
floorplan check, an equivalence check of the placed netlist against the RTL,
and the early sign-off check. ``make signoff`` rebuilds everything from a
clean checkout and runs the rest.

Revision 1.1 is signed off with ``signoff/bindura_eco.toml`` on its own
layout, RTL and bench (section ECO), beside 1.0 in the same ``make
signoff``. The project's checks run on the 1.1 layout too, the 1.1 bench
runs with the SPI read data assertion, and each new check of the bench fails
on the 1.0 RTL or on a bad counter (``make eco-bench-bad``). CI adds the
lock, design and bench checks of 1.1.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The last changes
before it came from the first whole sign-off runs: the lanes' falling-edge
flops got clocks of their own, which are core_clk in test mode (test-mode
setup, recovery and output budgets), and the reset synchronizers' test bypass
moved onto a kit multiplexer (crossings check). From here on each RTL change
needs a reason from a sign-off report, a review finding or a failing test,
and is listed here with it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - commit
     - change
     - reason
   * - 6a254b6
     - assertion in ``bindura``: the scan enable is low on every core_clk
       edge while TEST_MODE is low; no logic change, the synthesized netlist
       is unchanged
     - the sign-off exceptions check asks for a proof or an assertion of
       the false hold paths to the scan data pins in functional mode
   * - bdd7d91
     - the 16 scan output multiplexers before the HO_DATA pads became kit
       multiplexers in a wrapper (``scan_mux``), which synthesis keeps, and
       the layout flow only joins the chain ends to them. With TEST_MODE low
       the logic is unchanged (equivalence check of the placed netlist)
     - synthesis folded the multiplexers away and the layout flow inserted
       them again, so the netlist and the layout did not hold the same logic
   * - revision 1.1
     - ``eco/rtl.patch`` adds the LINK_DOWNS register (``link_downs``, read at
       0x0007 in ``reg_file``) and sets ID to 0x53520101. The build applies
       it, and ``eco/tb.patch`` for the testbench, to copies of ``rtl/`` and
       ``tb/``
     - revision 1.1 is an ECO on the released layout, and ``rtl/`` must keep
       building the 1.0 layout unchanged, so the 1.1 RTL exists only as the
       patch

ECO
---

Revision 1.1 adds the LINK_DOWNS register (document Bindura-SRIO interface,
section Registers) as an engineering change order on the routed database of
release 1.0, the final database that ``make`` rebuilds for 1.0. Synthesis,
placement, the clock tree and the routing of every net that the change does
not reach are kept. The change is written twice: as RTL in
``eco/rtl.patch``, which the bench, the RTL checks and a full synthesis of
1.1 read, and as the small module ``eco/link_downs_join.sv``, which states
how the new counter joins the released netlist. The equivalence check proves
the patched netlist equal to the full synthesis of the patched RTL.

The join uses what the released netlist holds. In 1.0 address 0x0007 reads
0, so the count enters the next value of the SPI read data register through
an OR on its low byte, gated by a read of 0x0007. ID bit 0 goes from 0 to 1
through the same OR on bit 0, gated by a read of 0x0000. The clear decodes a
write to 0x0007 from the SPI request registers, as ``reg_file`` does. The
module is synthesized alone, without clock gates, and gives 57 cells, nine
of them flops.

The ECO stage (``flow/eco_change.tcl``) takes the fill cells out, adds the
cells at the centre of the read data register's low byte, and legalizes them
with every start cell locked. Every core_clk leaf near the register file
already drives eight sinks, which is sign-off's fanout limit, so the nine new
flops get two new leaf buffers of the same cell (sg13g2_buf_2), on the
nearest parent of those leaves that has room (it then drives seven of eight).
Each reset pin takes the nearest net of the register file's core reset tree
with fewer than eight loads. The flops join the scan chain just ahead of read
data bit 0, which grows from 504 to 513 flops (1.0's chains hold 504 to 505). The touched
nets lose their wires and are routed again. Fill, the GDS and the hand-off
views follow as for the release.

Spare cells
~~~~~~~~~~~

Revision 1.1 changes every layer, so it is where spare cells go in for later
metal-only fixes. A cluster sits on every point of a 220 um grid over the
rows that is clear of the SRAMs, their halos and the notch by 10 um. Any
register is then within about 160 um of a cluster, which a gate reaches on
the lower metals without a buffer (the flow's longest unbuffered wire is
600 um). The free L area of 1.98 mm^2 holds about 41 such points, and 40 land
on rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cells of a cluster
     - count
     - use
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
     - any small function
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - an enable or a clear on an existing term
   * - sg13g2_mux2_1
     - 1
     - a select
   * - sg13g2_buf_2
     - 1
     - a repeater or a hold fix
   * - sg13g2_tielo
     - 1
     - ties the inputs

The 40 clusters hold 440 cells and 3,701 um^2, 0.46% of the 0.809 mm^2 of
standard cells at RTL freeze. Their inputs are tied low and their outputs
are left open. They hold no flop: a flop with its clock tied off is an
unclocked register, which the constraint checks count as an unconstrained
endpoint, and on a clock leaf it would change the frozen tree. The structure
check finds nothing in them, since an output on no net drives nothing, and
it fails an allowance that matches no finding, so the sign-off
configuration names them in a comment rather than in an allowance.

Targets
~~~~~~~

Sign-off of 1.1 uses ``signoff/bindura_eco.toml``, which includes the same
locked limits as 1.0 and compares the final layout with the 1.0 final
database. It keeps the ports, pin shapes and order, the outline, the
placement of every start cell and the clock tree. The two new leaf buffers
and the nine flops that they drive are the only exception. The timing margin is 20 ps,
about the agreement between the flow's extraction and sign-off's on hold
paths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - reason
   * - cells added
     - 500 or fewer
     - 57 for the change, 2 leaf buffers and 440 spare cells, rounded up
   * - cells removed, resized or moved
     - 0
     - start cells stay as placed
   * - nets routed again
     - 300 or fewer
     - about 130 whose pins change, 40 spare tie nets, and the neighbours
       that the router moves aside
   * - func setup slack, slow
     - 0.887 ns or more
     - 1.0's 0.908 ns less 20 ps
   * - func hold slack, slow
     - 0.243 ns or more
     - 1.0's 0.264 ns less 20 ps
   * - func, shift and capture hold slack, fast
     - 0.041 ns or more
     - 1.0's 0.061 ns less 20 ps
   * - core_clk insertion and skew
     - 3.5 ns and 0.6 ns
     - as for 1.0 (Clock distribution and hold)

Release 1.2
-----------

Release 1.2 recovers the core's clock power by clock gating (Clock
distribution and hold, Clock gating). It is a new layout, not an ECO, with the
function and register interface of revision 1.1, so ID still reads
0x53520101: the ID names the register interface, and 1.2 changes none of it.
The die, pad ring and pad order, pins, the L and its notch, the macro places
and orientations, the power grid and the routing layers are those of 1.0, so
1.2 is pin- and footprint-compatible with 1.0 and 1.1.

Sources and rebuild
~~~~~~~~~~~~~~~~~~~

The 1.2 RTL is 1.1's (``rtl/`` with ``eco/rtl.patch``) with
``gating/rtl.patch`` and then ``gating/reset_zero.patch`` applied after it, to
a copy, as the build already does for 1.1. The testbench is 1.1's (``tb/``
with ``eco/tb.patch``) with the same twelve runs, and stays unchanged for
1.2. The RTL patches add the ``clock_gate`` instances, the scan enable port of
each gated unit and, for the four groups with a non-zero reset value, their
storage with the reset value added bit by bit (The gated groups), and
nothing else: an enable is the condition under which 1.1 loads the register,
or a lookahead of it that gives the same register values in every cycle.

Every stage and setting that 1.0 runs stays as it is. What 1.2 changes is
selected by the release's make include (``gating/gating.mk``), which runs the
same stages in a build folder of its own, adds the stages that only 1.2 has
(spare cells, host output registers gathered, reset tree, host output
branch after the tree) and passes the 1.2 synthesis settings.
``make signoff`` rebuilds 1.0, 1.1 and 1.2, and fails if the 1.0 final DEF
differs from sha256 117401af... or the 1.1 final DEF from 51ae10d6.... A
change that reached a 1.0 stage would move the 1.0 database, and the 1.1 ECO,
which starts from it, would then join its reset pins elsewhere or stop.

Because the locked bench does not check every cycle of every register, the
1.2 design is proved equal to 1.1 register by register, with the clock gates
taken as enables, by the equivalence checker. The proof runs on the two
synthesized netlists, in CI and in ``make signoff``. It must fail on three
bad 1.2 RTL patches (``tests/cases``): one register group that loads a cycle
late, one with another reset value, and one whose gate misses a synchronous
clear of the group. The 1.2 netlists are proved equal to the 1.2 RTL as for
1.0, placed in CI and routed in sign-off, which also covers the reset tree.

The comparison of the released layouts uses the full sha256 digests of the
1.0 and 1.1 synthesized netlists and final DEFs, kept in
``signoff/released.sha256``. CI compares the 1.0 netlist and placed DEF,
which it builds anyway, and ``make signoff`` all of them. The GDS and the
hand-off views are made from the final DEF by the same scripts, which 1.2
does not change. The 1.2 flow runs as a separate make call with its own
build folder and variables on its command line, so no 1.2 setting reaches a
1.0 recipe.

Why synthesis gated so little
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 synthesis settings already ask for test-enabled gates on groups of 8
bits and more. Synthesis reports 256 bits gated, 1,097 bits with a late or
untimed enable, and no other candidates, so it does not take the other
holds as enables at all. ``make gating-inference`` shows the difference on
the crossing FIFO. Synthesized alone with its two clocks, ``async_fifo``
gets no gate, and its 544 storage bits are reported as small sets. A
register file of the same form, written at a pointer under a push that a
full flag stops, with the pointer reset through a synchronizer
(``tests/cases/gating_inference.sv``), gets a gate on each of its 16 words.
Further trials on copies of the FIFO (runs/, record 016) gated its words
only when the write address or the read address came from a port instead
of a pointer, and then kept the enable multiplexer beside each gate. So
inference depends on the logic around an enable, in ways that its settings
do not reach: no gating, reset, unknown-value or power setting that the
trials tried gave the FIFO its gates. The 1.2 gates are therefore written in
the RTL through the ``clock_gate`` wrapper, and inference stays on for the
SRAM wrappers, where it serves. The 1.2 synthesis must report the same 32
inferred gates on 256 bits as 1.0, so that no register gets a second gate in
series with a written one, and the 1.2 build fails otherwise.

With written gates in the design, synthesis timed the 10 ns bound on
RESET_N and HO_READY from the wrong clock edge, which left 0.7 ns for it,
took the clock for out of reach and built slow logic everywhere (a 256-bit
search as a chain, 8.3 ns late). The 1.2 synthesis constraints
(``constraints/bindura_synth_1v2.sdc``) therefore leave these two inputs
untimed for synthesis only. Their paths are short, and the layout and
sign-off hold them to the bound of the functional constraints.

The gated groups
~~~~~~~~~~~~~~~~

The analysis starts from the power of the 1.1 layout on the busy window of
the workload run (runs/, record 016), 43.70 mW in the core at the typical
corner: sequential 28.68 mW, clock network 9.68, combinational 3.04, SRAMs
2.30. A flop whose clock runs while it holds still takes about 3.5 uW at
100 MHz, mostly in its clock pin, so the saving comes from flops that are
clocked but do not load. ``make r12-gating-analysis`` measures each written
gate's enable on the workload run of the 1.2 RTL (the share of its clock
cycles in which the enable is high, in the window and over the run),
counts the flops behind it in the 1.2 netlist, and takes their power from
the 1.1 window run. The expected saving of a group is that power times one
less its rate, less the gate's own power (2.49 uW at 100 MHz, the mean of the
32 inferred gates in 1.1). The table sums the groups by unit and domain.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 8 10 12 12

   * - unit
     - domain
     - flops
     - gated (1.1 / 1.2)
     - gates added
     - window rate
     - power of newly gated flops (mW)
     - saving (mW)
   * - SRAM wrappers (8)
     - core_clk
     - 618
     - 256 / 586
     - 16
     - 0.130
     - 1.28
     - 1.07
   * - clocks and resets
     - core_clk
     - 38
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - clocks and resets
     - rx_clk
     - 2
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - clocks and resets
     - hi_clk
     - 2
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - clocks and resets
     - refclk
     - 2
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - copy engine
     - core_clk
     - 363
     - 0 / 318
     - 11
     - 0.046
     - 1.11
     - 1.03
   * - hi fifo
     - core_clk
     - 26
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - hi fifo
     - hi_clk
     - 570
     - 0 / 544
     - 16
     - 0.034
     - 0.94
     - 0.88
   * - hi lane
     - hi_clk
     - 75
     - 0 / 32
     - 1
     - 0.549
     - 0.07
     - 0.03
   * - host egress
     - core_clk
     - 214
     - 0 / 148
     - 5
     - 0.290
     - 0.64
     - 0.43
   * - host ingress
     - core_clk
     - 254
     - 0 / 119
     - 4
     - 0.175
     - 0.47
     - 0.38
   * - SRAM pair arbiters (3)
     - core_clk
     - 146
     - 0 / 128
     - 3
     - 0.030
     - 0.44
     - 0.42
   * - inbound buffer
     - core_clk
     - 561
     - 0 / 225
     - 7
     - 0.273
     - 1.00
     - 0.69
   * - inbound router
     - core_clk
     - 524
     - 0 / 420
     - 23
     - 0.178
     - 1.77
     - 1.38
   * - link rx
     - core_clk
     - 317
     - 0 / 257
     - 12
     - 0.218
     - 1.06
     - 0.80
   * - link tx
     - core_clk
     - 556
     - 0 / 319
     - 11
     - 0.062
     - 1.12
     - 1.02
   * - outbound queue
     - core_clk
     - 1,171
     - 0 / 856
     - 17
     - 0.001
     - 3.50
     - 3.45
   * - reg file
     - core_clk
     - 361
     - 0 / 316
     - 20
     - 0.000
     - 1.34
     - 1.29
   * - rx fifo
     - core_clk
     - 26
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - rx fifo
     - rx_clk
     - 570
     - 0 / 544
     - 16
     - 0.031
     - 1.18
     - 1.11
   * - rx lane
     - rx_clk
     - 231
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - spi target
     - spi_sclk
     - 71
     - 0 / 49
     - 3
     - 0.013 (run)
     - 0.00
     - 0.00
   * - tx fifo
     - core_clk
     - 570
     - 0 / 544
     - 16
     - 0.020
     - 1.84
     - 1.77
   * - tx fifo
     - refclk
     - 26
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - tx lane
     - refclk
     - 90
     - 0 / 0
     - 0
     - 
     - 
     - 
   * - txn table
     - core_clk
     - 696
     - 0 / 643
     - 73
     - 0.013
     - 2.71
     - 2.48
   * - total
     - 
     - 8,080
     - 256 / 6,048
     - 254
     - 0.071
     - 20.46
     - 18.23

The table was made before the four groups with a non-zero reset value were
gated (end of this section). They add 239 flops in the core_clk domain, 176 in
the inbound buffer, 31 in the outbound queue and 32 in the register file,
with 19 gates, and take core_clk coverage from 75.7% to 79.5% (5,118 of
6,441 flops, ``make r12-gating-analysis``).

Most of the saving is in state that changes rarely at line rate: the
outbound queue's descriptor entries (rate 0.001), the transaction table's
fields and bitmap slices (0.013), the register file's counters and
configuration (below 0.001), and the storage words of the three crossing
FIFOs (0.02 to 0.03). The estimate is high by the output switching of the
gated flops, which gating does not remove, and leaves out the clock buffers
behind each gate, which stop with it. The SRAM read data registers were
already gated in 1.1 and save nothing more. The rest stays clocked:

- registers loaded in every cycle (pick and pipeline registers, timers,
  the receive lane's capture and alignment, the SPI shift register);
- groups under 8 bits, and bitmaps whose bits load alone (written one bit
  at a time) other than the transaction table's, whose two 256-bit bitmaps
  are gated in slices of 8 bits;
- the refclk domain, the synchronizers, the reset synchronizers and the
  forwarded host output registers (Clock gating).

Four groups have a non-zero reset value: the inbound buffer's eight ring
read and write pointers (176 flops), the outbound queue's slot free map (31),
and the transaction and link time-outs of the register file (32). The locked
bench starts every flop and the core reset at 0, so the reset never falls in
simulation, and a flop behind a closed gate takes its reset value only from
a clock edge. Gated as written, these groups kept 0 (the ring pointers failed
eight of the twelve runs, the time-outs three), although silicon's reset is
level-sensitive and is not affected. Gates held open while the reset is low
serve the bench, but the proof against 1.1 register by register compares
every pin of each pair of registers, the data pin under an active clear too,
and finds 219 points that differ, each with the core reset synchronizer's
output low (``make r12-reset-open-trial``, a listed miss). Release 1.2
therefore gates the four groups with 1.1's load conditions alone and holds
each register with its reset value added bit by bit (exclusive or), so that
every one of them resets to zero (``gating/reset_zero.patch``). The bits that
reset to 1 are then held inverted, which is how the kit's flops, which clear
to 0, hold them in 1.1 as well: each flop of the 1.1 and 1.2 netlists holds
the same level, and the proof pairs them register by register.

Targets
~~~~~~~

Every target of the specification holds as for 1.0. The 1.2 targets add core
power, judged on the busy window of the workload run. The bench prints no
times of its own, so the window is fixed from the run: the workload's
throughput window of 30,000 core cycles, which the run reports as ending at
373,462 ns, so it runs from 73,462 ns to 373,462 ns. Packets flow in both
directions throughout it, and the bring-up and the closing register reads,
about a quarter of the run with the link idle, lie outside it. Judged over
the whole run, the idle part would let the target pass while line rate
misses it. The whole-run figure is reported beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - reason
   * - core power (power_mw less pad_power_mw), typical corner, busy window
     - 30.59 mW or less, 30% below 1.1's 43.70 mW on the same window
     - the release's purpose; the analysis expects about 18 mW of saving
       (42%), so the 30% of the request stands
   * - gating coverage (flops behind a gate over all flops) per domain
     - core_clk 79%, rx_clk 67%, hi_clk 89%, spi_sclk 69%
     - the analysis (6,048 of 8,080 flops in all) with the four groups that
       have a non-zero reset value (239 more in core_clk, 6,287 in all),
       rounded down; the project's own script reports it on the layout and
       fails below
   * - core_clk insertion and skew over every flop, gated or not, and the
       eight SRAM clock pins
     - 3.5 ns and 0.6 ns at every corner
     - as for 1.0
   * - rx_clk to the RX_DATA capture flops, hi_clk to the falling-edge
       capture flops
     - 1.8 ns and 0.5 ns after the pad, slow corner
     - as for 1.0 (port budgets); the gated branches of these domains may
       be longer
   * - refclk to the TX_DATA launch flops, from the pad edge
     - no later than 1.0's 1.779 ns at slow (clock report)
     - the transmit window's budget, which sign-off holds; the refclk
       domain is not gated
   * - reset recovery and removal on the core and refclk reset trees
     - 0 ns or more, every mode and corner
     - the trees replace 1.0's repair chains
   * - clock transitions, gates included
     - 0.5 ns
     - as for 1.0
   * - hold buffers
     - under 8% of cell area
     - as for 1.0

Layout
~~~~~~

The 1.2 layout runs the 1.0 stages on the 1.2 netlist, with two additions.
The 40 spare cell clusters of revision 1.1 (ECO, Spare cells) are placed on
the same grid after global placement and before detailed placement, clear of
the notch and the SRAM halos. They are fixed in place and kept from removal,
and hold no flops, as in 1.1. A spare flop behind a gate tied shut would be
clocked and constrained, but it would need a scan chain place and equivalence
entries, and 1.2 has no metal-only change that asks for one. The core and
refclk reset nets get a designed buffer tree after global placement and
before the design repair of detailed placement, one tree per net, rooted at the output of that net's reset synchronizer and its
test bypass multiplexer. Each net's loads are clustered by place, eight at
most to a buffer (sign-off's fanout limit), and the buffers are clustered
again up to the root, so that no reset reaches its flops through a chain of
repair buffers (1.0 has chains of up to six sg13g2_buf_1). The trees are
kept from later repair, and two reset nets never share a buffer. Recovery and removal slack on these nets is reported at slow
and fast. The clock tree is built as for 1.0, with the gates as nodes of the
core_clk tree.

Sign-off of 1.2 uses ``signoff/bindura_1v2.toml``. It includes the locked
limits, the crossing list and the chip settings, keeps the ports, pins, pin
order and outline of the 1.0 final database ([frozen]), sets the busy window
for power, and holds the targets above as goals. Every own check runs on the
1.2 layout too (scan shift, X check, hold buffer area, insertion and skew,
clock transitions, floorplan and utilization, notch, pad list, views
read-back), with the gating coverage check beside them.

Release 1.3
-----------

Release 1.3 repairs faults of release 1.2 that simulation at the ports
found. The function, register interface and ID (0x53520101) are 1.2's
except where the interface marks a rule as release 1.3. It is a new layout
on 1.2's design, floorplan and pins, since the spare clusters hold no flop
for a metal-only change.

.. list-table:: Repairs
   :header-rows: 1
   :widths: 34 66

   * - fault in 1.2
     - repair
   * - a response that waits behind requests of its priority that the
       partner keeps retrying is never sent
     - ``outbound_queue`` promotes every waiting response at a requeue, sent
       before or not, one priority up to 3. The promotion feeds the
       eligibility register a cycle ahead of the send pick, which gains no
       logic.
   * - the transaction match waits while a failure report waits for the
       host output, so ``link_rx`` stalls and the receive crossing overflows
     - ``txn_table`` starts a match whatever the report does. A match that
       finds a damaged entry while a report waits leaves it to the sweep.
   * - the route table's clearing pass after RESET_N stops the router, and
       packets of 28 words or more overflow the receive crossing
     - ``inbound_router`` answers a lookup during the clearing with the
       cleared entry. With the match no longer stalled, the longest hold on
       the receive path is one packet in the router, 2n + 6 cycles for n
       words against 3.2(n + 2) on the line, so the 16-word crossing never
       fills on a clean line.
   * - a word lost to a full receive crossing turns the next word written,
       however late, into a code error
     - ``rx_lane`` writes the code error mark in the next free cycle of the
       crossing.
   * - a link-response goes ahead of acknowledgements already decided
     - ``link_tx`` writes the link-response only when no acknowledgement
       waits in the hand-off from ``link_rx`` or in its own register.
   * - UNROUTED, DISABLED and ROUTE_PARITY_ERRORS count a cancelled packet
       again when it is sent again
     - ``inbound_router`` counts them at the packet's outcome, as
       UNMATCHED_RESPONSES.
   * - a time-out up to a tick early
     - An entry expires when its age exceeds TXN_TIMEOUT. The time base and
       the stamp grow to 17 bits, so that an age of 0x10000 ticks is told
       apart.
   * - a late response delivered to a request that was never sent
     - ``outbound_queue`` reports each request with response that it hands
       to the link, and ``txn_table`` keeps a sent map of 256 bits. A
       WAIT_ACCEPT entry matches only once its request is sent.
   * - responses that overtake their acceptance hold IDs in QUARANTINE for
       a full time-out
     - The matched entry goes to DELIVER, then to FREE once its frame has
       left, or to RESPONDED until the acceptance arrives.
   * - a matched response cut by a core reset ends without an outcome
     - The ring header of a matched response carries its ID, and the host
       egress reports the frame's last word (``deliver_done``) to the table
       through a register that only RESET_N clears. The recovery sweep
       reports every DELIVER entry with cause 3.
   * - a hi reset drops frames in the host input lane and crossing without
       counting them
     - ``hi_lane`` counts the frames that start in a Gray counter that only
       RESET_N clears, and the host ingress adds the frames started but not
       taken to HOST_FRAME_ERRORS when the crossing aborts.

The repairs add about 320 flops (the sent map is 256 of them), each group of
8 bits or more behind a written gate as in 1.2. One crossing is new, the
hi lane's frame count into the core, in Gray code through three two-flop
synchronizers (``signoff/bindura_1v3.crossings.toml``).

The capture mode of 1.3 times the scan enable. HI_FRAME gets the tester's
budget (10% to 45% of the 40 ns scan period) instead of case analysis, so
every path from its pad to a scan flop's or clock gate's scan enable has a
setup and a hold check (``constraints/bindura_1v3_capture.sdc``, used by the
layout flow and by sign-off through ``signoff/bindura_1v3.chip.toml``).

Sources and checks
~~~~~~~~~~~~~~~~~~

The 1.3 RTL is 1.2's with ``repair/rtl.patch`` applied after the 1.2
patches. The testbench is the locked one with ``repair/tb.patch``, which
adds a phase to an existing run for each repaired fault and two that catch
mutants of the 1.3 transaction table (twelve runs, as before), and moves the
reference model to the 1.3 rules: an ID whose
response overtook its acceptance comes free when the acceptance arrives, and
a failure report may wait behind host output frames beyond the time-out
window. ``make r13-bench-base`` runs the 1.3 bench on the 1.2 RTL and passes
only when every phase fails there with the BENCH ERROR line that
``repair/failures.txt`` lists and every other run passes.
``repair/repair.mk`` runs the 1.2 stages on the 1.3 netlist in a folder of
its own. Where every leaf under the host output registers' parent is full,
the host output branch stage swaps clock pins with a flop under that parent
instead of moving the register alone. Sign-off of 1.3 uses
``signoff/bindura_1v3.toml`` with 1.2's targets and goals. The hi lane's
3-bit frame count and its 2-flop reset synchronizer are not behind a gate,
so 1.3 misses the hi_clk gating coverage target of 89% (Release 1.2,
Targets), a miss that the project lists as open.

Release 1.4
-----------

Release 1.4 counts every host frame that a reset of the hi domain drops.
Release 1.3 counts a dropped frame only when its first half-word was sampled
before the reset asserted, so a frame that the host starts inside the reset,
under a permission read up to four HI_CLK cycles before HI_READY fell, is
lost without a count, and the host cannot tell which frames to send again.
The function, register interface and ID (0x53520101) are 1.3's except where
the interface marks a rule as release 1.4. It is a new layout on 1.3's
design, floorplan and pins, because the repair needs flops and the spare
clusters hold none.

Two things in 1.3 cause the loss. ``hi_lane`` counts a frame start only
while the crossing's write side is ready, and its start detection (the
lower half-word flop) is cleared by the hi reset, so it sees no start while
the domain is in reset. ``host_ingress`` takes the started count only in the
first three cycles of a clear, so a start counted later is missed as well.

In 1.4 a frame start is either taken or ignored, and ``hi_lane`` counts
each in one of two Gray counts. A start is taken when the lane is taking
frames at that edge. The lane stops taking frames when its synchronized copy
of the crossing's write ready falls, and starts again at the edge after the
one that launches HI_READY high. The write ready is low only while either
side of the crossing is in reset or not yet released, and a full crossing
does not lower it.

.. list-table:: Repair
   :header-rows: 1
   :widths: 30 70

   * - part
     - 1.4
   * - start detection
     - ``hi_lane`` keeps a lower half-word flop of its own for the start
       detection, so every start is seen through a hi reset.
   * - take decision
     - A ``sync_bit`` copy of the crossing's write ready and a taking flop
       decide for each start whether the lane takes the frame. The crossing's
       ready falls as the reset asserts, at any point of the HI_CLK cycle,
       and the copy gives every start one clean decision. The lane takes
       words only while the crossing's ready is high and the taking flop is
       set, and HI_READY can rise only while the copy is high.
   * - counts
     - A start while the lane takes frames counts in the started count, as
       in 1.3. Any other start counts in a new Gray count of ignored frames,
       and the lane ignores that frame to its end. Both counts grow to 4
       bits and reach the core through two-flop synchronizers
       (``signoff/bindura_1v4.crossings.toml``). ``host_ingress`` adds each
       new ignored frame to the frames still to report as it arrives, and
       reports them one a cycle between parser errors.
   * - sampling window
     - ``host_ingress`` takes the started count for the first 31 CORE_CLK
       cycles of a clear instead of 3.

Every new HI_CLK flop is cleared by RESET_N alone, through the hi domain's
own RESET_N synchronizer (``u_hi_hard_reset``), so the counts and the take
decision go on through a hi reset.

The sampling window is set as follows. Let the reset assert at time t. The
copy of the ready falls at the second rising HI_CLK edge after t, or at the
third when its first flop resolves late, and the taking flop one edge later.
A start is judged by the taking flop's value before its edge, so the last
start that can count in the started count does so at the fourth edge, by
t + 80 ns. The synchronizer into the core adds up to 30 ns, so the count
stops moving within 11 CORE_CLK cycles. The lane takes a frame again only
after the reset's 64 cycles, the crossing's release and HI_READY, so a
window of 31 cycles never sees a frame of the traffic that follows. The core
reads a word from the crossing 50 to 70 ns after it is captured, so at a
reset it normally holds at most four words. Even with the 16-word crossing
full, at most nine frames are started and not yet read whole (six headers at
least 3 words apart in the crossing, the held word and two starts after t),
which the 4-bit counts tell apart. The frames still to report drain one a
cycle during the reset, while a host that ignores HI_READY can start one
frame every two HI_CLK cycles at most, so a 5-bit count of them cannot
overflow.

After a core reset the host ingress takes the started count as its
baseline in its first cycle and ignores ignored frames seen before that
cycle, so frames that the lane dropped while the core was in reset are not
counted. One that starts in the last three CORE_CLK cycles of the reset can
reach the core after that first cycle and be counted. A host that obeys
HI_READY starts no frame so late, since HI_READY falls as the reset asserts
and stays low until after it.

The repair adds 30 flops: 9 on HI_CLK (the start flop, the ready copy, the
taking flop, the ignored count and the started count's fourth bit) and 21 on
CORE_CLK (the fourth synchronizer of the started count, the four of the
ignored count, the last ignored count seen, the fourth bit of the sampled
and taken counts, and wider clear age and frames still to report). None is
behind a gate, so 1.4 misses the hi_clk gating coverage target of 89%
(Release 1.2, Targets) by more than 1.3 does, a miss that the project lists
as open.

Sources and checks
~~~~~~~~~~~~~~~~~~

The 1.4 RTL is 1.3's with ``hi_reset/rtl.patch`` applied after the 1.3
patches. The testbench is 1.3's with ``hi_reset/tb.patch``, which adds one
phase to an existing run: hi resets swept across the first four HI_CLK
cycles after HI_READY falls and across the HI_CLK cycle against CORE_CLK,
with a check that HOST_FRAME_ERRORS goes up by exactly the number of frames
that never reached the link. ``make r14-bench-base`` runs the 1.4 bench on
the 1.3 RTL and passes only when that phase fails there with the line that
``hi_reset/failures.txt`` lists and every other run passes.
``hi_reset/hi_reset.mk`` runs the 1.3 stages on the 1.4 netlist in a folder
of its own, and sign-off of 1.4 uses ``signoff/bindura_1v4.toml`` with
1.3's targets and goals.
