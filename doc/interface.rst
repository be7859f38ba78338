Bindura-SRIO interface
======================

Bindura-SRIO connects a host to one Serial RapidIO lane. The host writes
packets into the chip over a 16-bit double data rate input stream and reads
received packets, responses and reports from a 16-bit output stream. The link
side drives and receives 20-bit parallel data at 62.5 MHz through an external
serializer. A small SPI port gives access to status, control, the route table
and the error counters. This document gives everything that can be seen at
the pins and registers, and is written so that a testbench can be built from
it. The design behind it is described in the specification.

Pins
----

Bus bit 0 is the least significant bit. All outputs drive 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 16 60

   * - port
     - dir
     - clock
     - function
   * - RX_DATA[19:0]
     - in
     - RX_CLK, rising
     - Two 10-bit code groups per cycle. RX_DATA[9:0] is the earlier code
       group on the wire, and bit 0 of each group is 8b/10b bit a, the first
       bit on the wire.
   * - RX_CLK
     - in
     -
     - 62.5 MHz from the serializer.
   * - TX_DATA[19:0]
     - out
     - TX_CLK, rising
     - Packed as RX_DATA.
   * - TX_CLK
     - out
     -
     - REFCLK forwarded. It toggles whenever REFCLK does, also in reset.
   * - REFCLK
     - in
     -
     - 62.5 MHz transmit reference.
   * - HI_DATA[15:0]
     - in
     - HI_CLK, both edges
     - Host input half-words. Scan inputs 0 to 15 in test mode.
   * - HI_FRAME
     - in
     - HI_CLK, both edges
     - High for each half-word of a host input frame. Scan enable in test
       mode.
   * - HI_CLK
     - in
     -
     - 50 MHz from the host.
   * - HI_READY
     - out
     - HI_CLK, rising
     - Admission code for the next host frames.
   * - HO_DATA[15:0]
     - out
     - HO_CLK, both edges
     - Host output half-words. Scan outputs 0 to 15 in test mode.
   * - HO_FRAME
     - out
     - HO_CLK, both edges
     - High for each half-word of a host output frame.
   * - HO_CLK
     - out
     -
     - CORE_CLK divided by 2. A rising HO_CLK edge marks an upper half-word.
   * - HO_READY
     - in
     - none
     - High while the host accepts request frames. Synchronized inside.
   * - RESET_N
     - in
     - none
     - Chip reset, active low.
   * - TEST_MODE
     - in
     - static
     - 0 in functional mode, 1 for scan.
   * - CORE_CLK
     - in
     -
     - 100 MHz. 25 MHz in test mode.
   * - SPI_SCLK
     - in
     -
     - SPI clock, mode 0, at most 10 MHz, low while SPI_CS_N is high.
   * - SPI_CS_N
     - in
     - SPI_SCLK
     - Transfer select, active low.
   * - SPI_MOSI
     - in
     - SPI_SCLK, rising
     - Command and write data, most significant bit first.
   * - SPI_MISO
     - out
     - SPI_SCLK, falling
     - Read data. Always driven, and 0 while SPI_CS_N is high.

The timing budgets below are taken at the pins, against the clock at its own
pin, in functional mode. An input delay is the time after the named edge at
which the outside world changes (minimum) and settles (maximum) an input. An
output delay is the setup (maximum) and the negative hold (minimum) that the
receiver outside needs before its capturing edge.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - ports
     - reference edge
     - budget
   * - RX_DATA
     - RX_CLK rising
     - input delay 2.0 ns minimum, 7.0 ns maximum
   * - TX_DATA
     - TX_CLK rising
     - setup 6.0 ns, hold 1.5 ns at the serializer
   * - HI_DATA, HI_FRAME
     - each HI_CLK edge
     - input delay 1.0 ns minimum, 4.5 ns maximum
   * - HI_READY
     - HI_CLK rising
     - output delay 1.0 ns minimum, 4.5 ns maximum
   * - HO_DATA, HO_FRAME
     - each HO_CLK edge
     - output delay 1.0 ns minimum, 4.5 ns maximum
   * - SPI_MOSI, SPI_CS_N
     - SPI_SCLK falling
     - input delay 0 ns minimum, 40 ns maximum
   * - SPI_MISO
     - SPI_SCLK rising
     - output delay 0 ns minimum, 40 ns maximum
   * - all ports in test mode
     - CORE_CLK rising
     - 10% to 45% of the 40 ns scan clock period

Host input stream
-----------------

