014 Write stall at the pins
===========================

We looked for a bench check that catches the host ingress write stall mutant (survivor 13,
the staging pair's hold flag inverted in ``write_stall``) at the chip's pins, and found none
that the specification supports. While HI_CLK runs at its specified 50 MHz against the
100 MHz core, the mutant behaves exactly like the design in every bench run. It falls behind
only when the host clock runs faster than half the core clock, and it breaks the latency table
of the specification only with a host about 5% fast. No check was added, and survivor 13
stays open.

Why the pins cannot see it
--------------------------

The mutant stalls in every cycle in which the staging write register holds a word, which is
the cycle after each staging write. It differs from the design only where a word then already
waits in the crossing read register. Within a frame the host sends one word per HI_CLK cycle,
and because the two periods are exactly 20 ns and 10 ns, the crossing shows each word to the
core exactly two cycles after the one before, whatever the phase. The next word is therefore
read in the cycle after a write and advanced one cycle later, when the write register is
already empty. For the same reason the design's own staging stall never happens at nominal
clocks: it needs two writes in consecutive cycles. Header words are not written to staging and
frames are at least one HI_CLK cycle apart, so a mutant that has fallen behind gains two core
cycles at every frame boundary.

What was measured
-----------------

A probe on host ingress (tests/cases/write_stall_probe.sv) counts three things: hold-off
cycles, in which a word waits while the staging write register is full (the mutant's stall),
staging stalls of the design's own kind, and the longest time from the fall of HI_FRAME to the
post of that frame. In the host model HI_FRAME falls 2.5 ns after the last lower half-word is
captured. The probe reads the design's hierarchy, so it runs on the RTL only and is not in the
bench's file list. It was built into two copies of the bench, one on rtl/ and one on a copy
of rtl/ under build/ with tests/cases/mutant_host_ingress_stall.patch applied (BENCH_RTL set
to its files, BENCH_DIR=build/probe_mutant)::

   make bench-build BENCH_DIR=build/probe_rtl \
       BENCH_FILES="tb/bindura_ref_pkg.sv tb/link_partner.sv tb/host_input.sv tb/host_output.sv \
       tb/spi_master.sv tb/spi_crossing_checks.sv tb/bindura_tb.sv tests/cases/write_stall_probe.sv"
   build/probe_rtl/obj/Vbindura_tb +test=workload +period_ns=10 +hi_period_ns=19.8

The plusarg ``+hi_period_ns`` sets the HI_CLK period, 20 ns unless given.

At 20 ns all twelve bench runs passed on both copies, and every run showed 0 hold-off cycles
and 0 staging stalls on both. With no hold-off cycle in the design's runs, the mutant never holds a word
off, so its state follows the design's in every cycle and every pin matches.
An earlier version of the probe, with the same hold-off count, also found none on the RTL in
seeds 2 to 6 of the workload and seed 2 of retry, transactions and murphi.

With a fast host, the workload (seed 1) gave:

.. list-table::
   :header-rows: 1

   * - HI_CLK period (ns)
     - host fast by
     - design hold-off cycles
     - design staging stalls
     - design longest end to post (ns)
     - mutant hold-off cycles
     - mutant longest end to post (ns)
   * - 20.000
     - 0
     - 0
     - 0
     - 76.96
     - 0
     - 76.96
   * - 19.998
     - 100 ppm
     - 2
     - 1
     - 77.47
     - 19
     - 77.54
   * - 19.990
     - 500 ppm
     - 12
     - 0
     - 77.47
     - 240
     - 77.84
   * - 19.800
     - 1.0%
     - 208
     - 19
     - 77.16
     - 3582
     - 85.36
   * - 19.600
     - 2.0%
     - 422
     - 47
     - 76.56
     - 6284
     - 94.16
   * - 19.400
     - 3.1%
     - 608
     - 48
     - 76.56
     - 7311
     - 101.96
   * - 19.200
     - 4.2%
     - 818
     - 71
     - 76.16
     - 8074
     - 115.76
   * - 19.000
     - 5.3%
     - 1032
     - 96
     - 75.96
     - 8735
     - 163.96

Every frame was posted in these runs, both runs of each row passed, and the workload figures
stayed at 3.2000 cycles per word each way. The specification's latency table (section Round
trip and line rate) allows 14 core cycles from the last host word to the post, 140 ns. The
design takes at most 80.0 ns from the capture of the last half-word at every host clock tried.
The mutant exceeds 140 ns only at 19.0 ns (166.5 ns from the capture), against a host clock
that the interface document gives as 50 MHz. A bound tighter than 14 cycles would be a figure
of this design rather than of the specification, so neither is used as a check. A tolerance
on HI_CLK would not help either: at 500 ppm fast the mutant posts at most 0.4 ns later.

Note that the 40 ns that the permission window keeps for a stall of the staging write are
never used at nominal clocks (no staging stall in any run), and that a fast host makes the
design stall up to 96 times in the workload without a late post.

Sign-off mutant check
---------------------

The partial sign-off run of lock, design, bench, coverage and mutants (``-j 4``) passed its
four checks on commit ad18bf7, with lock not applicable and the bench figures unchanged
(3.2, 3.2, 3.1995, 0.3095, 0 retries). Its mutant check took 272 s:

.. list-table::
   :header-rows: 1

   * - draw
     - mutants
     - caught
     - survived
     - equivalent
     - set aside
   * - all
     - 33
     - 27
     - 3 (0, 13, 32)
     - 2
     - 1
   * - control
     - 21
     - 18
     - 2 (93, 101)
     - 1
     - 0

Survivor 13 is the write stall. Survivors 0, 32 and 101 are the transmit FIFO flag, the squash
flag and the time-out event that records 008 and 013 prove to change no output, and 93 is the
router's match slot, proved with the two-way miter in run 18 (record 013). The sign-off check
counts none of these proofs, so it lists all five.

Not run
-------

The probe was not run on the gate netlist, where the hierarchy it reads does not exist, nor
in the team simulator. Host clocks slower than 20 ns were not tried, since they only spread
the words further apart.

The bench does not model metastability. On silicon, a crossing pointer that resolves one cycle
late can show two words in consecutive core cycles even at the nominal clocks. The design then
stalls its staging write for a cycle, and the mutant would post the frame a few cycles later, so
the difference between them is one of timing only, and no word is lost (record 013).
