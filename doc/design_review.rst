Bindura-SRIO design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it to break
it. Findings R1 to R16 came from the first review and S1 to S5 from a second
review of the plan. All fixes are in the specification, and no requirement
was eased. E1 to E7 are the hazards of the revision 1.1 ECO, each with
the test or run that covers it, and release 1.2 has a section of its own.
Bench runs are named by their ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two chips send priority-0 requests both ways and answer with
       priority-1 responses. All descriptors hold requests that the partner
       keeps retrying, and a response can neither get a descriptor nor pass
       the requests, which replay in ackID order. Promoting the retried
       request breaks flow order and does not help.
     - serious
     - ackIDs are given at transmission, and after a retry every unaccepted
       packet is eligible again and the pick runs afresh. Only responses are
       promoted. Descriptors, staging blocks, retry slots and inbound space
       are reserved per priority, and HI_READY can refuse requests alone.
     - Murphi models link_message and link_pipeline (``make model``), bench
       run deadlock
   * - R2
     - A core soft reset written over SPI resets the core side of the
       handshake while the SPI side still requests, with no SPI_SCLK edge
       left to see the acknowledge. The write repeats about every 110 ns
       until RESET_N.
     - serious
     - The soft reset logic and the core side of the SPI handshake are reset
       by RESET_N only, and the write is acknowledged before the reset
       asserts. During a core reset reads return a core-in-reset value and
       writes are discarded.
     - reset_core, spi
   * - R3
     - After RESET_N with SPI_CS_N high and SPI_SCLK idle, a synchronizer on
       SPI_SCLK eats the first two rising edges. The first transfer is read
       two bits late and a write can land on the wrong register.
     - serious
     - The spi logic is reset asynchronously by SPI_CS_N high or RESET_N
       low, released by the falling SPI_CS_N and timed as recovery and
       removal against spi_sclk.
     - spi (first transfer after RESET_N), sign-off recovery and removal in
       func at slow and fast
   * - R4
     - A core soft reset with packets in flight sets the ackIDs to 0 while
       the partner expects 17 and sends 9. Recovery replays an ackID that is
       not outstanding, and the window cannot be resolved.
     - serious
     - The ackID state is kept through a core soft reset. On release the
       bridge sends link-request/input-status, adopts the partner's ackID
       and reports the dropped packets and transactions to the host.
     - reset_core
   * - R5
     - TX_DATA launched on the falling refclk edge against TX_CLK, 6.0 ns
       setup at slow, with a 0.68 ns input pad fall and two 4.35 ns output
       pads derated 5%, misses setup by 0.17 ns at best and by about 0.5 ns
       with a slow REFCLK edge.
     - serious
     - About 2 ns of delay cells in the forwarded TX_CLK path next to its
       pad, and an input transition on each clock port in the constraints.
     - sign-off setup and hold on TX_DATA in func at slow and fast, from the
       first placed run on
   * - R6
     - After packet-not-accepted the protocol needs a link-request and a
       link-response before a resend, so a bound counted from the
       link-response lies a round trip beyond the required 8 cycles.
     - moderate
     - Within 8 cycles of the decoded not-accepted, the first word of the
       packet to resend is held at the transmit crossing's write port and is
       written when the link-response allows. The retry bound runs to the
       write itself.
     - two assertions in ``link_tx``, retry, not_accepted
   * - R7
     - A hi soft reset 20 words into a 66-word frame leaves host ingress
       with half a packet, which takes the next frame's words as its rest.
       CRC-16 is computed at transmission, so the partner accepts the merged
       packet.
     - moderate
     - A cleared crossing sends an abort to the running side, which drops
       the partial packet, frees its resources and counts it. Each FIFO
       word carries a start-of-frame flag.
     - reset_lanes, reset_min
   * - R8
     - A parity upset in a live transaction table entry drops the response,
       the time-out sweep skips the entry, and the ID never returns. IDs
       leak until the input blocks.
     - moderate
     - On a parity error the entry is quarantined for one full time-out and
       the tag is reported failed. A control bit injects a parity error on
       the next write of each table.
     - transactions, routing
   * - R9
     - The throughput figure counted a full window and a link-response wait
       as protocol idle, so 12-byte requests at 28% to 50% of line rate
       would still print 3.2.
     - moderate
     - Only packet words, control symbols and clock compensation count, and
       other idle slots count against the figure. The specification
       gives the round trip and the packet sizes at line rate, and idle
       slots are printed by cause.
     - workload (FIGURE lines, goals bench_out_cycles_per_word and
       bench_in_cycles_per_word)
   * - R10
     - An SPI read's data is due on SPI_MISO 50 ns after the last address
       bit, while the core read and the acknowledge need about 250 ns. A
       four-phase write handshake cannot finish once SPI_SCLK stops.
     - moderate
     - A turnaround byte between address and read data, and a toggle
       request with the data held stable.
     - spi
   * - R11
     - SPI_MISO launched on the falling SPI_SCLK edge with a 40 ns budget
       and 3 ns uncertainty has 7.0 ns. A 4 mA pad chosen by rate takes
       8.7 ns into 10 pF, a slack of -4.0 ns.
     - moderate
     - Output pads are chosen by their timing budget. SPI_MISO and HI_READY
       use sg13g2_IOPadOut30mA, and the SPI_MISO register sits at its pad.
     - sign-off output setup on SPI_MISO and HI_READY in func at slow
   * - R12
     - HI_DATA may change 1.0 ns after a falling HI_CLK edge, while the
       falling-edge capture clock takes the 0.68 ns pad fall plus the
       multiplexer, inverter and buffer. Hold fails by 0.08 to 0.27 ns on
       17 inputs.
     - moderate
     - One delay cell on each HI input at the lane, and the hi_clk
       falling-edge path kept within about 0.5 ns of its pad.
     - sign-off hold on HI_DATA and HI_FRAME in func at slow and fast
   * - R13
     - The floorplan sketch put os0, os1 and tt (1,550 um with halos) on a
       925 um edge, the transmit lane under rb0 and rb1, which fill the
       notch's width, and 22 north pad signals across the ib row without a
       channel.
     - moderate
     - tt at the west end of the east arm's south edge, the transmit lane
       at the east edge below rb1 with the REFCLK and TX_CLK routes in the
       transmit budget, and channels by ib0 and ib1 kept for the north pads
       and the CORE_CLK trunk.
     - the floorplan check in CI (macro places, orientations, keep-outs),
       global route overflow in the first placed run
   * - R14
     - Interleaving by word address bit 0 does not keep a read and a write
       apart, because pointers of equal parity meet on one bank about half
       the time.
     - minor
     - An arbiter per SRAM pair with read priority and a one-word write
       holding register.
     - workload figures, replay bound assertions in retry and not_accepted
   * - R15
     - SRAM input hold reaches 0.92 ns on A_ADDR and 1.04 ns on A_DIN of
       the 256x48 at slow. Even with the SRAM clock 0.3 ns early, hold fails
       by 0.32 to 0.44 ns.
     - minor
     - One delay cell on each SRAM input, 354 in all since A_BM is tied, and
       the 1.04 ns figure stated.
     - sign-off hold at the SRAM pins in func at slow and fast, the hold
       buffer area script
   * - R16
     - The SRAM fast views are characterized at -55 C, while the cells are
       at -40 C.
     - note
     - None needed. The specification states that the SRAM views stand in
       for the fast corner.
     - sign-off hold at fast, read with that note
   * - S1
     - HI_READY could only say ready or not ready. With response storage
       full or the core in reset, a response frame could not be refused and
       was dropped.
     - serious
     - HI_READY is coded over HI_CLK cycles: steady high admits all frames,
       toggling admits responses only, steady low admits none. It is low
       during reset and when the space kept for responses runs out.
     - deadlock (HI_READY code), reset_core, reset_lanes
   * - S2
     - A timed-out transaction ID could be reused while its old request was
       still waiting to be sent, so the old request's response reached the
       new host tag.
     - serious
     - The time-out starts at acceptance. IDs that timed out or were dropped
       by a reset stay quarantined for one further time-out, and responses
       to them are discarded.
     - transactions, reset_core
   * - S3
     - Responses waited behind requests in the inbound queues, so two busy
       endpoints whose hosts stopped taking requests could deadlock.
     - serious
     - Each queue is split into a request ring and a response ring, and
       responses pass requests. HO_READY low stops request frames only, and
       the host keeps room for each response when it issues the request.
     - deadlock, Murphi model link_message (two chips full of requests)
   * - S4
     - Raising SPI_CS_N reset the request toggle, which the core saw as a
       second request.
     - serious
     - The toggle and the held request are reset by RESET_N only. SPI_CS_N
       resets only the bit counter, the shift register and the command
       decode.
     - spi (one request per transfer, RESET_COUNT)
   * - S5
     - A refclk reset made the link transmitter discard a packet that the
       retry buffer still held.
     - serious
     - The transmit crossing's abort starts link-request recovery, and
       nothing is dropped.
     - reset_lanes, Murphi model link_message