The host sends one 32-bit word per HI_CLK cycle. The upper half-word
(bits 31:16) is captured on a rising HI_CLK edge and the lower half-word on
the falling edge that follows. A frame is a header word followed by the
packet words. HI_FRAME stays high from the first to the last half-word of a
frame, and the words of a frame are sent back to back. HI_FRAME is low for at
least one whole HI_CLK cycle between frames.

.. list-table:: Host input header word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:24
     - host tag, used to match the response of a request with response
   * - 23:7
     - 0
   * - 6:0
     - packet length in words, without the CRC word

The packet words follow the link packet format below with three
differences. The ackID field is ignored, since the bridge writes it at
transmission. For NREAD and NWRITE_R the TID field is ignored and replaced by
a transaction ID that the bridge allocates. The host does not send the CRC
word, which the bridge appends. The host gives a response the priority of its
request plus one, and the bridge sends it at that priority unless it promotes
it.

A frame is dropped and counted in HOST_FRAME_ERRORS when its length field is
outside 3 to 66 for a request or 2 to 66 for a response, when HI_FRAME ends
before or after the stated length, when its ftype is not 2, 5, 6 or 13, or
when a reset drops it (Resets). A frame
that finds no room is dropped and counted in HOST_FRAME_DROPS. A host that
obeys HI_READY has no frame dropped for want of room. A frame started without
permission is taken if it fits, unless it starts while HI_READY is held low
by a reset (Resets).

HI_READY is launched on the rising HI_CLK edge, and the host reads it as a
code over two consecutive rising-edge samples.

.. list-table:: HI_READY code
   :header-rows: 1
   :widths: 35 65

   * - last two samples
     - frames that may start
   * - 1, 1
     - any frame
   * - 0, 1 or 1, 0
     - response frames (ftype 13) only
   * - 0, 0
     - none

A permission read at one sample covers a frame whose header word is sent
within 4 HI_CLK cycles after that sample, that is, whose first half-word is
captured at one of the next four rising edges. A later frame needs a new
sample. HI_READY allows any frame while at least 11 descriptors, 31 staging
blocks and 4 transaction IDs are free, and response frames while at least 7
descriptors and 23 staging blocks are free. It follows these counts two to
five HI_CLK cycles later. The room above the reservation covers every frame
that is in the host crossing or may still start when a permission is
withdrawn, so a host that obeys HI_READY has no frame dropped. With 16, 32
or 48 descriptors, request frames can therefore hold 6, 22 or 38
descriptors before HI_READY stops them. HI_READY is low while
the hi domain or the core is in reset and while the host crossing is not
ready. Response frames are refused only in those cases or when the space kept
for responses runs out, so request traffic cannot block a response.

A request frame needs a descriptor, staging blocks and, for NREAD and
NWRITE_R, a free transaction ID. A response frame needs a descriptor and
staging blocks. Each resource is reserved per priority. A packet of priority
p takes one only if room for one maximum packet is left afterwards for every
priority above p.

.. list-table:: Reserved room for each priority above p
   :header-rows: 1
   :widths: 40 20 40

   * - resource
     - total
     - kept for each higher priority
   * - descriptors
     - 16 as built
     - 1
   * - staging blocks of 16 words
     - 64
     - 5
   * - retry buffer slots of 66 words
     - 31
     - 1
   * - inbound ring words
     - 288 request, 224 response per queue
     - 67

Host output stream
------------------

HO_DATA carries one half-word per CORE_CLK cycle, upper half first. HO_CLK
toggles on each rising CORE_CLK edge and rises with each upper half-word,
so each HO_CLK edge opens a new half-word. HO_FRAME is high on each
half-word of a frame and low for at least two half-words between frames.
HO_DATA has no meaning while HO_FRAME is low. A frame is a header word
followed by the packet words, which are delivered without the CRC word and
with the ackID field as received.

.. list-table:: Host output header word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:30
     - queue (0 for kinds 2 and 3)
   * - 29:28
     - kind: 0 request packet, 1 response packet, 2 transaction failure,
       3 reset report
   * - 27:24
     - failure cause for kind 2: 1 time-out, 2 parity error, 3 core reset
       (0 otherwise)
   * - 23:16
     - host tag for kinds 1 and 2 (0 otherwise)
   * - 15:8
     - 0
   * - 7:0
     - number of packet words that follow (0 for kinds 2 and 3)

