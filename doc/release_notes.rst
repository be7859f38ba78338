Bindura-SRIO release notes
==========================

Bindura-SRIO is a Serial RapidIO endpoint bridge built as one IHP SG13G2
chip. A host talks to it over two 16-bit double-data-rate streams, and the
link side drives one 1.25 Gbaud lane through an external serializer. The
bridge keeps a 31-packet retry window, orders outbound packets over four
priorities, routes inbound packets into four host queues, matches responses
to host tags and has an SPI register port. The core runs at 100 MHz at the
slow corner (1.08 V, 125 C) with eight SRAMs and 96 pads on a die 2590 um
square, and it is signed off flat as the level ``bindura``.

Release 1.4
-----------

Release 1.4 counts every host frame that a hi reset drops (specification,
Release 1.4; design review F1 and H1 to H7). Its register interface and ID
(0x53520101) are 1.3's, and it is a new layout on 1.3's design, floorplan and
pins. The changes that a host can see are marked release 1.4 in the
interface:

- HOST_FRAME_ERRORS counts once each frame that a hi reset drops, including
  one that starts inside the reset under a permission read before HI_READY
  fell, so that the count names exactly the frames that never reached the
  link.
- After a hi or core reset, a frame whose first half-word is captured
  before HI_READY is high again, or at the edge that launches it high, is
  ignored to its end and counted. Release 1.3 took such a frame once the
  host crossing was ready.

