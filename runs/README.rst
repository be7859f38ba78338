Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner
(1.08 V, 125 C) in functional mode. Runs 1 to 3 stop at placement and use ideal clocks, so
their hold figures are for reference only; run 4 is routed and timed by the layout tool on
extracted wires, and runs 5 and 6 also by the sign-off command. Area is the standard cell area
without the SRAMs and pads. The sign-off command's own record of its main figures is
signoff.csv here, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - before 211bdeb
     - detailed placement, DESCRIPTORS = 32
     - +0.42
     - 0
     - -0.65
     - 0.10 (placement density)
     - not routed
     - 967,226
     - `001 first synthesis and placement <001_first_synthesis.rst>`_
   * - 2
     - 8e6a6bc
     - detailed placement, DESCRIPTORS = 16
     - -0.73
     - -0.73
     - -0.66
     - 0.10 (placement density)
     - not routed
     - 834,348
     - `002 host output loop <002_host_output_loop.rst>`_
   * - 3
     - 1ebdef5
     - detailed placement, DESCRIPTORS = 16
     - +0.65
     - 0
     - -0.66
     - 0.10 (placement density)
     - not routed
     - 834,348 before repair
     - `002 host output loop <002_host_output_loop.rst>`_
   * - 4
     - 2c48e22
     - routed, filled, GDS with seal ring; first whole sign-off run
     - +0.23
     - 0
     - +0.32 (fast: +0.13)
     - 4 tracks on 4 gcell edges, all with free tracks
     - 0 (router), deck not finished
     - 876,059
     - `003 first routed chip <003_first_routed.rst>`_
   * - 5
     - f672ce5
     - routed, ECO, filled GDS; whole sign-off run
     - +0.933 (sign-off); +0.037 (layout tool)
     - 0
     - +0.140 (sign-off)
     - 2 tracks on 2 gcell edges, all with free tracks
     - 0 (router); 0 counted by sign-off
     - 878,493
     - `005 test modes, crossings, lane clocks and pad ports <005_test_modes_and_crossings.rst>`_
   * - 6
     - 66e16fa
     - clean checkout, ``make signoff`` as one command; layout of run 5 rebuilt
     - +0.933 (sign-off)
     - 0
     - +0.140 (sign-off)
     - as run 5
     - 0 counted by sign-off
     - 878,493
     - `009 clean rebuild to sign-off <009_clean_rebuild.rst>`_
   * - 7
     - fc39d81
     - routed layout of run 5 with the ECO stage on the new extraction (no repair needed), fill; sign-off slack only
     - +0.933 (sign-off); +0.928 (layout tool)
     - 0
     - +0.104 (sign-off)
     - as run 5 (routing not redone)
     - 0 (router, run 5's routing)
     - 876,776
     - `006 timing correlation between the layout tool and sign-off <006_timing_correlation.rst>`_
   * - 8
     - bdd7d91
     - routed, ECO, final database; partial sign-off runs
     - +0.977 (sign-off); +0.736 (layout tool)
     - 0
     - +0.138 (sign-off)
     - 1 track on 1 gcell edge, with free tracks
     - 0 (router)
     - 874,973 after fill (layout tool)
     - `010 scan output multiplexers in the RTL <010_scan_output_multiplexers.rst>`_
   * - 9
     - fac96a2
     - clock tree to fill from run 5's placement; partial sign-off (slack, electrical, clocks)
     - +0.577 (sign-off); +0.028 (layout tool)
     - 0
     - +0.144 (sign-off)
     - 2 tracks on 2 gcell edges, all with free tracks
     - 0 (router); not counted by sign-off
     - 876,290
     - `011 clock transitions and SRAM clock skew <011_clock_transitions_and_sram_skew.rst>`_
   * - 10
     - 9d7144d
     - run 5's layout extracted with and without the GDS fill, every mode at slow and fast
     - +0.871 with fill, +0.925 without (worst of all clocks, layout stages' views)
     - 0
     - +0.275 with fill, +0.316 without (fast: +0.138 and +0.127)
     - as run 5
     - as run 5
     - 878,493
     - `007 metal fill in the timing <007_fill_in_timing.rst>`_
   * - 11
     - 6873ed7
     - RTL bench and proofs only, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `008 surviving mutants, SPI crossing checks and inbound line rate <008_bench_findings.rst>`_

   * - 12
     - 196aa0e
     - clean checkout, ``make signoff`` as one command; failed only the record check, own checks not reached
     - see run 13 (same layout)
     - 0
     - see run 13
     - 1 track on 1 gcell edge, with free tracks
     - 0 counted by sign-off
     - as run 13
     - `012 release layout <012_release_layout.rst>`_
   * - 13
     - 196aa0e
     - whole sign-off run with ``--release``; failed only the record check
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 1 track on 1 gcell edge, with free tracks
     - 0 counted by sign-off
     - 871,270
     - `012 release layout <012_release_layout.rst>`_
   * - 14
     - 196aa0e
     - ``signoff run --only bench,power --record``: figures recorded
     - not timed
     - 
     - 
     - 
     - 
     - 
     - `012 release layout <012_release_layout.rst>`_

   * - 15
     - d48af14
     - whole sign-off run with ``--release`` after the figures were recorded: SIGNOFF PASS
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 1 track on 1 gcell edge, with free tracks
     - 0 counted by sign-off
     - 871,270
     - `012 release layout <012_release_layout.rst>`_
   * - 16
     - 1c09486
     - clean checkout, ``make signoff`` as one command: SIGNOFF PASS, every own check passed and every bad input failed as expected
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 1 track on 1 gcell edge, with free tracks
     - 0 counted by sign-off
     - 871,270
     - `012 release layout <012_release_layout.rst>`_
   * - 17
     - ae461b6
     - mutant proofs on the RTL of 196aa0e: time-out event and squash flag proved, write stall
       observable (its miter fails from reset); router match slot undecided with the two-way
       miter
     - not timed
     - 
     - 
     - 
     - 
     - 
     - `013 mutant proofs <013_mutant_proofs.rst>`_
   * - 18
     - 20b9bff
     - router match slot proof with the two-way miter: proved in 1680 s; transmit FIFO flag's bad patch fails as it must
     - not timed
     - 
     - 
     - 
     - 
     - 
     - `013 mutant proofs <013_mutant_proofs.rst>`_
   * - 19
     - ad18bf7
     - RTL bench with a host ingress probe and the sign-off mutant check: the write stall
       (survivor 13) matches the design at every pin at the specified clocks and stays open
     - not timed
     - 
     - 
     - 
     - 
     - 
     - `014 write stall at the pins <014_write_stall_test.rst>`_
   * - 20
     - 77108ac
     - clean checkout, ``make signoff`` as one command: SIGNOFF PASS, every own check passed and
       every bad input failed as expected; the release run
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 1 track on 1 gcell edge, with free tracks
     - 0 counted by sign-off
     - 871,270
     - `012 release layout <012_release_layout.rst>`_
   * - 21
     - 829bb7f
     - ``signoff run --release`` on run 20's layout: SIGNOFF PASS with nothing pending
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - 1 track on 1 gcell edge, with free tracks
     - 0 counted by sign-off
     - 871,270
     - `012 release layout <012_release_layout.rst>`_
   * - 22
     - 49ff0f3
     - revision 1.1 ECO on the 1.0 final database, sign-off without function and DRC: electrical
       failed on fanout (a reset net at 18, four clock leaves at 9 to 11, limit 8)
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - not judged (ECO)
     - 0 router violations
     - 876,018
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 23
     - 835497d
     - the same with two new leaf buffers and reset nets below the limit: electrical, slack,
       equivalence pass; frozen only on the two leaves, then excepted
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - not judged (ECO)
     - 0 router violations
     - 876,036
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 24
     - b1198df
     - own checks on the 1.1 layout and their bad inputs; the first run failed the views'
       parasitics read-back on the spare cells' open outputs, the second passed
     - 
     - 
     - 
     - 
     - 
     - 
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 25
     - 7556fee
     - whole sign-off of 1.1 but DRC with ``--record``: 29 checks passed; record written
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - not judged (ECO)
     - 
     - 876,036
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 26
     - 18bc14f
     - clean checkout, ``make signoff`` as one command: SIGNOFF PASS for 1.0 (layout unchanged)
       and 1.1, every own check passed on both layouts and every bad input failed as expected;
       the release run of 1.1
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - not judged (ECO)
     - 0 counted by sign-off
     - 876,036 (1.1)
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 27
     - 634edcb
     - ``signoff run --release`` on the 1.1 configuration, same layout: SIGNOFF PASS with
       nothing pending
     - +0.908 (sign-off)
     - 0
     - +0.061 (sign-off, fast)
     - not judged (ECO)
     - 0 counted by sign-off
     - 876,036
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 28
     - 7a0c422
     - structure check with an allowance for the spare cells: failed, since the allowance
       matches no finding; taken out (run before run 26)
     - 
     - 
     - 
     - 
     - 
     - 
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 29
     - 9bf5808
     - chain tracing and the 1.1 bench written once: the same 1.1 final DEF, own checks, bench
       and bad inputs as in run 26 (sign-off not rerun)
     - 
     - 
     - 
     - 
     - 
     - 
     - `015 revision 1.1 ECO <015_revision_1_1_eco.rst>`_
   * - 30
     - 608b992
     - clock gate inference trials on the crossing FIFO and a register file of its form (make gating-inference): the FIFO gets no gate with any setting
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 31
     - f464766
     - first trial, the FIFO storage words gated: make bench 12 of 12, sign-off bench 19 of 19, four-state simulator 11 of 12 (reset_lanes fails on 1.1 too)
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 32
     - f464766
     - power only, revision 1.1 layout on the busy window: core 43.70 mW (baseline)
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 33
     - f464766
     - synthesis with written gates: RESET_N bound mistimed, clock out of reach (8.3 ns); untimed for synthesis only
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 34
     - f464766
     - released digests on a scratch clone with a changed detailed placement stage: the placed DEF fails
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 35
     - 57e98e6
     - 1.2 RTL: proof against 1.1 register by register, bench 12 of 12, three bad inputs fail the proof, enable-rate analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 36
     - 57e98e6
     - 1.2 layout routed and signed off but drc and record: 28 checks pass, rtl cannot read the RTL (tool, pending)
     - +0.955
     - 0
     - +0.109 (fast)
     - 3 gcell edges, all with free tracks
     - 0 counted (run 38)
     - 811,131
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 37
     - 0e3cf76
     - own checks on the 1.2 layout and their bad inputs: all pass, all bad inputs fail
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 38
     - 57e98e6
     - DRC of the 1.2 layout with the kit's extra rules: passes (997 pad markers not counted, as for 1.0)
     - 
     - 
     - 
     - 
     - 0 counted
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 39
     - 4a691a4
     - power only, 1.2 layout over the whole workload run: core 18.70 mW (1.1: 41.6 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 40
     - not committed
     - a stage putting the host output registers on one clock branch, three forms: core_clk spread 0.58 and 0.62 ns, dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 41
     - b500d9c
     - sign-off record of 1.2 (--record): 19 figures written
     - +0.955
     - 0
     - +0.109 (fast)
     - 
     - 
     - 811,131
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 42
     - da762fd
     - CI (.ci/run) on a clean clone with an empty HOME: passed in 18 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 43
     - f1c30e1
     - worst clock gate enable paths and reset recovery and removal of the 1.2 layout, every mode at slow and fast: all positive
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 44
     - 4e03595
     - scan shift of the placed 1.2 netlist with one written gate's scan enable tied low: fails as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 45
     - b500d9c
     - release run, make signoff on a clean checkout: 1.0 SIGNOFF PASS, 1.2 SIGNOFF OPEN (rtl pending, tool), 1.1 killed for memory; digests, own checks, benches and proofs pass
     - +0.955
     - 0
     - +0.109 (fast)
     - 
     - 0 counted
     - 811,131
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 46
     - 6aeba7e
     - CI (.ci/run) on a clean clone with an empty HOME: passed in 13 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 47
     - not committed
     - the FIFO storage as a packed vector in a copy of the 1.2 RTL: read by the rtl check's reader, same cells, proof against 1.1 still register by register
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 48
     - e58d307
     - the 18 per-word gated storage arrays declared as packed vectors; new 1.2 layout to GDS: sign-off rtl (7 of 7) and equiv pass, proof against 1.1 EQUIVALENT register by register, bad proof inputs fail
     - +0.927 (flow)
     - 0
     - +0.081 (flow, fast)
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 49
     - e58d307
     - sign-off of the new 1.2 layout with --record on size, slack, power and the timing checks: 16 checks pass, goals need the bench figures (not run); figures written to signoff.csv
     - +0.947
     - 0
     - +0.098 (fast)
     - 
     - 
     - 809,192
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 50
     - e58d307
     - own checks of the new 1.2 layout, bad inputs, routed-netlist proof, clock report: all pass, bad inputs fail; host output registers 0.068 ns apart
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 51
     - e49d7ee
     - make r12-reset-open-trial: gates of the four non-zero-reset groups held open in reset; bench 12 of 12 pass, proof against 1.1 INCONCLUSIVE (219 points differ by the enables' reset term)
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 52
     - 659b519
     - signoff run --release on the 1.2 configuration and the layout of run 48: SIGNOFF PASS, 31 checks passed, nothing open
     - +0.947
     - 0
     - +0.098 (fast)
     - 
     - 0 counted
     - 809,192
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 53
     - 8cee042
     - worst enable paths, recovery and removal of the new 1.2 layout, every mode at slow and fast: all positive; the same report with the shared corner set-up
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 54
     - 8cee042
     - whole-run power of the new 1.2 layout (power only, no window): 92.02 mW, of which the core 18.58 mW (1.1: 41.6 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 55
     - 407224f to 5b692a6
     - mutant proofs on the 1.2 RTL: survivor 0 (FIFO ready flag) proved in 18 minutes and its bad mutant fails; survivors 102 (time-out event) and 94 (router match slot) undecided with the scan enable held low (the router's first miter, with it free, failed at step 43); the 1.0 time-out proof still passes
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 56
     - 659b519
     - release run, make signoff on a clean checkout with an empty build folder and HOME: SIGNOFF PASS for 1.0, 1.1 and 1.2; the five released digests, every own check, bench and proof pass, every bad input fails
     - +0.947
     - 0
     - +0.098 (fast)
     - 
     - 0 counted
     - 809,192
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 57
     - b4b860f
     - CI (.ci/run) on a clean clone with an empty HOME: passed in 17.7 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 58
     - f6c5a8b
     - CI (.ci/run) on a clean clone with an empty HOME, machine otherwise idle: passed in 18.7 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 59
     - d8bd7e1
     - CI (.ci/run) on a clean clone with an empty HOME, machine otherwise idle: passed in 26.0 minutes, over the 20-minute bound; the 1.2 proof and its three bad inputs took 9.6 minutes one after another
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 60
     - e66b12f
     - CI with the 1.2 proof and its bad inputs side by side (make -j 4): passed in 16.6 minutes, every proof with its expected verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 61
     - cc71a92
     - 1.2 flow with the host output registers gathered about the HO_CLK flop (stage 5_2) to GDS at THREADS=8, record (--record on 9 checks) and own checks: all 18 under one parent net, 0.020 ns apart at slow; every own check passes and every bad input fails; final DEF cfd6a629...
     - +0.949
     - 0
     - +0.082 (fast)
     - 
     - 
     - 809,114
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 62
     - before 7042dbb
     - trial: the four groups with a non-zero reset value gated with 1.1's enables, each register holding its value with the reset value added bit by bit: twelve bench runs pass, proof against 1.1 register by register EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 63
     - 7042dbb
     - 1.2 with the reset groups gated: proof against 1.1 EQUIVALENT and its three bad inputs fail, twelve bench runs pass, sign-off mutants pass (28 of 30, 18 of 20); the tree hung HO_DATA[0] on another branch, and the new stage 7_1 moved it under the parent of the other 17
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 64
     - 1b2e564
     - record (--record on 9 checks) and own checks on the layout of run 63 (THREADS=4 and 6): core power 20.62 mW; gating coverage core_clk 79.5%; every own check passes and every bad input fails
     - +0.895
     - 0
     - +0.086 (fast)
     - 
     - 
     - 807,790
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 65
     - ec213c5
     - release run, make signoff on a clean checkout with an empty build folder and HOME, 20:41 to 23:50: SIGNOFF PASS for 1.0, 1.1 and 1.2; the five released digests, every own check, bench and proof pass, every bad input fails; 1.2 final DEF edb02cab...
     - +0.895
     - 0
     - +0.086 (fast)
     - 
     - 0 counted
     - 807,790
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 66
     - 1552d78
     - signoff run --release on the layout of run 63 (sign-off inputs of ec213c5): SIGNOFF PASS, 30 passed, nothing open; a first run ended in ERROR frozen for want of the 1.0 final DEF in the working build
     - +0.895
     - 0
     - +0.086 (fast)
     - 
     - 0 counted
     - 807,790
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 67
     - 1b2e564
     - whole-run power of the run 63 layout (signoff/bindura_1v2_run.toml --only power): core 17.61 mW against 1.1's 41.6 mW, 57.7% lower
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 68
     - 1b2e564
     - proofs on the new RTL: fifo_ready passes, the bad patches of fifo_ready and txn_timeout fail; make r12-reset-open-trial fails as before (bench passes, proof exit 2); enable, recovery and removal paths all positive
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 69
     - 59515b1
     - CI (.ci/run) on a clean clone with an empty HOME, beside the release run's last DRC rules: passed in 16.7 minutes, every proof with its expected verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 70
     - ac3e9ef
     - own checks' layout reading shared (scripts/read_layout.tcl) and the 1.2 stage inputs set in the Makefile: make gds and make r12-gds rebuild nothing (final DEFs 117401af..., edb02cab...); gating-coverage and host-output-branch pass and fail on their bad inputs as before; four-state bench on the released 1.2 RTL: 11 of 12 runs pass, reset_lanes fails as on 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 71
     - ac3e9ef
     - CI (.ci/run) on a clean clone with an empty HOME: passed in 16.9 minutes, every proof with its expected verdict
     - 
     - 
     - 
     - 
     - 
     - 
     - `016 release 1.2 clock gating <016_release_1_2_clock_gating.rst>`_
   * - 72
     - 64ace95
     - sign-off bench and goals (``--only lock,bench,goals``) on 1.0, 1.1 and 1.2 with the locked inbound_rate goals: bench 19 of 19 on each; bench_inbound_rate_cycles_per_word 3.1995 (at most 3.2) and bench_inbound_rate_retries 0 (at most 0) pass on all three, as do the workload goals; the layout goals (die area, ECO cells, core power) report no figure in a bench-only run
     - 
     - 
     - 
     - 
     - 
     - 
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 73
     - 27500f9, db66673
     - own insertion and skew check on each corner's hand-off SPEF, on the rebuilt released layouts (final DEFs 117401af..., 51ae10d6..., edb02cab...): core_clk insertion 2.332 / 1.472 / 1.008 ns (1.0), 2.333 / 1.472 / 1.008 ns (1.1), 2.537 / 1.615 / 1.095 ns (1.2) at slow / typical / fast, skew 0.253 / 0.153 / 0.109, the same, and 0.392 / 0.251 / 0.165 ns, equal to the committed clock reports; nominal wires had read 1.2 at 2.448 and 0.370 ns at slow; the check fails with no SPEF, a missing SPEF and a nominal-unit SPEF. Scan enable timed in capture (constraints/bindura_1v3_capture.sdc) on the 1.2 layout: all 8,385 scan enable pins (8,080 flops, 305 gates) have setup and hold checks, worst setup +14.452 ns and hold +2.759 ns at slow; sign-off timing groups of 1.2 with that capture file all pass; with the earlier capture file no pin is timed (bad input)
     - 
     - 
     - 
     - 
     - 
     - 
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 74
     - 5f687b8
     - first whole sign-off of the 1.3 layout (final DEF 2171374e...), with the first bench bound of the response order phase: 27 checks pass (DRC with 863 rules, LVS, crossings 18 of 18, rtl, slack, frozen, power, goals), bench, coverage, mutants and gatesim fail on that phase alone
     - +0.908
     - 0
     - +0.092
     - 0
     - 0
     - 854,490
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 75
     - 53471c6
     - 1.3 with the final bench: sign-off bench 19 of 19, coverage, gatesim 24 of 24 and mutants; figures recorded (``--record``); every 1.3 own check passes and every bad input fails; make r13-bench-base sees each fault on the 1.2 RTL; the layout rebuilt at THREADS=4 equals the one at 8
     - +0.908
     - 0
     - +0.092
     - 0
     - 0
     - 854,490
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 76
     - 6f09928
     - CI (.ci/run) on a clean clone with an empty HOME, beside other runs: passed in 25.8 minutes, with the 1.3 lock, design and bench, the 1.3 bench phases failing on 1.2 as listed, and 1.3 through placement with its placed proof
     -
     -
     -
     -
     -
     -
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 77
     - 53471c6
     - four-state bench on the 1.3 RTL with its bench phases (make r13-stage-bench-sim): 11 of 12 runs end in BENCH PASS, reset_lanes fails with 26 errors as on 1.1 and 1.2
     -
     -
     -
     -
     -
     -
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 79
     - a9dd4a6
     - 1.3 sign-off bench, coverage, gatesim and mutants with the two phases for survivors 91 and 100: bench 19 of 19, gatesim 24 of 24, mutants 28 of 30 all (2 more proved equivalent) and 18 of 20 control; the new phases pass on 1.2 as well, and make r13-bench-base still sees each listed fault
     -
     -
     -
     -
     -
     -
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 78
     - fd283aa, 1e5325a
     - release run of 1.3, make r13-signoff on a clean clone with an empty build folder and HOME, THREADS=8, 19:32 to 21:11: seven released digests OK, 1.3 final DEF 2171374e..., views read back, SIGNOFF PASS for bindura_1v3 (30 passed, DRC 863 rules, LVS, rtl, goals, record); every 1.3 own check passes and every bad input fails, bench phases fail on 1.2 as listed, routed netlist EQUIVALENT; the first attempt stopped at the digest check without the 1.1 netlist
     - +0.908
     - 0
     - +0.092 (fast)
     -
     - 0 counted
     - 854,490
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 80
     - 085825e
     - CI (.ci/run) on a clean clone with an empty HOME, beside the 1.3 release sign-off: passed in 26.0 minutes
     -
     -
     -
     -
     -
     -
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 81
     - 51b1675
     - CI (.ci/run) on a clean clone with an empty HOME, beside signoff run --release on 1.3: passed in 26.8 minutes
     -
     -
     -
     -
     -
     -
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 82
     - 57cd5d3
     - signoff run --release on the 1.3 layout of run 78 with the final bench: SIGNOFF PASS, 30 passed, nothing open (DRC without the kit's extra rules at this size; bench 19 of 19, mutants pass)
     - +0.908
     - 0
     - +0.092 (fast)
     -
     - 0 counted
     - 854,490
     - `017 release 1.3 repairs <017_release_1_3_repairs.rst>`_
   * - 83
     - before 7f86cce
     - the twelve bench runs of the 1.3 bench on a first 1.4 RTL (3-bit counts, the lane's decision on its copy of the ready alone): 12 of 12 pass, the 1.3 hi reset phase among them
     - 
     - 
     - 
     - 
     - 
     - 
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 84
     - before 7f86cce
     - first 1.4 layout of that RTL: timing met (+0.852 ns, hold +0.057 ns in shift at fast); sign-off without the bench and decks: 18 checks pass, clocks fails on 8 host output register clock pins at 170.84 ps at typical (at most 150)
     - +0.882
     - 0
     - +0.076 (fast)
     - 
     - not run
     - 858,550
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 85
     - before 7f86cce
     - second 1.4 RTL after the plan's review (taking flop, 4-bit counts, 31-cycle window): spi, reset_core, reset_lanes, reset_min and workload runs pass; its layout: 18 checks pass, clocks fails on 16 pins at 226.27 ps at typical (u_txn_table match_tag[6]), flops that the host output branch stage swapped onto a leaf 250 to 300 um away
     - +0.931
     - 0
     - +0.060 (fast)
     - 
     - not run
     - 858,170
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 86
     - before 773c431
     - trial stage after the branch stage moving leaf buffers to the middle of their loads: at 60 um it moved 25 buffers, the builder's own among them; at 150 um and two loads it moved the two swapped leaves, and clocks still failed on 8 pins at 179.59 ps (a leaf of 6 near and 2 far flops, and a long parent wire); dropped
     - +0.932
     - 0
     - +0.079 (fast)
     - 
     - not run
     - 858,190
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 87
     - 773c431
     - host output leaves stage before the branch stage (two leaves moved whole under the main parent, which feeds 7; the branch stage moves nothing); final DEF 5760f6aa...: structure, crossings 19 of 19, equiv, frozen, electrical, slack 63 of 63, rtl, clocks 27 of 27 and routing pass
     - +0.932
     - 0
     - +0.076 (fast)
     - 4 gcell edges on Metal2 (global route)
     - not run
     - 858,080
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 88
     - 7f86cce
     - the 1.4 bench phase hi_reset_late_frame_counts (spi run): on the 1.3 RTL the spi run fails with the listed line in 16 of 16 resets (33 lost, 16 counted) and the other eleven pass; on 1.4 all twelve pass (34 lost, 34 counted, 2 frames before HI_READY returned)
     - 
     - 
     - 
     - 
     - 
     - 
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 89
     - 01158f5
     - sign-off of the 1.4 layout with ``--only bench,size,placement,routing,power,ir,slack,constrained,exceptions,sdc,goals --record``: 11 checks pass (bench 19 of 19, goals 6 of 6 with core power 21.25 mW), 19 figures recorded
     - +0.932
     - 0
     - +0.076 (fast)
     - 
     - not run
     - 858,080
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 90
     - 773c431
     - every 1.4 own check on final DEF 5760f6aa...: insertion 2.618 / 1.662 / 1.129 ns, skew 0.364 / 0.212 / 0.132 ns, hold buffers 2.07%, clock slew worst 0.419 ns, 16 chains of 526 to 527 flops with 35 lockup latches, scan shift and X check pass, gating coverage 79.7 / 67.7 / 87.1 / 69.0%, host output branch one parent, scan enable +14.92 / +2.21 ns at slow
     - +0.932
     - 0
     - +0.076 (fast)
     - 
     - not run
     - 858,080
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 91
     - 01158f5
     - release run: make r14-signoff THREADS=8 on a clean clone with an empty build folder and HOME, 03:03 to 06:03: 1.0 to 1.3 rebuilt with all nine released digests OK, the 1.4 layout rebuilt to final DEF 5760f6aa..., views read back; signoff/bindura_1v4.toml SIGNOFF PASS, 30 passed (DRC with 863 rules, LVS, rtl, crossings 19 of 19, frozen, clocks 27 of 27, gatesim 24 of 24, mutants 27 of 30 and 18 of 20 with survivors 1, 3, 24, 94 and 102, goals, record 21 of 21); every own check passed and every bad input failed; the 1.4 phase failed on 1.3 as listed; the routed netlist EQUIVALENT to the 1.4 RTL
     - +0.932
     - 0
     - +0.076 (fast)
     - 
     - 0 counted
     - 858,080
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 92
     - 01158f5
     - CI (.ci/run) on a clean clone with an empty HOME, beside the release run: passed in 69.2 minutes (4150 s), with the 1.4 lock, design and bench, the 1.4 phase failing on 1.3 as listed, and 1.4 through placement with its placed proof and early check
     - 
     - 
     - 
     - 
     - 
     - 
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 93
     - 9837942
     - CI (.ci/run) on a clean clone with an empty HOME, beside the last 45 minutes of the release run: passed in 72.5 minutes (4348 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 94
     - 4689f98
     - flow/host_tree.tcl shared by the host output branch and leaves stages: the branch stage of 1.2, 1.3 and 1.4 and the leaves stage of 1.4 ran again and wrote databases with the same content, so no later stage ran; 1.2 and 1.3 final DEFs still match signoff/released.sha256 and 1.4's is still 5760f6aa...
     - 
     - 
     - 
     - 
     - 
     - 
     - `018 release 1.4 hi reset count <018_release_1_4_hi_reset_count.rst>`_
   * - 95
     - cb1cbed
     - own checks of 1.3 and 1.4 with the gating coverage check against the specification's bars (hi_clk 89%), on final DEFs 2171374e... and 5760f6aa... (nothing rebuilt): make r13-own-checks and make r14-own-checks exit 2, the gating coverage check failing at hi_clk 88.3% (576 of 652) and 87.1% (576 of 661), every other own check passing; both bad inputs fail as expected; 1.2 passes at 89.0% (576 of 647)
     - 
     - 
     - 
     - 
     - 
     - 
     - `019 gating coverage miss <019_gating_coverage_miss.rst>`_
   * - 96
     - cb1cbed
     - CI (.ci/run) on a clean clone with an empty HOME, beside run 95 for its first 34 minutes: passed in 75.6 minutes (4538 s); CI runs no own check on the 1.3 and 1.4 layouts
     - 
     - 
     - 
     - 
     - 
     - 
     - `019 gating coverage miss <019_gating_coverage_miss.rst>`_
   * - 97
     - 644b04f
     - CI (.ci/run) on a clean clone with an empty HOME, on an otherwise idle machine: passed in 73.9 minutes (4433 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - `019 gating coverage miss <019_gating_coverage_miss.rst>`_

The bench runs that decided the RTL and the bench itself are recorded in
`004 first bench runs, random starts and mutants <004_bench_first_runs.rst>`_.