Frames are chosen at frame boundaries. Response-class frames (kinds 1 to 3)
go whenever one is waiting. The reset report goes first, and then the four
response rings and the failure reports take turns in round-robin, each
oldest first. Request frames (kind 0) go only when no response-class frame
waits and the synchronized HO_READY is high, round-robin over queues 0 to 3.
HO_READY is read only at frame boundaries, and a request frame may still
start up to 18 CORE_CLK cycles after HO_READY falls at the pin (two in the
synchronizer and 16 to read the frame's first four words). A frame that has
started always completes unless the core is reset. The host must accept
response-class frames at any time, so it keeps room for the response of
every request with response that it issues.

Link
----

Word slots
~~~~~~~~~~

The link carries 32-bit word slots of four code groups, sent in two
consecutive REFCLK cycles. The first code group of a slot is TX_DATA[9:0] of
its first cycle. Running disparity runs on from one code group to the next,
and the transmitter starts at negative running disparity after reset. The
receiver takes the running disparity from every received code group, valid
or not, so one corrupted group can also flag the slot that follows. K28.5
appears only as the first code group of a slot, and the receiver aligns code
groups and slots to it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - slot
     - code groups in order
   * - packet word
     - four data characters, bits 31:24 first
   * - control symbol
     - K28.3 (/PD/) when stype1 is start-of-packet, end-of-packet, stomp,
       restart-from-retry or link-request, otherwise K28.0 (/SC/), then the
       24 symbol bits as three data characters, bits 23:16 first
   * - idle
     - K28.5 K29.7 K29.7 K29.7
   * - clock compensation
     - K28.5 K27.7 K27.7 K27.7

The transmitter sends one clock compensation slot after every 1249 other
slots, which is exactly one in 1250, ahead of whatever was due. It sends idle
slots whenever it has nothing else to send. The receiver is initialized after 16
consecutive valid idle or clock compensation slots without a code error. Four
code errors within 64 slots, or one slot whose alignment is lost, end
initialization. STATUS bit 0 shows it, and the bridge starts packets only
while it is set. Packets and control symbols that arrive while the receiver
is not initialized, after RESET_N or an rx reset for example, are ignored
without an answer. The partner recovers a lost packet with its link
time-out, and the bridge recovers a lost acknowledgement with its own link
time-out.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - word
     - fields
   * - 0
     - [31:27] ackID, [26:24] 0, [23:22] prio, [21:20] tt = 0, [19:16] ftype,
       [15:8] destID, [7:0] srcID
   * - 1
     - [31:28] ttype, [27:24] status (responses: 0 DONE, 7 ERROR, otherwise
       0), [23:16] TID, [15:10] rdsize (NREAD: words to read minus 1), [9:0] 0
   * - 2
     - requests only: 32-bit address
   * - 3 on
     - payload
   * - last
     - [31:16] CRC-16, [15:0] 0

A request is 3 to 66 words before the CRC word and a response 2 to 66.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - ftype
     - ttype
     - packet
     - class
   * - 2
     - 4
     - NREAD
     - request with response
   * - 5
     - 5
     - NWRITE_R
     - request with response
   * - 6
     - 0
     - SWRITE
     - posted request
   * - 13
     - 0
     - RESPONSE without data
     - response
   * - 13
     - 8
     - RESPONSE with data
     - response

CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 with initial value 0xFFFF
and no final inversion. It runs over all packet words before the CRC word,
most significant bit first, with word 0 bits 31:26 taken as zero. The
ackID can then be written after the CRC is known. For example, the NREAD
0x28421234, 0x40561C00, 0x00001000 (ackID 5, priority 1, destID 0x12,
srcID 0x34, TID 0x56, eight words, address 0x1000) has the CRC word
0xED180000.

A packet starts with a control symbol whose stype1 is start-of-packet. It
ends with a symbol whose stype1 is end-of-packet or start-of-packet (of the
next packet), or it is cancelled by stomp, restart-from-retry or
link-request. A cancelled packet is discarded without an acknowledgement.
A control symbol with stype1 NOP may appear between the words of a packet,
and the receiver takes it without ending the packet.

Control symbols
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 23:21
     - stype0
   * - 20:16
     - param0
   * - 15:11
     - param1
   * - 10:8
     - stype1
   * - 7:5
     - cmd
   * - 4:0
     - CRC-5

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - stype0
     - meaning
     - parameters
   * - 0
     - packet-accepted
     - param0 ackID, param1 buffer status
   * - 1
     - packet-retry
     - param0 ackID
   * - 2
     - packet-not-accepted
     - param0 ackID or 31 if unknown, param1 cause: 1 unexpected ackID,
       2 control symbol CRC, 3 packet CRC, 4 code error, 5 other
   * - 4
     - status
     - param0 next expected ackID, param1 buffer status
   * - 6
     - link-response
     - param0 next expected ackID, param1 port status: 5 if the
       link-request found the receiver input error stopped, 16 otherwise
       (retry stopped included)
   * - 7
     - nothing
     - used when only stype1 carries information

The buffer status is the free inbound buffer space in units of 64 words,
capped at 31. In a packet-accepted it is taken when the packet is decided,
before the packet's own frame is counted. stype1 values are
0 start-of-packet, 1 stomp, 2 end-of-packet, 3 restart-from-retry,
4 link-request (cmd 4, input-status) and 7 NOP.

CRC-5 uses the polynomial x^5 + x^4 + x^2 + 1 with initial value 0b11111 and
no final inversion, over symbol bits 23:5, most significant bit first.

.. list-table:: Control symbol examples
   :header-rows: 1
   :widths: 70 30

   * - symbol
     - 24 bits
   * - packet-accepted, ackID 0, buffer status 31, NOP
     - 0x00FF0B
   * - packet-retry, ackID 3, NOP
     - 0x230716
   * - link-response, next expected 5, port OK, NOP
     - 0xC58719
   * - nothing, start-of-packet
     - 0xE00005
   * - nothing, link-request, input-status
     - 0xE00489

The bridge carries a pending acknowledgement in stype0 of its next packet
delimiter when one is due in the same slot, and otherwise sends it at once
as a symbol of its own with stype1 NOP, between packet words if a packet is
under way. It may send status symbols at any time, and it ignores the status
symbols it receives.

Bridge as transmitter
~~~~~~~~~~~~~~~~~~~~~

The bridge gives ackIDs at transmission, consecutively modulo 32, with at
most 31 packets unaccepted. Each transmission, first or repeated, gets the
next ackID in turn and carries the priority in force at that time. Packets are
picked by priority, highest first, and by age within a priority. A request
does not pass an earlier request of the same priority, while a response may
pass requests.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - received
     - action
   * - packet-accepted(a)
     - If a is the oldest unaccepted ackID, that packet is done. Its
       descriptor and slot are freed and, for a request with response, the
       transaction time-out starts. Any other a is a protocol error, counted
       in ACKID_ERRORS and recovered with link-request.
   * - packet-retry(a)
     - If a is the oldest unaccepted ackID, every unaccepted packet becomes
       eligible again and the next ackID to send becomes a. A packet under
       way is cancelled with stomp. The bridge sends restart-from-retry, then
       picks afresh, so a response may now go ahead of requests that the
       partner keeps retrying. Every response that waits to be sent, sent
       before or not, is promoted one priority, up to 3 (release 1.3;
       earlier releases promote only the responses already sent). Any other
       a is a protocol error as above.
   * - packet-not-accepted
     - The bridge sends link-request/input-status and waits for
       link-response(e). Packets before e count as accepted, all other
       unaccepted packets become eligible again, and the next ackID becomes
       e.
   * - no acknowledgement for LINK_TIMEOUT cycles
     - The time-out counts while a packet is unaccepted or a link-response
       is awaited. It starts again at every acknowledgement or
       link-response received and at the event that starts a recovery.
       When it expires, the bridge counts a link time-out and acts as for
       packet-not-accepted.

Packets that the partner accepted are not sent again. A refclk reset
aborts the transmit crossing, which the bridge handles as a
packet-not-accepted and loses no packet. Without contention, the first
repeated packet word reaches the transmit crossing within 8 CORE_CLK cycles
of the decoded packet-retry. After a packet-not-accepted the first word of
the packet to resend is ready within 8 cycles and goes out as soon as the
link-response allows. CONTROL bit 0 cleared stops new packets from starting,
while control symbols still go.

Bridge as receiver
~~~~~~~~~~~~~~~~~~

The expected ackID is 0 after RESET_N and is kept through a core soft reset.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - received
     - answer
   * - good packet with the expected ackID, routed with room, or rejected by
       routing
     - packet-accepted, expected ackID plus 1. A rejected packet is
       discarded after acceptance.
   * - good packet whose target ring has no room
     - packet-retry. Packets are then ignored until restart-from-retry.
   * - bad CRC-16, unexpected ackID, code error, or a receive crossing abort
     - packet-not-accepted with the cause. It names the ackID of the packet
       under way if that packet's word 0 has arrived, and 31 otherwise. The
       receiver is input error stopped and ignores packets until a
       link-request arrives, which it answers with link-response(expected
       ackID).
   * - control symbol with a bad CRC-5
     - The symbol is discarded and counted. The receiver answers
       packet-not-accepted (cause 2), naming the ackID as in the row above,
       and is input error stopped until a link-request arrives.
   * - link-request/input-status
     - link-response with the expected ackID and the port status. Input
       error stopped and retry stopped both end.

Routing
-------

Each received packet is looked up by its destID in the 256-entry route
table. A route entry holds an enable bit and a queue number, with even
parity. After RESET_N every entry is 0 (disabled) until the host writes it,
and the entries are kept through a core soft reset. The clearing takes the
first 256 core cycles after RESET_N, during which SPI reads of the table
return 0 and SPI writes wait. A packet looked up meanwhile reads the cleared
entry and is discarded as disabled (release 1.3; earlier releases start no
lookup until the clearing ends, and a packet of 28 words or more then
overflows the receive crossing).

.. list-table:: Route entry
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15
     - parity, chosen so that the 16-bit entry has even parity
   * - 14:3
     - 0
   * - 2
     - enable
   * - 1:0
     - queue

.. list-table:: Routing outcome, first case that applies
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ftype not 2, 5, 6 or 13, or tt not 0
     - accepted and discarded, UNROUTED plus 1
   * - parity error in the entry, whatever its enable bit
     - accepted and discarded, ROUTE_PARITY_ERRORS plus 1
   * - entry with enable 0
     - accepted and discarded, DISABLED plus 1
   * - no room in the target ring
     - packet-retry
   * - response whose TID matches no transaction in WAIT_ACCEPT or ACTIVE
     - accepted and discarded, UNMATCHED_RESPONSES plus 1
   * - request
     - accepted and delivered as kind 0
   * - response, matched
     - accepted and delivered as kind 1 with the host tag

A response that its route entry rejects leaves its transaction open, and a
response that matches nothing is retried while its ring lacks room. Each
counter of the table counts a packet when it is accepted, so a packet that
is cancelled and sent again counts once (release 1.3; earlier releases count
UNROUTED, DISABLED and ROUTE_PARITY_ERRORS once the route is known, again for
each time the packet is sent).

Each queue q owns inbound words q*512 to q*512+511, split into a request ring
of 288 words and a response ring of 224 words. A packet of n words (without
the CRC word) takes a frame of n + 1 words, the host header word included,
and holds them until the host has read the frame. The packet is taken if,
after its frame, 67 words remain free in its ring for each higher priority
that uses the ring. A request ring serves priorities 0 to 2 and a response
ring priorities 1 to 3, and a priority-0 response counts as priority 1.

.. list-table:: Free words that must remain after the frame
   :header-rows: 1
   :widths: 40 30 30

   * - packet priority
     - request ring
     - response ring
   * - 0
     - 134
     - 134
   * - 1
     - 67
     - 134
   * - 2
     - 0
     - 67
   * - 3
     - 0
     - 0

The check uses the packet's actual length and is made when the packet has
arrived. An empty request ring, for example, takes two 66-word priority-0
requests (288 - 67 - 67 = 154 words left) and retries a third, while it takes
nine 16-word ones. A packet that is longer than the ring's free space is
retried, and the frames already queued are not touched.

Transactions
------------

The bridge allocates a transaction ID (0 to 255) for each NREAD and
NWRITE_R that the host posts, writes it into word 1, and remembers the host
tag. TXN_TIMEOUT sets the time-out in ticks of 256 CORE_CLK cycles.

.. list-table:: Transaction states
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning
   * - FREE
     - available for allocation
   * - WAIT_ACCEPT
     - allocated, request not yet accepted by the partner. No time-out runs,
       so an ID is never timed out while its request can still be sent.
   * - ACTIVE
     - request accepted, time-out running from the acceptance
   * - DELIVER
     - response matched, its frame not yet sent whole on HO_DATA
   * - RESPONDED
     - response frame sent, request not yet accepted. The ID is held until
       the acceptance arrives.
   * - QUARANTINE
     - responses are discarded, and the ID is freed one full time-out after
       it entered this state

.. list-table:: Transaction events
   :header-rows: 1
   :widths: 40 60

   * - event
     - result
   * - partner accepts the request, entry WAIT_ACCEPT
     - entry ACTIVE, time-out starts
   * - partner accepts the request, entry RESPONDED
     - entry FREE within one sweep pass
   * - partner accepts the request, entry QUARANTINE
     - no change
   * - matching response, entry ACTIVE, or WAIT_ACCEPT with its request sent
     - response delivered with the host tag, entry DELIVER
   * - last word of the response frame sent on HO_DATA
     - entry FREE if the request was accepted, RESPONDED if not
   * - response to a FREE, DELIVER, RESPONDED or QUARANTINE entry, or to a
       WAIT_ACCEPT entry whose request has not been sent
     - discarded, UNMATCHED_RESPONSES plus 1
   * - time-out of an ACTIVE entry
     - failure frame (cause 1), TXN_TIMEOUTS plus 1, entry QUARANTINE
   * - parity error on reading an entry in use
     - response if any discarded, failure frame (cause 2),
       TXN_PARITY_ERRORS plus 1, entry QUARANTINE
   * - core soft reset
     - after release, every WAIT_ACCEPT, ACTIVE or DELIVER entry gets a
       failure frame (cause 3) and goes to QUARANTINE, and a RESPONDED
       entry goes to QUARANTINE without one. A response frame whose last
       word left before the reset counts as sent.
   * - RESET_N
     - every entry FREE before the first allocation

An ACTIVE entry times out once more than TXN_TIMEOUT whole ticks have
passed since its acceptance, and never earlier. A sweep checks the entries in turn, passing a FREE entry in one
cycle and spending five on any other. With n entries not FREE, a pass takes
up to 256 + 4n cycles, plus one cycle for each failure report that it
raises, the time that each report waits while the host output sends the
frames ahead of it, and the time spent on responses matched and IDs
allocated meanwhile. The failure frame follows the acceptance by more than
TXN_TIMEOUT ticks and at most TXN_TIMEOUT + 1 ticks plus two passes and 32
cycles. With k failure reports in a pass and no other traffic, this is at
most TXN_TIMEOUT + (800 + 8n + 2k) / 256 ticks. For example, when all 256
transactions time out together, the last failure frame comes at most
TXN_TIMEOUT + 13.2 ticks after its acceptance. A failure report waits for
the frame boundary of the host output, up to 680 cycles behind response
frames. A TXN_TIMEOUT of 0 times out all transactions at their first check.
The host tag in a parity failure frame is the one read, which may itself be
wrong.

A response must reach the bridge within 2 x TXN_TIMEOUT ticks of its
packet-accepted. The ID comes back to the pool no earlier than that, and a
later response may meet a new request that has taken the ID and been sent,
and is then delivered with that request's host tag. A response to a request
that has not been sent is always discarded.

Release 1.3 keeps the rules above. Earlier releases time an entry out when
the ticks since the stamp reach TXN_TIMEOUT, which can be up to a tick
early, deliver a matching response to any WAIT_ACCEPT entry, free the entry
at the match and quarantine a WAIT_ACCEPT entry for a full time-out, and
start no match while a failure report waits for the host output.

SPI port
--------

The SPI port is a mode 0 target, most significant bit first. SPI_CS_N falls
at least 50 ns before the first rising SPI_SCLK edge and rises at least 50 ns
after the last rising edge. It stays high for at least 100 ns between
transfers. Each transfer accesses one register.

.. list-table:: SPI transfer
   :header-rows: 1
   :widths: 20 40 40

   * - byte
     - MOSI
     - MISO
   * - 0
     - bit 7 read (1) or write (0), bits 6:0 address 14:8
     - 0
   * - 1
     - address 7:0
     - 0
   * - 2 to 5 of a write
     - data 31:0, byte 31:24 first
     - 0
   * - 2 of a read
     - ignored (turnaround)
     - 0
   * - 3 to 6 of a read
     - ignored
     - data 31:0, byte 31:24 first

A write takes effect after its 48th bit and a read is made after its 16th
bit. A transfer with fewer bits than that is ignored, and bits beyond a
complete transfer are ignored with MISO at 0. The core has the eight
SPI_SCLK periods of the turnaround byte to read the register. A read
does not depend on SPI_SCLK edges after the transfer.

Registers
---------

Registers are 32 bits wide. Addresses not listed read 0 and ignore writes,
and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x53520101 (register interface of revision 1.1, which release 1.2
       keeps; 0x53520100 in revision 1.0)
   * - 0x0001
     - STATUS
     - RO
     - [0] link up (receiver initialized), [1] input error stopped,
       [2] output error stopped (waiting for a link-response), [8:4] next
       ackID to send, [13:9] oldest unaccepted ackID, [18:14] expected ackID,
       [25:19] free descriptors
   * - 0x0002
     - CONTROL
     - RW
     - [0] link enable, reset 1. [1] inject transaction table parity and
       [2] inject route table parity: writing 1 makes the next write of that
       table carry bad parity. Bits 1 and 2 read 0.
   * - 0x0003
     - SOFT_RESET
     - WO
     - writing 1 resets [0] core, [1] refclk, [2] rx, [3] hi. Reads 0.
   * - 0x0004
     - TXN_TIMEOUT
     - RW
     - [15:0] transaction time-out in ticks of 256 CORE_CLK cycles, reset
       0x0100. A new value applies at once to every ACTIVE and QUARANTINE
       entry.
   * - 0x0005
     - LINK_TIMEOUT
     - RW
     - [15:0] acknowledgement time-out in CORE_CLK cycles, reset 0x2000.
       0 turns the time-out off. Any other value must be at least the
       partner's answer time (from the end of a link-request slot on
       TX_DATA to the end of its link-response slot on RX_DATA) plus 80
       cycles, and a smaller value is not allowed: every link-response
       would then answer an earlier link-request, and packets that the
       partner accepted would be sent again.
   * - 0x0006
     - RESET_COUNT
     - RO
     - [7:0] core soft resets since RESET_N, saturating, kept through a core
       soft reset
   * - 0x0007
     - LINK_DOWNS
     - RW
     - Revision 1.1 (in revision 1.0 this address reads 0 and ignores
       writes). [7:0] falls of STATUS bit 0 (link up) since RESET_N or the
       last core soft reset, saturating at 255; any write clears it, whatever
       its data. It reads 0 after RESET_N and after a core soft reset: the
       core reset clears the link up flag and the count together, so the
       loss that the core reset itself causes is not counted. A fall is
       counted one CORE_CLK cycle after STATUS bit 0 clears.
   * - 0x0010 to 0x001F
     - error counters
     - RW
     - [15:0] saturating count, any write clears
   * - 0x0100 to 0x01FF
     - route entries 0 to 255
     - RW
     - write [2:0] (parity is generated). Read [15:0] as stored and [16] set
       when the entry fails its parity check.

