009 Clean rebuild to sign-off
=============================

We ran ``make signoff THREADS=8`` once, as one command, in a fresh clone of commit 66e16fa
(the layout of f672ce5 with the outline goal taken into the sign-off limits), with an empty
build folder and an empty HOME. It built synthesis, the layout to the GDS, the hand-off
views, the whole sign-off run and the project's own checks with their bad inputs, and took
54 minutes from 09:59 to 10:53. The layout stages took three minutes, and DRC and LVS most
of the rest.

::

  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  goals        3 of 3 items passed
  XCHECK PASS: 10000 samples over 5000 ns after RESET_N rose, 1123 with a change, no control output unknown
  SCAN PASS: 16 chains, 569 shift cycles, every chain and element in order
  PASS core_clk skew 0.545 ns over 6461 flops, latches and SRAMs, target 0.6 ns
  own-checks-bad: every check failed on its bad input

The die area goal (at most 6,708,100 um2) reads 6,708,100 um2. The final DEF and database are
byte for byte those of run 5 (DEF sha256 685e73ad...), so the flow repeats exactly at eight
threads. The GDS differs from run 5 only in the date records of the library and its cells;
with those left out, the two files hash the same. Every sign-off figure equals run 5's, and
``runs/signoff.csv`` written by this run is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - this run
   * - func setup slack at slow (sign-off)
     - +0.933 ns
     - +0.933 ns
   * - hold slack (sign-off)
     - +0.140 ns
     - +0.140 ns
   * - power at typical
     - 117.7 mW
     - 117.7 mW
   * - core_clk skew at slow (own script)
     - 0.545 ns
     - 0.545 ns
   * - hold buffers (own script)
     - 1.32%
     - 1.32%

Not checked in this run: the layout tool's timing against sign-off's (record 006), the fill's
effect on timing, and clock slew, which no constraint limited yet.
