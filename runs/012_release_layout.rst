012 Release layout: clean rebuild, release run and own checks
=============================================================

The branches of the closure work were joined at commit 196aa0e: the flow's extraction without
the pad nets and with capacitance scaled by corner (record 006), the clock transition limit
and the SRAM clock buffers (record 011), the scan output multiplexers in the RTL (record 010),
the notch fill cell (record 007), the SPI input delays on the falling SPI_SCLK edge and the
inbound_rate bench run (record 008). The layout was built at eight threads in the working
tree and again in a fresh clone; the two final DEFs are identical (sha256 117401af...).

Run 12 is ``make signoff THREADS=8`` in a fresh clone of 196aa0e with an empty build folder
and an empty HOME. Run 13 is ``signoff run --release`` on the same layout in the working tree.
Run 13 passed every check that judges the design and failed only the record check:

::

  FAIL  record       15 of 17 items passed
        fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_inbound_rate_cycles_per_word, ...
        fail power_mw: 115.24, recorded as 117.71 (within 2.35)
  SIGNOFF FAIL bindura (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The new bench run adds three figures, and the power fell by 2.1% with the new clock trees and
fewer hold buffers. Run 14 renewed those figures with ``signoff run --only bench,power
--record``, and runs/signoff.csv is committed from it. Run 12 failed the same record check
(``SIGNOFF FAIL bindura (not signed off): 29 passed; failed: record``), so its
``make signoff`` stopped before the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (layout of f672ce5)
     - run 13 (layout of 196aa0e)
   * - func setup slack at slow
     - +0.933 ns
     - +0.908 ns
   * - worst hold slack
     - +0.140 ns
     - +0.061 ns (fast, ib1 write data into its SRAM)
   * - cells, buffers and ties aside
     - 
     - 38,339
   * - cell area
     - 878,493 um2
     - 871,270 um2 (recorded as 8.7127e5)
   * - power at typical
     - 117.7 mW
     - 115.2 mW
   * - IR drop VDD / VSS
     - 0.78% / 0.63%
     - 0.73% / 0.59%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20

The project's own checks ran in the working tree on the same layout, first at 196aa0e, where
the clock slew check failed because its recipe still named the single ECO SPEF that the new
extraction no longer writes (``FAIL clock slew: no extracted parasitics given (SPEF)``). At
commit 2f1f8ec the clock slew check and the clock report read the hand-off SPEF of each
corner, and the rest of the own checks and the bad inputs were run there. Every bad input
failed as expected except the planted chain drop, which did not run: its testbench compile
(16.8 GB in one compiler process) was killed for lack of memory while the swapped-chain
compile and two sign-off runs shared the machine, and there was no time to run it again. The
same planted drop failed as expected at 66e16fa (run 6).

::

  XCHECK PASS: 10000 samples over 5000 ns after RESET_N rose, 1123 with a change, no control output unknown
  SCAN PASS: 16 chains, 569 shift cycles, every chain and element in order in each of the last 16 cycles
  PASS hold buffer area 14288 um2 in 1042 cells named hold*, 1.64% of the standard cell area (limit 8%)
  PASS core_clk insertion 2.244 ns, target 3.5 ns
  PASS core_clk skew 0.237 ns over 6461 flops, latches and SRAMs, target 0.6 ns
  PASS clock slew refclk func slow: worst 0.384 ns, limit 0.500 ns
  PASS notch_cells: 0 cells in the notch
  PASS pad list: doc/integration.rst matches build/flow/final.def, 96 pads

Run 15 is ``signoff run --release`` again on the same layout, with runs/signoff.csv of run 14
in the working tree:

::

  PASS  goals        3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 16 is ``make signoff THREADS=8`` again in a fresh clone, of commit 1c09486, with an
empty build folder and an empty HOME, as one command. Between 196aa0e and 1c09486 only
documents, run records, runs/signoff.csv and the own checks' scripts changed, so it rebuilt the
same layout (final DEF sha256 117401af..., as before). The scan shift testbench of 1c09486
gathers each chain into one vector with tables of names, ages and polarities in place of one
task call per element; it compiled in about a minute a netlist, against 18 minutes and 17 GB
before, and still fails on the swapped and the dropped chain. The run took 64 minutes, from
16:10 to 17:14. Inside the sign-off command, DRC was the last check to end, 2,914 s after
the command started.

::

  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SCAN PASS: 16 chains, 569 shift cycles, every chain and element in order in each of the last 16 cycles
  scan-shift drop: failed as expected: SCAN MISMATCH: chain 0, 36 of 65 bits at HO_DATA[0] differ from the input 504 cycles before
  scan-shift swap: failed as expected: SCAN MISMATCH: cycle 553 chain 0 element 65 (u_core/ib0/men_q$_DFF_P_) holds 1, ...
  clock-slew: failed as expected: FAIL clock slew core_clk func slow: 8394 pins over 0.050 ns, worst 0.200 ns at u_pad_CORE_CLK/p2c
  own-checks-bad: every check failed on its bad input
  views-check-bad: every read-back failed on its broken view

Every sign-off figure equals run 15's, and the figures of runs/signoff.csv, which run 14 wrote,
passed the record check unchanged. The own checks gave the figures of the table above and of
the lines at the top of this record: hold buffers 1.64%, core_clk insertion 2.244 / 1.461 /
1.033 ns and skew 0.237 / 0.149 / 0.110 ns at slow / typical / fast, worst clock transition
0.384 ns (REFCLK tree at slow), utilization 42.4% of the free area in the L, 96 pads against
the integration notes. The record's figures come from this run; the layout tool's timing
against sign-off's (record 006) and the fill's effect on timing (record 007) were not run
again in it.

The kit's antenna deck counts a gate as protected by a diode anywhere on its net, even one that
only a higher metal joins. As a probe beside run 16, the GDS of run 16 was also read by a
stricter copy of that deck, which counts a diode only where it is joined at the metal level
being checked (the kit's deck with its diode terms changed at run time, not committed). It ran
for 26 minutes in KLayout and wrote no marker. This probe is not part of ``make signoff``.

Run 20, the release run
-----------------------

Run 20 is ``make signoff THREADS=8`` in a fresh clone of commit 77108ac, with an empty build
folder and an empty HOME, as one command. It is the release run. A first attempt at commit
d8961ba was lost with the machine it ran on, and its result is not known. Between 1c09486 and
77108ac the bench gained the ``+hi_period_ns`` plusarg (20 ns unless given, so no bench run
changed), and the proofs, documents and run records changed; nothing that the layout reads.
Run 20 rebuilt the same layout (final DEF sha256 117401af..., as in runs 12, 13 and 16). It
took 103 minutes, from 18:31 to 20:14, with DRC the last sign-off check to end after 4,789 s;
a ``make ci`` in another clean clone ran beside it for its first 9 minutes.

::

  PASS  drc          3 of 3 items passed, 4789 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults
  XCHECK PASS: 10000 samples over 5000 ns after RESET_N rose, 1123 with a change, no control output unknown
  SCAN PASS: 16 chains, 569 shift cycles, every chain and element in order in each of the last 16 cycles
  PASS hold buffer area 14288 um2 in 1042 cells named hold*, 1.64% of the standard cell area (limit 8%)
  PASS core_clk skew 0.237 ns over 6461 flops, latches and SRAMs, target 0.6 ns
  PASS utilization: 42.4% of 1981864 um2 free in the L (planned 52%, at most 10 points more after repair)
  PASS pad list: doc/integration.rst matches build/flow/final.def, 96 pads
  spi-reset-bad: failed as expected: ... SPI request raised 12 SPI_SCLK edges after RESET_N rose
  spi-read-bad: failed as expected: ... SPI read data changed inside the read phase
  own-checks-bad: every check failed on its bad input
  views-check-bad: every read-back failed on its broken view

Every sign-off figure equals run 16's: func setup +0.908 ns at slow, worst hold +0.061 ns at
fast (shift mode), 38,339 cells without buffers and ties, power 115.24 mW, IR drop 0.73% at
worst, mutants 27 of 30 and 18 of 20 with survivors 0, 13 and 32 (all) and 93 and 101
(control). The own checks gave the figures of run 16: core_clk insertion 2.244 / 1.461 /
1.033 ns and skew 0.237 / 0.149 / 0.110 ns at slow / typical / fast, worst clock transition
0.384 ns (REFCLK tree at slow), hold buffers 1.64%, utilization 42.4%. The layout tool's
timing against sign-off's (record 006) and the fill's effect on timing (record 007) were not
run again.

Run 21 is ``signoff run signoff/bindura.toml --release -j 8`` in the clone of run 20, on its
layout and with its own output folder, at commit 829bb7f (run 20's commit with its records).
It passed in 29 minutes with nothing pending::

  PASS  drc          3 of 3 items passed, 1743 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under ``--release`` the sign-off command leaves the kit's extra DRC rules out at this size;
they ran in run 20, whose DRC took 4,789 s and counted nothing.

After run 21, the clock arrival procedure that the insertion check and the clock report each
held was moved into scripts/clock_arrivals.tcl, which both now source. ``make clock-insertion
clock-insertion-bad clock-report`` with the new scripts, on run 20's layout in its clone, gave
insertion reports at slow, typical and fast and the placed bad input's report byte for byte
equal to run 20's, and the same doc/clock_report.txt. The rest of ``make signoff`` was not run
again for that change.