.. list-table:: Error counters
   :header-rows: 1
   :widths: 12 28 60

   * - address
     - name
     - counts
   * - 0x0010
     - CRC5_ERRORS
     - received control symbols with a bad CRC-5
   * - 0x0011
     - CRC16_ERRORS
     - received packets with a bad CRC-16
   * - 0x0012
     - ACKID_ERRORS
     - received packets with an unexpected ackID, and acknowledgements that
       break the protocol
   * - 0x0013
     - CODE_ERRORS
     - received slots that hold an invalid code group or a disparity error
       (one count a slot), lost slot alignment and receive crossing aborts
   * - 0x0014
     - RETRIES_SENT
     - packet-retry symbols sent
   * - 0x0015
     - RETRIES_RECEIVED
     - packet-retry symbols received
   * - 0x0016
     - NOT_ACCEPTED_RECEIVED
     - packet-not-accepted symbols received
   * - 0x0017
     - LINK_TIMEOUTS
     - acknowledgement and link-response time-outs
   * - 0x0018
     - UNROUTED
     - packets of an unsupported ftype or tt
   * - 0x0019
     - DISABLED
     - packets to a disabled route entry
   * - 0x001A
     - ROUTE_PARITY_ERRORS
     - route table parity errors on lookup
   * - 0x001B
     - TXN_PARITY_ERRORS
     - transaction table parity errors
   * - 0x001C
     - TXN_TIMEOUTS
     - transaction time-outs
   * - 0x001D
     - UNMATCHED_RESPONSES
     - responses that match no transaction in WAIT_ACCEPT or ACTIVE
   * - 0x001E
     - HOST_FRAME_ERRORS
     - malformed host input frames, and frames that a reset of the hi
       domain or the core drops (Resets)
   * - 0x001F
     - HOST_FRAME_DROPS
     - host input frames dropped for want of room