Implementation findings
-----------------------

A reading of the implementation after the first whole sign-off run found the
items below. Each is fixed, or listed with its figure, and no requirement was
eased. Run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The layout had never been rebuilt from a clean checkout as one
       command, and the outline was not held by the sign-off limits.
     - moderate
     - The die area goal (at most 6,708,100 um2) is in the limits, and
       ``make signoff`` was run from a clean clone with an empty build.
     - runs 6, 12, 16 and 20 (records 009 and 012), sign-off goals
   * - I2
     - The layout tool read func setup 0.9 ns worse than sign-off, so the
       ECO stage repaired paths that sign-off did not see miss. Its
       extraction priced the pad and bond pad pin shapes of the 88 unrouted
       pad nets (1.62 pF a net) and used nominal capacitance at both corners.
     - moderate
     - The flow's extraction leaves the pad nets out and scales capacitance
       by 1.12 at slow and 0.88 at fast, as sign-off does. The 20 worst
       setup paths now agree within 0.095 ns and the 20 worst hold paths
       within 0.018 ns.
     - record 006, ``scripts/path_correlation.tcl``
   * - I3
     - The metal fill was in no timing figure.
     - minor
     - Sign-off's extraction does not see fill held in the database, so the
       fill's effect is measured: every mode keeps positive setup and hold
       with the fill as grounded metal (func setup at slow +0.871 ns against
       +0.925 ns without).
     - record 007, ``make fill-timing``
   * - I4
     - No constraint limited the transition on clock paths, and TX_CLK's
       delay line drove 0.7 mm of wire with a 0.879 ns edge.
     - moderate
     - A 0.5 ns limit, derived from the SRAM clock pin's characterized
       range, is set with ``set_max_transition -clock_path`` in every mode.
       A buffer follows the last delay cell.
     - ``make clock-slew`` (own check, every mode and corner), sign-off
       electrical
   * - I5
     - core_clk skew was 0.545 ns at slow against 0.6 ns, because the eight
       SRAM clock pins arrived 0.3 to 0.45 ns ahead of the flops.
     - minor
     - Buffers in front of each SRAM clock pin bring it into the flops'
       window.
     - ``make clock-insertion``, ``doc/clock_report.txt``
   * - I6
     - Mutants in the transaction table's write commit (taken beside a
       write allocation), the router's match slot and the transaction
       time-out event's reset survived the bench.
     - moderate
     - The transactions run sweeps a second request across the commit of
       an overtaking response, which catches the first. The match slot
       mutant and the time-out event's missing reset are proved to change
       no output, with miters that compare both ways.
     - transactions, ``make proof-router_match_slot``,
       ``make proof-txn_timeout``, records 008 and 013
   * - I7
     - Three earlier survivors (the transmit FIFO's ready flag never reset,
       the staging pair's hold flag inverted in the write stall, the
       receive queue's squash flag) rested on proofs that were not in the
       repository.
     - minor
     - The proofs are committed with each mutant as a patch, and each bad
       patch fails its proof. The FIFO flag and the squash flag are proved
       unobservable. The write stall changes when host ingress reads
       its crossing, but at the specified clocks the crossing never shows
       two words in consecutive core cycles, so the mutant matches the
       design at every pin. It posts late only with a host clock about 5%
       fast, which no check of the specification can demand, so it stays
       a survivor.
     - ``make proof-fifo_ready``, ``make proof-link_rx_squashed``,
       ``make proof-host_ingress_stall``, records 013 and 014
   * - I8
     - The two crossings of scheme "other" (register read data into the
       SPI MISO flop, RESET_N into the SPI domain) rested on written reasons
       only.
     - moderate
     - Bench assertions fire when the read data changes inside the read
       phase and when a request comes within 16 SPI_SCLK edges of the
       reset's release. Each is seen to fire on a bad input.
     - spi, ``make bench-bad``
   * - I9
     - The host output scan multiplexers were folded by synthesis and
       re-inserted by the flow, so the netlist and the layout held
       different logic.
     - moderate
     - Sixteen ``scan_mux`` wrappers on kit multiplexers in the RTL; the
       flow only joins the chain ends. The scan shift check now reads every
       element in the last 16 shift cycles, since one reading let two
       swapped neighbours pass.
     - ``make equivalence``, ``make scan-shift``, record 010
   * - I10
     - The integration notes said back-to-back priority-0 requests into one
       host queue are retried, and the specification said they are not.
     - minor
     - The inbound_rate run sends 66-word priority-0 requests into one
       queue at line rate: 3.20 core cycles per word and no retry. Both
       documents now say so.
     - inbound_rate
   * - I11
     - The chip is 16% over the plan's 32,000 cells even at the smallest
       DESCRIPTORS, and the 64,000-cell size limit could be read as the
       plan.
     - minor
     - The planned size is corrected to the count at DESCRIPTORS = 16, with
       the units that set it, and the limit is explained as a ceiling.
     - specification (Sizing), ``make unit-sizes``
   * - I12
     - The functional SDC referred the SPI_MOSI and SPI_CS_N input delays
       to the rising SPI_SCLK edge, which gave them half a period more than
       the interface allows.
     - moderate
     - The delays are referred to the falling edge, as the interface gives
       them.
     - sign-off slack and sdc in func
   * - I13
     - The monitor's notch was filled like the rest of the die, so the
       monitor could not go in without editing the fill.
     - minor
     - The notch's fill is one instance of its own cell. An own check shows
       no cell and no signal wire in the notch.
     - ``make check-notch``, sign-off drc with the cell in place
   * - I14
     - The mutant miters compared outputs one way only. With unknown
       values set to zero, the option that ignores the design's unknown
       outputs made each miter fail only where the design gave 1 and the
       mutant 0, so the match slot proof of record 008 did not stand.
     - moderate
     - The option is gone. Each of the five proofs was run with its bad
       patch, and each bad patch fails.
     - ``make proof-bad-NAME`` for each proof, record 013
   * - E1
     - The new counter's flops could take the hard reset, which would keep
       the count through a core soft reset, or a reset net from another
       domain.
     - serious
     - Each reset pin takes a net of the register file's own core reset
       tree (the reset of its control registers), nearest first, below the
       fanout limit.
     - sign-off equivalence (resets), bench run reset_core (0 after a core
       soft reset), ``make eco-bench-bad`` with the counter on the hard
       reset
   * - E2
     - Nine new clock sinks on leaves that already drive eight would break
       the fanout limit and delay those leaves, which moves skew.
     - moderate
     - Two new leaf buffers of the leaves' own cell on the nearest parent
       with room. The new leaves are the only change to the clock tree.
     - sign-off electrical and clocks, frozen clock_tree with the two
       leaves and nine flops excepted, ``make eco-own-checks`` (insertion
       and skew at each corner, clock transitions)
   * - E3
     - The new flops could be left out of the scan chains, or break a chain
       or its order.
     - moderate
     - They go into the chain ahead of read data bit 0, on the same clock
       branch, with that flop's scan enable.
     - scan shift simulation of the 1.1 chains and its two bad inputs
       (``make eco-own-checks``, ``make eco-own-checks-bad``)
   * - E4
     - The count enters the read data register through one more gate, on
       the core_clk path from the SPI request registers, and the SPI side
       reads that register across the crossing.
     - moderate
     - The OR sits on the register's next value only, so the read data
       stays held from its update to the next request, as the crossing's
       scheme requires.
     - sign-off slack in every mode and corner, the goals on setup and
       hold, crossings, bench run spi with the read data assertion
       (``make eco-bench``)
   * - E5
     - A write to LINK_DOWNS and a counted fall in one core_clk cycle need
       a stated outcome.
     - moderate
     - The write clears first and the fall still counts, so the register
       reads 1, as the error counters do. The interface states it.
     - bench collision check, ``make eco-bench-bad`` with a clear that
       wins
   * - E6
     - Spare cells with tied inputs could break the structure or
       equivalence checks, land in the notch or an SRAM halo, or crowd the
       routing.
     - minor
     - Clusters on a 220 um grid clear of the SRAMs' halos and the notch by
       10 um, inputs on a tie cell, outputs open, 0.46% of the cell area.
     - sign-off structure, equivalence, placement, routing and drc,
       ``make eco-own-checks`` (notch, floorplan)
   * - E7
     - The netlist change is written apart from the RTL patch and could
       differ from it.
     - serious
     - The equivalence check compares the patched netlist with a full
       synthesis of the patched RTL, and the rtl check with the patched RTL
       itself.
     - sign-off equiv and rtl on ``signoff/bindura_eco.toml``


Release 1.2
-----------

The plan for release 1.2 (specification, Clock gating and Release 1.2) was
read by one reviewer who had only the specification and the plan. C1 to C5
are the review cases that the release had to answer, and G1 to G11 what that
reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Judged over the whole workload run, the bring-up and the closing SPI
       reads (about a quarter of the run, with the link idle) let the power
       target pass while line rate misses it.
     - serious
     - Core power is judged on the busy window, 73,462 to 373,462 ns of the
       workload run, for 1.1 and 1.2 alike; the whole-run figure is reported
       beside it.
     - the [power] window of ``signoff/bindura_1v2.toml`` and its goal; the
       power-only run of 1.1 on the same window
       (``signoff/bindura_1v1_window.toml``)
   * - C2
     - A reset tree, spare placement or gating setting that reaches a stage
       that 1.0 runs changes the 1.0 database, and the 1.1 ECO then joins its
       reset pins elsewhere or stops.
     - serious
     - 1.2 runs the 1.0 stages in a make of its own, with its settings on the
       command line and its own stages in files of their own. The released
       netlists and DEFs are compared with ``signoff/released.sha256``.
     - ``make release-hashes`` in ``make signoff``, ``make release-hashes-
       placed`` in CI, seen to fail on a changed stage
   * - C3
     - An enable registered a cycle early moves a load by a cycle, which the
       locked bench does not see; on the replay path the 8-cycle bound has no
       cycle to spare.
     - serious
     - Every enable is the 1.1 load condition itself, and 1.2 is proved equal
       to 1.1 register by register with the gates taken as enables.
     - ``make r12-proof`` in CI and in ``make signoff``, and ``make
       r12-proof-bad`` (a late load, a changed reset value, a missed clear)
   * - C4
     - HO_DATA holds unless loaded, so a blind rule would gate it and move it
       off the HO_CLK branch, against about 0.2 ns of hold at slow.
     - moderate
     - HO_DATA, HO_FRAME and the HO_CLK toggle flop are never gated, and the
       1.2 flow gathers them about the HO_CLK flop before detailed placement
       and keeps them under one parent net after the tree (R2).
     - the own check ``host_output_branch`` and its bad input, and the 1.2
       clock report: all 18 on three leaves of one parent, 0.023 ns apart at
       slow (1.0: 0.061 ns, with two on other branches; record 016, runs 61,
       63 and 64); sign-off hold on HO_DATA and HO_FRAME passes at every
       corner (run 65)
   * - C5
     - The kit's latch gate is simulated by the RTL bench for the first time,
       and its model could fail in one of the simulators.
     - moderate
     - One gated register group (the crossing FIFOs' storage words) was run
       first in all three simulators.
     - the first trial (runs/ record 016, run 31): every run of ``make
       bench`` and sign-off's bench passed; the four-state simulator passed
       11 of 12 runs, and reset_lanes failed there on 1.1 as well
   * - G1
     - A lookahead enable needs a register that 1.1 lacks, which a register-
       by-register proof cannot pair, and a wrong enable could then pass as a
       free input.
     - serious
     - No lookahead: each enable is exactly 1.1's load condition. The proof's
       bad inputs include a changed reset value and a missed synchronous
       clear besides the late load.
     - ``make r12-proof`` and ``make r12-proof-bad``
   * - G2
     - 30% of 41.6 mW needs about 3,600 held flops; the plan gave neither the
       table of groups nor per-domain coverage figures.
     - serious
     - The analysis table with enable rates on the window, the expected
       saving and the coverage figures that the own check enforces.
     - specification (Release 1.2, The gated groups), ``make r12-enable-
       rates``, the coverage check
   * - G3
     - A reset tree built by place could merge two reset nets, and later
       repair could buffer them again, with no check of the logic.
     - moderate
     - One tree per reset net, rooted at its synchronizer's bypass
       multiplexer, kept from repair. The routed netlist is proved against
       the RTL in sign-off.
     - sign-off rtl on ``signoff/bindura_1v2.toml`` (the routed netlist
       against the 1.2 RTL, runs 48 and 52), ``make r12-final-equivalence``,
       recovery and removal slack (``make r12-enable-paths``, runs 43 and
       53)
   * - G4
     - Gated refclk branches balanced against the TX_DATA launch flops would
       delay them and eat the transmit window.
     - moderate
     - The refclk domain is not gated, and refclk to the launch flops may be
       no later than in 1.0 (1.779 ns from the pad edge at slow, 0.2 ns
       over the budget's estimate of 0.68 ns of pad and 0.90 ns of tree,
       with the transmit slack met in sign-off).
     - sign-off slack on TX_DATA, the 1.2 clock report (1.779 ns, as 1.0)
   * - G5
     - The 0.5 ns hi_clk limit applies to the falling-edge capture clock
       only, not to the whole hi_clk tree, which holds the host crossing's
       storage.
     - low
     - The target is restated for the capture flops, and likewise the rx_clk
       limit for the RX_DATA capture flops.
     - the 1.2 clock report, sign-off hold on HI_DATA and RX_DATA
   * - G6
     - Final DEFs alone miss the netlists, the digests were truncated, and a
       setting of the 1.2 include could leak into 1.0's recipes.
     - low
     - Full digests of netlists and DEFs in a file, the placed 1.0 DEF and
       netlist checked in CI, 1.2 settings only on the command line of its
       own make.
     - ``make release-hashes``, ``make release-hashes-placed``
   * - G7
     - Group, gate fan-out, the fate of the enable multiplexer and the
       confinement of inference were undefined.
     - low
     - Defined in the specification (Clock gating), and the 1.2 synthesis
       must report 1.0's 32 inferred gates.
     - the inferred-gate check of ``make r12-synth``
   * - G8
     - Spare flops were ruled out for 1.1's frozen tree, which 1.2 does not
       have, and the clusters need protection from the placer.
     - low
     - The clusters are fixed and kept from removal. No spare flops, for the
       reasons now given in the specification.
     - sign-off placement, the floorplan and notch checks on 1.2
   * - G9
     - ID cannot tell 1.2 from 1.1.
     - low
     - None: the ID names the register interface, which 1.2 keeps, and
       software has nothing to tell apart. The interface document says so.
     - doc/interface.rst
   * - G10
     - Not borne out: an early gate edge of up to 0.4 ns fits in the 0.9 ns
       of func setup slack.
     - none
     - The specification states the allowance.
     - sign-off slack, the enable path report
   * - G11
     - Not borne out: the host output bus, the crossings, scan and the power
       window hold as planned.
     - none
     - None.
     - as C1, C4

R1 and R2 were found in the implementation, after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Gated as written, the four groups with a non-zero reset value keep 0
       in the locked bench, whose core reset never falls, and fail up to
       eight of its twelve runs. Gates held open while the reset is low pass
       the bench, but make the data pins differ from 1.1's under an active
       clear, which the register-by-register proof does not accept.
     - moderate
     - Each register of those groups holds its value with the reset value
       added bit by bit, so that it resets to zero, as the kit's flops hold
       such bits in 1.1 (``gating/reset_zero.patch``).
     - ``make r12-bench`` (twelve runs), ``make r12-proof`` and its bad
       inputs, and ``make r12-reset-open-trial``, which fails as a listed
       miss (record 016, runs 51, 62 and 63)
   * - R2
     - Gathered about the HO_CLK flop, the host output registers can still
       be split by the tree builder: with the reset groups gated it hung
       HO_DATA[0] on a neighbouring branch.
     - moderate
     - A stage after the tree (``flow/host_branch.tcl``) moves such a
       register to the nearest leaf with room under the parent of the
       others, and adds or moves no cell.
     - the own check ``host_output_branch`` and its bad input (record 016,
       run 63)

Release 1.3
-----------

Simulation at the ports of release 1.2 found the faults below, which release
1.3 repairs (specification, Release 1.3). Each has a phase of the 1.3 bench
that fails on the 1.2 RTL with the line that ``repair/failures.txt`` lists
(``make r13-bench-base``) and passes on 1.3 (``make r13-bench``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A partner that retries every packet below priority 2: the host's
       responses wait behind its priority-1 requests and are never sent, so
       never promoted.
     - serious
     - Every waiting response is promoted at a requeue.
     - deadlock, retried_responses_get_through
   * - P2
     - Responses arriving while failure reports wait for the host output:
       the match waits for the report, link_rx stalls, the receive crossing
       overflows, and clean packets get packet-not-accepted (cause 4), one
       link-request is lost and a response frame follows a request frame.
       After RESET_N the route table's clearing pass stalls the router the
       same way for packets of 28 words or more.
     - serious
     - The match no longer waits for the report, lookups during the
       clearing read the cleared entry, and a lost word's code error mark
       takes a crossing cycle of its own.
     - inbound_rate, responses_behind_reports (two cases); deadlock,
       responses_ahead_of_requests; reset_lanes, long_packet_after_reset
   * - P3
     - A link-request right after a packet: the link-response goes out
       ahead of the packet's acknowledgement, which it already counts.
     - moderate
     - The link-response waits for the acknowledgements decided before it.
     - not_accepted, acks_before_link_response
   * - P4
     - Transaction table: a time-out up to a tick early, a late response
       delivered to a request not yet sent, IDs held a full time-out when
       responses overtake their acceptance, and a matched response cut by a
       core reset without an outcome.
     - serious
     - Expiry after TXN_TIMEOUT whole ticks, a sent map, the DELIVER and
       RESPONDED states and the delivery report from the host egress.
     - transactions, timeout_from_acceptance, late_response_to_freed_id and
       answers_before_acceptance; reset_core, reset_outcomes
   * - P5
     - A packet to a disabled or bad route entry, cancelled and sent again,
       counts twice.
     - minor
     - The routing counters count at the packet's outcome.
     - routing, cancelled_packet_counts
   * - P6
     - A hi reset drops frames in the host input lane and crossing without
       counting them in HOST_FRAME_ERRORS.
     - moderate
     - The hi lane's frame count, compared with the headers read.
     - spi, hi_reset_frame_counts
   * - P7
     - The own insertion and skew check read nominal wires, 4% and 6% low.
     - minor
     - It reads each corner's hand-off SPEF and fails without one.
     - ``make clock-insertion-bad-parasitics`` (runs/, run 73)
   * - P8
     - The scan enable was held by case analysis in every mode, so its
       paths were never timed.
     - moderate
     - The 1.3 capture mode gives HI_FRAME the tester's budget.
     - sign-off slack of 1.3 and ``make scan-enable-timing`` with its bad
       input (run 73)

Release 1.4
-----------

Simulation at the ports of release 1.3 found fault F1, which release 1.4
repairs (specification, Release 1.4). The plan for the repair was then read
by one reviewer who had only the requirements, the specification and the
interface, and who worked each case below through it by hand. H1 to H7 are
what that reading found, and the plan was fixed before the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Short SWRITE frames back to back with HI_READY high, then a hi soft
       reset: a frame that the host starts at the first to fourth rising
       HI_CLK edge after HI_READY falls, under the permission sampled
       before, is dropped without a count, so the host cannot tell which
       frames to send again.
     - moderate
     - Every start is seen through the reset and lands in one of two
       counts, started or ignored, and both reach HOST_FRAME_ERRORS.
     - spi, hi_reset_late_frame_counts (fails on 1.3 in 16 of 16 resets,
       ``make r14-bench-base``)
   * - H1
     - The plan's flop count left out the second flop of each new
       synchronizer and a bit of the clear age.
     - minor
     - The count was redone for the final plan: 30 flops.
     - the size check of the 1.4 sign-off
   * - H2
     - With the 16-word crossing full, 6 headers, the held word and starts
       up to the third edge after the reset make 8 frames, and a 3-bit count
       wraps to the same value.
     - moderate
     - Both counts grow to 4 bits. The derivation now bounds the frames at
       9 and says why the crossing normally holds at most four words.
     - reasoning only; a full crossing at a reset is not simulated
   * - H3
     - The plan let the lane take frames two cycles after the crossing was
       ready, a rule stated against an internal event, so a frame started
       before HI_READY rose could be taken against the interface.
     - moderate
     - The lane takes frames again only from the edge after the one that
       launches HI_READY high. The interface states the rule at the pins.
     - spi, hi_reset_late_frame_counts (frames two edges and one edge
       before HI_READY returns are counted)
   * - H4
     - A host that ignores HI_READY can start 16 frames during the reset;
       without a stated drain the 4-bit count of frames still to report
       could overflow.
     - minor
     - The frames still to report drain one a cycle and the count is 5
       bits wide.
     - reasoning only
   * - H5
     - The test cannot show a synchronizer flop that resolves late, covers
       four edges where a response under the (1, 0) code may start at the
       fifth, and leaves out a core reset and a core and hi reset together.
     - minor
     - Listed as weaknesses of the bench phase (README).
     - none
   * - H6
     - The specification's Resets section still said HOST_FRAME_ERRORS
       counts only the frame whose header the core had read, and the
       interface did not say which row applies when the core and the hi
       domain are reset together.
     - minor
     - Both texts corrected.
     - documents
   * - H7
     - The plan did not say that the copy of the ready is a ``sync_bit``,
       nor which reset releases the new HI_CLK flops.
     - minor
     - Stated: a ``sync_bit`` released by the hi domain's RESET_N
       synchronizer.
     - sign-off crossings and structure of 1.4
