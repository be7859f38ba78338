005 Test modes, crossings, lane clocks and pad ports
====================================================

This record follows the misses of the first whole sign-off run (record 003) through to the
partial runs that passed them, from commit 43bf0e3 to 31efc79. Each partial run used
``signoff run --only`` on the routed layout of its commit.

Test modes
----------

Shift and capture failed in three ways, all at the lanes' falling-edge flops.

::

  recovery/shift/slow     -0.2105 ns  RESET_N to u_core/u_tx_lane/tx_data[10]$_DFF_NP0_/RESET_B
  output_setup/shift/slow -12.471 ns  u_core/u_tx_lane/tx_data[11]$_DFF_NP0_/Q to HO_DATA[5]
  setup/shift/slow        -0.29158 ns HI_DATA[0] to u_core/u_hi_lane/lower_data[0]$_DFF_N_/D

In test mode these flops still took the falling edge of the 40 ns scan clock. The tester's
latest input comes at 45% of the period, so an input or the reset into a falling-edge flop had
2 ns, less 1.2 ns of uncertainty, before its capture. Eight chains ended on a TX_DATA flop and
launched HO_DATA at 20 ns, so with the 10 pF pad the scan output was valid 33 ns into a period
whose strobe comes at 22 ns. The falling-edge flops now have clocks of their own, an inverted
pad clock behind a test clock multiplexer, which is core_clk itself in test mode (43bf0e3).
Every flop then shifts and captures on the rising edge, and the test-mode multicycle paths on
TX_DATA and SPI_MISO are gone.

The flow loaded only the functional constraints, so nothing repaired the test modes. The
clock tree, routing and ECO stages now read all three modes as modes of the timer and time each
at the slow and fast corners, so setup and hold repair see six scenes (ad4891f).

Lane port registers
-------------------

::

  port_skew/func/slow/hi_clk  0.76019 ns (at most 0.6)  u_core/u_hi_lane/lower_data[0]$_DFF_N_/CLK at 2.184, mean 1.424
  port_skew/func/slow/refclk  0.59093 ns (at most 0.5)  u_core/u_tx_lane/tx_data[18]$_DFF_NP0_/CLK at 1.991, mean 1.4

The tree builder hung each lane's clock inverter on a leaf net and built a second tree below
it, so the falling-edge registers came one inverter and one level late against their clock's
mean. With the new lane clocks the inverter sits ahead of the multiplexer, and after the tree
the flow tries it on each net from its input back to the pad, in each size, and keeps the
choice that brings its registers nearest the mean. By the layout tool's estimate the hi_clk
port registers went from +0.71 to +0.25 ns off the mean and refclk's to +0.04 ns. The clocks
check then passed.

Tree faults
-----------

The tree builder had copied the hi_clk and refclk test clock multiplexers while their core_clk
inputs were off, which left three undriven pins (structure) and 445 clock pins with no clock
in the test modes (constrained). It now makes no copies of gates, and the stage feeds any copy
without a core_clk input like the original. With three more multiplexers the tap then drove
ten pins against the fanout limit of eight, so the seven test clock inputs now share one buffer
at the tap. Moving an inverter up the tree left the buffers that had fed it without loads;
the stage removes them.

Crossings
---------

The first run found 11,103 crossings with no entry. Thirteen entries by scheme now cover them
(signoff/bindura.crossings.toml). The three reset entries failed at first on 5,355 crossings
in which RESET_N and the soft reset timers reached about 2,700 ordinary reset pins: synthesis
had merged the reset synchronizers' test bypass, a plain assignment, into the reset logic
behind it. The bypass is now a kit multiplexer (846b515). A scan lockup latch after a
synchronizer's first stage also breaks the rule that the first stage feeds only the second;
scan stitching now starts each branch group with its first stages and puts no latch after one,
leaving those 13 steps' shift-mode hold to hold repair (1d6dd7d).

Pad ports and the ECO stage
---------------------------

The routing check failed 88 signal ports on TopMetal2, where the port shapes sat on the bond
pads. A bond pad carries its port on every layer from Metal2 up, so the port shape is now its
Metal5. The repair on extracted wires is now a stage of its own on the routed database
(``make eco``). On the last layout it found func setup at -0.632 ns on the extracted wires and
left +0.037 ns by the layout tool, whose reading is about 0.9 ns worse than sign-off's on
this layout (+0.933 ns).