Resets
------

There are five reset domains. RESET_N resets all of them. It asserts
asynchronously and is released synchronously in each clocked domain, and it
must stay low for at least 320 ns. The SOFT_RESET register resets the core,
refclk, rx or hi domain alone for 64 CORE_CLK cycles. The spi domain is
reset while SPI_CS_N is high or RESET_N is low.

.. list-table:: Reset behaviour at the pins
   :header-rows: 1
   :widths: 12 44 44

   * - domain
     - while in reset
     - after release
   * - core
     - HO_CLK and HO_FRAME low, HI_READY low, TX_DATA carries idle and clock
       compensation slots, SPI reads return 0xFFFFFFFF and SPI writes are
       discarded. Packets, descriptors, transactions and inbound frames in
       the core are dropped, and registers and counters return to their
       reset values. An acknowledgement decided but not yet sent is lost,
       and the partner recovers with its link time-out and link-request.
       RESET_COUNT, the ackID state and the route table are kept.
     - The bridge sends link-request/input-status and takes the partner's
       expected ackID as its next ackID. The host receives a reset report and
       then a failure frame (cause 3) for each transaction that was in
       flight, including one whose response frame was cut or not yet sent
       (release 1.3). A host frame whose first half-word is captured after
       the release and before HI_READY resumes, or at the edge that launches
       it high, is ignored to its end and counted in HOST_FRAME_ERRORS
       (release 1.4). Frames dropped inside the reset are not counted,
       except that one which starts in its last three CORE_CLK cycles may
       be. When the core and the hi domain are reset together, this row
       applies and the hi row's count does not.
   * - refclk
     - TX_DATA is 0, which is not a valid code group. TX_CLK keeps running.
     - Idle slots from negative running disparity. The bridge recovers with
       link-request as after a packet-not-accepted and loses no packet.
   * - rx
     - RX_DATA is ignored and STATUS bit 0 is clear. A packet being received
       is dropped without an acknowledgement.
     - The bridge sends packet-not-accepted (cause 4, with the ackID of the
       packet that was cut, or 31 if none was under way) and is input
       error stopped until the partner's link-request, because a packet may
       have been lost. The receiver initializes again from the idle slots.
   * - hi
     - HI_READY low, HI_DATA and HI_FRAME ignored. Every frame whose last
       word the core has not read from the host crossing is dropped, and
       the host sends these again. Each dropped frame is counted once in
       HOST_FRAME_ERRORS, whether it was on HI, in the host input lane, in
       the crossing or being parsed, or started while the hi domain was in
       reset (under a permission sampled before it, or none). The core reads
       a word from the crossing 50 to 70 ns after its lower half-word is
       captured, and later while staging writes stall. Release 1.3 leaves
       a frame uncounted that starts after the reset asserted, and earlier
       releases count only the frame whose header word the core had read.
     - HI_READY resumes once the host crossing is ready. A frame whose
       first half-word is captured before HI_READY is high again, or at the
       rising edge that launches it high, is ignored to its end and counted
       once in HOST_FRAME_ERRORS (release 1.4), so that the count after a
       hi reset names exactly the frames that never reached the link.
       Frames captured from the next rising edge on are taken under the
       normal rules.
   * - spi
     - SPI_MISO 0. The bit count, shift register and command decode are
       cleared.
     - The falling SPI_CS_N starts a transfer.

