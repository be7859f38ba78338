018 Release 1.4: every frame that a hi reset drops is counted
=============================================================

Release 1.3 counts a frame that a hi reset drops only when its first half-word was sampled before
the reset asserted. Simulation at the ports showed that a frame the host starts at the first to
fourth HI_CLK edge after HI_READY falls, under the permission it read before, is lost without a
count. Release 1.4 repairs that (specification, Release 1.4; design review F1 and H1 to H7). It is
a new layout on 1.3's design, floorplan and pins, built by ``hi_reset/hi_reset.mk`` in its own
folder.

Runs 83 to 85: the RTL and its review
-------------------------------------

The first 1.4 RTL counted frame starts in two Gray counts, split by a synchronized copy of the
crossing's write ready, and widened the host ingress's sampling window. The 1.3 bench passed on it
(run 83). The review of the plan then found that a full crossing can hold eight unreported frames,
which wrap a 3-bit count (H2), and that the lane would take a frame started before HI_READY rose
again, against the interface (H3). The second RTL makes both counts 4 bits, adds a taking flop that
keeps the lane from taking frames until the edge after HI_READY rises, widens the window to 31
cycles and the count of frames still to report to 5 bits. It adds 30 flops in all.

Runs 84 to 87: the clock edge at the host output registers
----------------------------------------------------------

Both first layouts met timing, but sign-off's clocks check failed at typical:

::

  run 84  fail slew/func/typ_1p20V_25C: 170.84 ps (at most 150), u_core/u_host_egress/ho_data[0]$_DFFE_PN0P_/CLK; 8 of 8455 pins over
  run 85  fail slew/func/typ_1p20V_25C: 226.27 ps (at most 150), u_core/u_txn_table/match_tag[6]$_DFF_P_/CLK; 16 of 8463 pins over

On the 1.4 tree the builder put 8 of the 18 host output registers under one parent and 10 on two
leaves under other parents, and every leaf under the first parent was full. The host output branch
stage then swapped clock pins for all 10 (``host branch: ... swapped with u_core/rt/read_q``): the
registers went to leaves whose buffers stood 250 to 300 um away among the route table's flops, and
those flops took a leaf buffer next to the host output pads. In 1.3 the swaps had found partners
close by.

A trial stage that moved leaf buffers to the middle of their loads (run 86) moved 25 buffers at a
reach of 60 um, the builder's own among them. At 150 um and two loads it moved only the two
swapped leaves, and the check still failed at 179.59 ps, on a leaf with six flops near its buffer
and two far away, and with a long parent wire. It was dropped.

``flow/host_leaves.tcl`` (run 87) works before the branch stage instead. It moves the two leaves that
clock host output registers under other parents whole under the main parent, which then feeds 7
nets. The branch stage finds all 18 under one parent and moves nothing, and no flop is far from
its buffer:

::

  host leaves: 2 leaves moved, clknet_5_8__f_clock_trunk_net_7 feeds 7
  host branch: 18 registers under clknet_5_8__f_clock_trunk_net_7, 0 moved
  PASS  clocks       27 of 27 items passed

Runs 88 to 90: the bench phase, the record and the own checks
-------------------------------------------------------------

The phase ``hi_reset_late_frame_counts`` of the spi run places a train of short SWRITE frames so that
the frame after HI_READY's fall starts at the first, second, third or fourth edge, with the reset on
either CORE_CLK edge of a HI_CLK cycle, in 16 resets. The last two also start a frame two edges and
one edge before HI_READY returns.

.. list-table::
   :header-rows: 1

   * - spi run
     - 1.3 RTL
     - 1.4 RTL
   * - resets whose count differs from the frames that never reached the link
     - 16 of 16
     - 0 of 16
   * - frames lost, counted
     - 33, 16
     - 34, 34
   * - frame two edges before HI_READY returns
     - lost, not counted
     - lost, counted
   * - frame one edge before HI_READY returns
     - reached the link
     - lost, counted

Figures of the layout (final DEF 5760f6aa...) against 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - synthesized cells, logic cells
     - 33,148, 31,439
     - 33,299, 31,674
   * - flops
     - 8,398
     - 8,428
   * - func setup at slow, hold at fast (sign-off)
     - +0.908, +0.092 ns
     - +0.932, +0.076 ns
   * - core power on the busy window (estimate)
     - 21.06 mW
     - 21.25 mW
   * - core_clk insertion and skew at slow (own check)
     - 2.535, 0.339 ns
     - 2.618, 0.364 ns
   * - gating coverage hi_clk (own check)
     - 88.3%
     - 87.1%

Runs 91 and 92: the release run and CI
--------------------------------------

``make r14-signoff THREADS=8`` on a clean clone of commit 01158f5, with an empty build folder and
HOME, rebuilt 1.0 to 1.3 with every released digest OK and the 1.4 layout to the same final DEF,
then ran the whole sign-off of 1.4 beside its own checks:

::

  build/r13/flow/final.def: OK
  PASS  drc          3 of 3 items passed, 8723 s
  PASS  mutants      2 of 2 items passed, 5091 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS bindura_1v4: 30 passed; not applicable: lock, rebuilt, levels, faults
  sign-off exit: 1.4 0; own checks exit 0

The kit's extra DRC rules took 105 minutes here on one core, against 64 for 1.3, with CI beside the
run for its first 73 minutes. The mutant draw left survivor 24, the RESET_N input of the hi
domain's RESET_N synchronizer's test bypass stuck at 0. It acts only while TEST_MODE is 1, which
the interface makes static, so no bench run can show it; the scan shift check reads the same fault
in the netlist. This rests on reasoning, and no proof was run. CI on the same commit passed in 69.2
minutes beside the release run, and on commit 9837942 in 72.5 minutes (run 93), most of it after the
release run had ended. Before the 1.4 steps CI took about 26 minutes.

What was not run here: ``make signoff`` over all five releases, the four-state bench on 1.4, the
mutant proofs of the 1.2 survivors on 1.4 and a proof for survivor 24,
and the cases that the review listed without a test (H5): a synchronizer flop that resolves late, a
response at the fifth edge under the (1, 0) code, and a core reset, alone or with a hi reset, under
the 1.4 rules.