Results
-------

.. list-table:: Sign-off items, first whole run and the partial runs after the fixes
   :header-rows: 1

   * - check
     - first whole run (record 003)
     - after (partial runs)
   * - structure
     - 3 undriven pins, 36 latches not listed
     - pass
   * - crossings
     - 11,103 unlisted
     - pass (func and capture searched; the check does not search shift)
   * - slack, shift and capture
     - recovery -0.21 ns, output setup -12.47 ns, setup -0.29 ns
     - pass at every corner
   * - slack, func
     - pass
     - pass, setup +0.64 ns, hold +0.13 ns
   * - clocks, port skew
     - hi_clk 0.76 ns, refclk 0.59 ns
     - pass
   * - constrained
     - 445 clock pins without a clock
     - pass
   * - routing
     - 88 ports on TopMetal2
     - pass
   * - rtl
     - 17 joined registers
     - pass (listed as retimed)
   * - electrical
     - pass
     - pass (after the tap's fanout of 10 was mended)

Not checked in these partial runs: DRC, LVS, power, IR drop and the bench on the netlist,
which the whole run below covers.

Whole run
---------

A first whole run was started on a GDS whose fill step was still being changed; it passed
every check up to LVS and was stopped during DRC, since its GDS was no longer the one the
committed fill step writes. The whole run on the layout of commit f672ce5 (after the ECO stage, with the project's own
fill in the GDS) passed every check that applies:

::

  PASS  lock, design, size, placement, structure, antenna, grid, bench, crossings, equiv,
        parasitics, electrical, corners, slack, coverage, constrained, exceptions, clocks,
        sdc, macros, power, routing, gatesim, ir, mutants, rtl, lvs, goals
  FAIL  drc     pending/*: nothing fails under the pending row bindura:drc:*: remove the row
                note: not counted: 997 markers inside black boxes, where a bond pad meets its
                I/O cell (Pad.fR_M2 to Pad.fR_TM2)
  FAIL  record  pending/*: nothing fails under the pending row bindura:record: remove the row
  figures: setup_slack_ns=0.933 hold_slack_ns=0.14038 power_mw=117.71 cell_area_um2=8.7849e+05
           die_area_um2=6.7081e+06 synth_cells=41298 wire_length_um=2.4324e+06

The two failures were the pending rows themselves, under which nothing failed any more; both
rows are gone and runs/signoff.csv holds the run's figures. DRC took 44 minutes and LVS 19.
Density passes with the new fill (Activ 37.7%, GatPoly 17.7%, Metal1 to Metal5 40 to 54%).
The bench now also resets the chip in test mode, and the mutation check left survivors 0, 13
and 31 over all modules and 90, 93 and 101 in control logic (27 of 30 and 17 of 20 caught).

.. list-table:: Own checks on the same layout
   :header-rows: 1

   * - check
     - result
   * - start-up X check (four states)
     - pass, no control output unknown in 10,000 samples after RESET_N
   * - scan shift
     - pass, 16 chains of 504 or 505 flops, 37 lockup latches
   * - hold buffer area
     - 1.32% (975 cells, 11,570 um2), limit 8%
   * - core_clk insertion, slow / typical / fast
     - 2.377 / 1.555 / 1.094 ns, limit 3.5 ns
   * - core_clk skew, slow / typical / fast
     - 0.545 / 0.345 / 0.229 ns over 6,461 pins, limit 0.6 ns
   * - floorplan and utilization
     - pass, 42.5% of the free L area after placement
   * - bad inputs
     - each check above fails on its own

Not checked: the parasitics leave the fill out, so its coupling on Metal1 to Metal5 is not in
the timing.

With the two rows removed and the record committed (commit f91eaa6), a second whole run on
the same layout gave the verdict:

::

  PASS  drc     3 of 3 items passed, 2633 s
  PASS  lvs     24 of 24 items passed, 1115 s
  PASS  record  17 of 17 items passed
  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the first run's.