Posted writes dropped by a core reset are not reported one by one. The reset
report tells the host that every packet it had posted and not seen answered
may be lost.

A soft reset is requested by an SPI write to SOFT_RESET. The write completes
before the reset asserts and is never repeated. Several bits in one write
reset those domains together. A further SOFT_RESET write for a refclk, rx or
hi domain that is still in soft reset restarts its 64 cycles. While the core is in reset the
SPI port still works, reads return 0xFFFFFFFF and all writes are discarded,
including one to SOFT_RESET. No port accepts a transfer while the logic
behind it is in reset. An access in the first cycle after a reset ends
follows the normal rules: an SPI access is served, a host frame is taken
under the HI_READY rules, and the link receives once it is initialized.

Outcomes of simultaneous requests
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests meeting
     - outcome
   * - SPI write to a route entry while a lookup of that entry is in
       progress
     - The lookup sees the old entry. The write lands after it.
   * - response and time-out for one transaction ID in one cycle
     - Exactly one takes effect, the one whose table access comes first
       (match before accept, allocation and the time-out check). The host
       sees either the response or a failure frame, never both.
   * - last descriptor, staging block or transaction ID
     - Taken in host frame order under the reservation rule, since host
       frames arrive one at a time.
   * - last retry buffer slot wanted by two staged packets
     - The higher priority takes it, and within one priority the older
       packet.
   * - several things due in one link slot
     - Clock compensation first, then link-response, link-request,
       restart-from-retry and acknowledgements in that order, then packet
       words and delimiters. A link-response waits until every
       acknowledgement decided before it has been sent, so the partner
       receives them ahead of the link-response that counts them (release
       1.3; earlier releases may send the link-response first).
   * - a resource freed and requested in the same cycle
     - The request sees it free in the next cycle.
   * - counter clear by SPI and an event of that counter in one cycle
     - The clear comes first and the counter reads 1.
   * - LINK_DOWNS write and a counted fall of STATUS bit 0 in one CORE_CLK
       cycle (revision 1.1)
     - The write clears first and the fall still counts: LINK_DOWNS reads 1.
   * - two events of one counter in one cycle (ACKID_ERRORS from both link
       directions)
     - Counted once.
   * - read and write on one bank of an SRAM pair in one cycle
     - The read goes first and the write waits one cycle.
   * - soft reset during a transfer
     - See the reset table. A hi reset drops the frames that the core has
       not read whole, an rx reset drops the packet under way, a refclk
       reset cuts the packet on the wire and resends it, a core reset cuts
       the host output frame under way.
   * - SPI access while the core is in reset
     - Reads return 0xFFFFFFFF and writes are discarded. An access in the
       first cycle after the release is served normally.