The testbench is 1.3's with one more phase in the spi run
(``hi_reset/tb.patch``), which fails on the 1.3 RTL in 16 of 16 resets
(``make r14-bench-base``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.3
     - 1.4
   * - cells (synthesis), standard cell area
     - 33,148, 854,490 um^2
     - 33,299, 858,080 um^2
   * - flops, flops behind a gate
     - 8,398, 6,571
     - 8,428, 6,571
   * - func setup slack, slow; worst hold slack (fast)
     - +0.908 ns; +0.092 ns
     - +0.932 ns; +0.076 ns
   * - core power, typical, busy window
     - 21.06 mW
     - 21.25 mW (goal 30.59 mW)
   * - gating coverage (own check; targets 79%, 67%, 89%, 69%)
     - core_clk 80.0%, rx_clk 67.7%, hi_clk 88.3% (missed), spi_sclk 69.0%
     - core_clk 79.7%, rx_clk 67.7%, hi_clk 87.1% (missed), spi_sclk 69.0%
   * - core_clk insertion and skew, slow / typical / fast (own check on the
       hand-off SPEF)
     - 2.535 / 1.615 / 1.097 and 0.339 / 0.220 / 0.146 ns
     - 2.618 / 1.662 / 1.129 and 0.364 / 0.212 / 0.132 ns
   * - hold buffers (own check)
     - 2.24%
     - 2.07%
   * - scan
     - 16 chains of 524 or 525 flops, 35 lockup latches
     - 16 chains of 526 or 527 flops, 35 lockup latches
   * - scan enable, worst capture setup and hold at slow
     - +18.37 ns and +2.52 ns over 8,737 pins
     - +14.92 ns and +2.21 ns over 8,767 pins

Release 1.3
-----------

Release 1.3 repairs faults of release 1.2 seen at the ports (specification,
Release 1.3; design review P1 to P8). Its register interface and ID
(0x53520101) are 1.2's, and it is a new layout on 1.2's design, floorplan and
pins. The changes that a host or partner can see are marked release 1.3 in
the interface:

- A response that waits behind requests which the partner keeps retrying is
  promoted at each requeue, whether it was sent before or not.
- The receive path no longer stalls behind a failure report or the route
  table's clearing pass, so clean packets are never answered with
  packet-not-accepted (cause 4). A packet looked up during the clearing is
  discarded as disabled.
- The partner receives every acknowledgement before the link-response that
  counts it.
- A transaction never times out before TXN_TIMEOUT whole ticks after its
  acceptance, a response to a request not yet sent is discarded, an ID whose
  response overtook its acceptance comes free when the acceptance arrives,
  and a matched response cut by a core reset gets a failure frame (cause 3).
  The failure frame may come up to one tick later than in 1.2.
- UNROUTED, DISABLED and ROUTE_PARITY_ERRORS count a packet once when it is
  accepted, and HOST_FRAME_ERRORS counts every frame that a hi reset drops
  after its first half-word was sampled.
- A response must reach the bridge within 2 x TXN_TIMEOUT ticks of its
  packet-accepted (interface, Transactions).

The capture mode times the scan enable from the HI_FRAME pad against the
tester's budget. The testbench is the locked one with a phase for each
repaired fault in its existing runs (``repair/tb.patch``), and every phase
fails on the 1.2 RTL (``make r13-bench-base``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2
     - 1.3
   * - cells (synthesis), standard cell area
     - 30,322, 807,790 um^2
     - 33,148, 854,490 um^2
   * - flops, flops behind a gate
     - 8,080, 6,287
     - 8,398, 6,571
   * - func setup slack, slow; worst hold slack (fast)
     - +0.895 ns; +0.086 ns
     - +0.908 ns; +0.092 ns
   * - core power, typical, busy window
     - 20.62 mW
     - 21.06 mW (goal 30.59 mW)
   * - gating coverage (own check; targets 79%, 67%, 89%, 69%)
     - core_clk 79.5%, rx_clk 67.7%, hi_clk 89.0%, spi_sclk 69.0%
     - core_clk 80.0%, rx_clk 67.7%, hi_clk 88.3% (missed), spi_sclk 69.0%
   * - core_clk insertion and skew, slow / typical / fast (own check on the
       hand-off SPEF)
     - 2.537 / 1.615 / 1.095 and 0.392 / 0.251 / 0.165 ns
     - 2.535 / 1.615 / 1.097 and 0.339 / 0.220 / 0.146 ns
   * - hold buffers (own check)
     - 2.32%
     - 2.24%
   * - scan
     - 16 chains of 505 flops, 28 lockup latches
     - 16 chains of 524 or 525 flops, 35 lockup latches
   * - scan enable, worst capture setup and hold at slow
     - not timed
     - +18.37 ns and +2.52 ns over 8,737 pins

The figures of 1.3 come from the layout of commit 5f687b8 (final DEF sha256
2171374e...), runs 74 and 75. The power figures rest on the typical corner
and on the bench workload, so they are estimates.

Release 1.2
-----------

Release 1.2 gates the core's clocks to save power. It has the function and
register interface of revision 1.1, so ID still reads 0x53520101, and it is a
new layout on the 1.0 floorplan: the die, pads, pin shapes and order, the L
and its notch, the SRAM places and the power grid are those of 1.0. The RTL
is 1.1's with ``gating/rtl.patch`` and ``gating/reset_zero.patch`` on top,
which write 273 test-enabled latch gates (sg13g2_slgcp_1) through the
``clock_gate`` wrapper, one on each register group of 8 bits or more that
holds under its load condition; the 32 gates that synthesis infers on the
SRAM read data registers stay. 6,287 of the 8,080 flops are behind a gate.
The four groups with a non-zero reset value (the inbound buffer's ring
pointers, the outbound queue's slot free map, the transaction and link
time-outs) hold each register with its reset value added bit by bit, so that
every flop resets to zero, as the kit's flops hold such bits in 1.1 too.
Storage arrays gated word by word are declared as packed vectors, so that
every reader keeps their words as registers. Synthesis could not infer the
new gates itself (specification, Why synthesis gated so little). The
testbench is 1.1's, unchanged, and 1.2 is proved equal to 1.1 register by
register with the gates taken as enables. The flow runs the 1.0 stages in a
build folder of its own, with three stages before detailed placement (the 40
spare clusters of 1.1, the 18 host output registers gathered about the
HO_CLK flop, and a designed buffer tree on each core and refclk reset net in
place of 1.0's repair chains) and one after the tree, which keeps the 18
host output registers under one parent net.

Sign-off
~~~~~~~~

Release 1.2 is signed off. ``make signoff`` on a clean checkout of commit
ec213c5 with an empty build folder and an empty HOME (run 65, 20:41 to
23:50) rebuilt the 1.2 layout of commit 7042dbb (final DEF sha256
edb02cab...) and the released 1.0 and 1.1 layouts (digests unchanged), and
gave SIGNOFF PASS for all three; every own check of the three layouts, both
benches and the proofs passed, and every bad input failed. ``signoff run
--release`` passed on the 1.2 configuration with nothing open on the same
layout (run 66). This layout replaces that of the earlier release runs (run
56, commit 659b519, and run 45), which left the four groups with a non-zero
reset value clocked and two of the host output registers on other branches
of the tree. ``signoff/pending`` holds only the project's own rows listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1
     - 1.2
   * - core power, typical, busy window (73,462 to 373,462 ns)
     - 43.70 mW (run 32)
     - 20.62 mW (runs 64 and 65), 52.8% lower
   * - of which sequential, clock network, combinational, SRAMs
     - 28.68, 9.68, 3.04, 2.30 mW
     - 11.07, 5.15, 2.09, 2.30 mW
   * - whole-chip power, busy window
     - 126.7 mW
     - 103.6 mW
   * - core power, typical, whole workload run
     - 41.6 mW (run 26)
     - 17.61 mW (run 67), 57.7% lower
   * - gating coverage (own check)
     - 3.2% (SRAM read data registers)
     - core_clk 79.5%, rx_clk 67.7%, hi_clk 89.0%, spi_sclk 69.0%,
       refclk none
   * - cells (synthesis), standard cell area
     - 41,384, 876,036 um^2
     - 30,322, 807,790 um^2
   * - func setup slack, slow; worst hold slack (fast)
     - +0.908 ns; +0.061 ns
     - +0.895 ns; +0.086 ns
   * - core_clk insertion and skew, slow (own check on the hand-off SPEF,
       run 73)
     - 2.333 and 0.253 ns
     - 2.537 and 0.392 ns
   * - host output registers (own check and clock report)
     - 7 leaves of 5 parents, 0.061 ns apart at slow (1.0's tree)
     - 3 leaves of one parent, 0.023 ns apart at slow
   * - hold buffers (own check)
     - 1.63%
     - 2.32%
   * - static IR drop, worst rail
     - 0.73%
     - 0.38%
   * - DRC with the kit's extra rules, LVS
     - nothing counted, passes
     - nothing counted with the kit's extra rules (run 65), LVS passes (runs 65 and 66)
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 (2 more proved equivalent) / 18 of 20

The power figures rest on the typical corner and on the bench workload, so
they are estimates.

Open and not run
~~~~~~~~~~~~~~~~

- In the four-state simulator the 1.1 bench's reset_lanes run fails its
  LINK_DOWNS collision sweep on 1.1 and 1.2 alike, and ``make bench-sim``
  counts every run as failed because the simulator's closing warning count
  is the last line of its log (the bench is locked for this release).
- The 1.2 mutant draw leaves survivors 1, 3, 94 and 102. Survivor 1 is
  proved to change no output on the 1.2 RTL (``make r12-proof-fifo_ready``);
  the proofs of 102 and 94 were undecided at their time limits, and 3 (a
  constant bit in the link receiver's reject test: reading goes on while a
  rejection waits in the decision queue, and holds while a discarded
  decision waits instead) has no proof.
- ``make r12-reset-open-trial``, the first way tried for the groups with a
  non-zero reset value, fails as a listed miss (specification, The gated
  groups).
- Capture mode is timed by sign-off but not simulated, as for 1.0.

Revision 1.1
------------

Revision 1.1 adds the LINK_DOWNS register at SPI address 0x0007, which
counts falls of STATUS bit 0 (link up) since RESET_N or the last core soft
reset, saturating at 255, and is cleared by any write. A write in the core
cycle of a counted fall leaves 1. ID reads 0x53520101. The interface states
both, marked as revision 1.1.

It is an engineering change order on the routed database of release 1.0,
not a new layout. The RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which the build applies to copies,
so ``rtl/`` and ``tb/`` still build release 1.0 unchanged. The netlist
change is 57 cells with nine flops, synthesized alone from
``eco/link_downs_join.sv`` and proved equal to a full synthesis of the
patched RTL by the equivalence check. Two new leaf buffers clock the new
flops, which join the scan chain ahead of read data bit 0, and 40 clusters
of spare cells (440 cells, 0.46% of the cell area) are in place for later
metal-only changes (specification, ECO).

Sign-off
~~~~~~~~

Revision 1.1 is the layout that the ECO stage makes from the 1.0 final
database (final DEF sha256 51ae10d6...). The release run is ``make
signoff`` on a clean checkout of commit 18bc14f, run once as one command
with an empty build folder and an empty HOME (runs/ run 26). It rebuilt
1.0 unchanged (final DEF sha256 117401af...), made 1.1 from it, and gave
SIGNOFF PASS for both configurations, ``signoff/bindura.toml`` and
``signoff/bindura_eco.toml``. For 1.1 that covers the same checks as for
1.0 on the patched RTL and bench, the frozen check against the 1.0 database
(ports, pins, pin order, outline, placement and clock tree, with the two
new leaf buffers and their nine flops excepted) and the ECO goals. The
project's own checks then passed on both layouts, and every bad input
failed as expected, among them the scan shift on the 1.1 chains and each
new bench check on the 1.0 RTL or a bad counter. ``signoff run --release``
on the 1.1 configuration passed with nothing pending on the same layout
(run 27, commit 634edcb). Later commits change documents and records, and
write the scan chain tracing and the 1.1 bench's build once; the ECO stage
then rebuilt the same final DEF, and the own checks and the bench gave the
same results (run 29). The runs are recorded in runs/ record 015.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.1
   * - func setup slack, slow
     - +0.908 ns
     - +0.908 ns
   * - worst hold slack (fast)
     - +0.061 ns
     - +0.061 ns
   * - standard cell area without fill
     - 871,268 um^2
     - 876,036 um^2
   * - cells added, removed, resized, moved against 1.0
     - 
     - 499, 0, 0, 0
   * - nets routed again
     - 
     - 231
   * - core_clk insertion and skew, slow (own check)
     - 2.244 and 0.237 ns
     - 2.245 and 0.237 ns
   * - power, typical corner, bench workload
     - 115.2 mW
     - 115.0 mW
   * - static IR drop, VDD and VSS
     - 0.73% and 0.59%
     - 0.73% and 0.59%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The power figures rest on the typical corner and on the bench workload,
which in 1.1 also reads ID and LINK_DOWNS, so both are estimates.

Open and not run
~~~~~~~~~~~~~~~~

- The known limits of release 1.0 below hold for 1.1, apart from the scan
  chain lengths (504 to 513 flops).
- The bench checks the write-and-loss collision from the pins, by timing
  reads and writes against a slip of the partner's code groups. It takes a
  read and a write whose request edges fall at the same point to be served
  in the same core cycle, so a design that delayed its writes by one cycle
  and let the clear win would look the same at the pins.
- That a fall is counted one core cycle after STATUS bit 0 clears is not
  checked on its own, since the pins show neither edge to the cycle.
- The loss of the link in reset_min's test-mode reset cannot be read before
  RESET_N clears the count, so it is not checked.
- The bench's model of partner transactions is stricter than the
  specification around a core reset: a response that the bridge matched
  just before the reset, whose acknowledgement never reached the partner,
  is still counted as live. Reads of LINK_DOWNS placed before the combined
  reset in reset_min moved the timing enough to show it, so they are placed
  inside the run's existing waits.
- The spare cells hold no flop, because a flop with its clock tied off is
  an unclocked register for the constraint checks.
- The 1.1 bench was not run in the four-state simulator (``make bench-sim``).

Release 1.0
-----------

Sign-off
~~~~~~~~

Release 1.0 is the layout of commit 196aa0e. The whole run of the sign-off
command with ``--release`` on it (runs/ run 13) covers the modes func, shift
and capture at the corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, with DRC, LVS, antennas, density, timing, crossings, the
gate-level simulation, power and IR drop among its checks. It passed every
check but the record check, which failed because the new bench figures and
the lower power had not been recorded. Those were recorded by run 14, and
the whole run with ``--release`` then passed (run 15, SIGNOFF PASS). It
passed again on the release run's rebuilt layout at commit 829bb7f (run 21,
SIGNOFF PASS, nothing pending).

The release run is ``make signoff`` on a clean checkout of commit 77108ac,
run once as one command with an empty build folder (run 20, record 012). It
rebuilt the same layout from the committed files, gave SIGNOFF PASS with the
recorded figures, and ran the project's own checks, which all passed:
the four-state start-up check, the scan shift through all 16 chains, the
hold buffer area, insertion and skew at each corner, clock transitions in
every mode and corner, the floorplan and utilization check, the monitor's
notch, the pad tables, the SPI crossing assertions and the read-back of
every hand-off view. Each of them also failed on its own bad input in that
run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - runs 13, 15, 16 and 20
   * - func setup slack, slow
     - +0.908 ns
   * - worst hold slack (fast)
     - +0.061 ns
   * - standard cell area without fill
     - 871,270 um^2
   * - cells without buffers and ties (size check)
     - 38,339
   * - power, typical corner, bench workload
     - 115.2 mW
   * - static IR drop
     - VDD 0.73%, VSS 0.59%
   * - DRC, LVS
     - nothing counted by DRC, LVS passes
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20

The power figure rests on the typical corner and one bench workload only,
so it is an estimate for any other use.

Hand-off views
~~~~~~~~~~~~~~

The release hands over the GDS with seal ring and fill, the LEF abstract,
the flat netlist, the constraints of each mode, and the parasitics and a
timing model of the functional mode at each corner. ``make views-check``
reads each of them back with the tool that uses it before the sign-off
command runs. The integration notes (section Hand-off views) say what each
read-back checks and how the timing models are to be used.

Pending rows
~~~~~~~~~~~~

There are none. The sign-off pending list is empty, and it cannot hold the
write stall survivor below, because the mutant check itself passes.

Known limits
~~~~~~~~~~~~

- Line rate holds for packets of 128 bytes and more. With
  DESCRIPTORS = 16 the descriptors in flight cover the acknowledgement round
  trip only from that size up, so a stream of smaller packets leaves idle
  slots on the line (specification, Round trip and line rate).
- The kit's SRAM fast views are characterized at -55 C and stand in for the
  fast corner at -40 C.
- TX_DATA carries no valid code group during a refclk reset, and HO_CLK
  stops low during a core reset. The serializer and the host must tolerate
  both.
- A core soft reset loses the posted writes in flight without naming them,
  and it returns the control registers and the counters to their reset
  values.
- RESET_N reaches the SPI target without a synchronizer. The board must
  release RESET_N with SPI_SCLK idle and SPI_CS_N high; the bench asserts
  that no request comes within 16 SPI_SCLK edges of the release.
- The monitor's notch holds only the grid's top straps and one fill cell,
  ``bindura_notch_fill``. The core has no signal for the monitor yet, and
  the monitor must bring its own fill when the cell is removed.
- The planned size is corrected to 38,205 logic cells at DESCRIPTORS = 16
  (specification, Sizing).
- Sign-off's parasitics leave the metal fill out. Measured as grounded
  metal, it costs the functional setup at slow 0.05 ns, and every mode keeps
  positive setup and hold (runs/ record 007).
- Mutant survivors: the transmit FIFO flag, the receive queue's squash
  flag, the router's match slot and the transaction time-out event's reset
  are proved to change no output (runs/ records 008 and 013). The host
  ingress write stall mutant changes only when the crossing is read. At the
  specified clocks it matches the design at every pin, and it posts frames
  late only with a host clock about 5% fast, so no test catches it (runs/
  record 014). The router's match slot proof takes the router's own
  assertions as assumptions.
- The SPI read data assertion runs in ``make bench`` only, since the
  sign-off design check refuses a bind into the design.

Not run
~~~~~~~

- Capture mode is timed by sign-off but not simulated, and the project has
  generated no scan test patterns. The scan simulation covers shift only.
- The timing models exist for the functional mode only. The test modes are
  timed on the netlist with their own constraints.
- The read-back of the shift and capture constraints runs at the slow corner
  only.
- The typical corner was not timed with the metal fill.
- Nothing has been measured on silicon.
