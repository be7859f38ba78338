010 Scan output multiplexers in the RTL
=======================================

The multiplexers that put each chain's scan output on its HO_DATA pad were a select in
``bindura``. Synthesis folded them into the output logic, since the scan outputs are tied low
until stitching, and the stitch stage then built sixteen ``sg13g2_mux2_2`` cells of its own::

  scan stitch: multiplexer added before HO_DATA[0]
  ...
  scan stitch: multiplexer added before HO_DATA[15]

The netlist that synthesis wrote and the layout therefore held different logic at the
HO_DATA pads. The multiplexers are now kit cells in a wrapper (``scan_mux``), as the reset
synchronizers' bypass is, and synthesis keeps all sixteen. The stitch stage finds the
multiplexer behind each HO_DATA pad, checks that TEST_MODE selects it and that its scan
input is tied off, and joins the chain end to that input (bdd7d91). The layout was rebuilt
from synthesis to the final database at that commit with THREADS=4 in build/flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - this run (bdd7d91)
   * - cells from synthesis
     - 41,314
     - 41,099
   * - multiplexers added by the stitch stage
     - 16
     - 0
   * - lockup latches
     - 37
     - 34
   * - func setup slack, sign-off slack check
     - +0.933 ns
     - +0.977 ns
   * - hold slack, sign-off slack check
     - +0.140 ns
     - +0.138 ns
   * - core_clk setup WNS at slow, layout tool after the ECO stage
     - +0.037 ns
     - +0.736 ns
   * - hold buffers (make hold-area)
     - 975 cells, 1.32%
     - 1,105 cells, 1.46%
   * - router violations
     - 0
     - 0

The figures before come from run 5 and its records, and the synthesis and stitch logs from
the signed-off layout's build. Placement resized nine of the sixteen multiplexers to ``sg13g2_mux2_2``, which drives the
pad's input as the stitch stage's own cells did.

Checks run on this layout: ``make equivalence`` (equivalent with TEST_MODE held low),
``make scan-shift scan-shift-bad-drop scan-shift-bad-swap``, ``make check-floorplan``,
``make pad-list pad-list-bad``, ``make hold-area``, and ``signoff run --only design,bench,slack`` (out
build/signoff/scan: 14, 18 and 63 items passed) and ``--only frozen,rtl,equiv`` (out
build/signoff/scan_rtl: rtl and equiv passed, frozen not applicable). The rtl check still
rests two compare points on random cycles, as in run 5. No whole sign-off run was made, so
DRC, LVS, the crossings, electrical, IR drop and the hand-off views of this layout are
unchecked.

The planted swap of two neighbouring flops first passed the scan shift check on this
layout, because the check read each flop once, and both flops happened to hold equal bits
at that moment. The check now reads every flop in each of the last 16 shift cycles and
fails on the swap (ea57c46).
