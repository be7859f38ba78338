015 Revision 1.1: the LINK_DOWNS ECO on the released layout
===========================================================

Revision 1.1 adds the LINK_DOWNS register as an ECO on the release 1.0 final database
(specification, ECO). The netlist change is ``eco/link_downs_join.sv`` synthesized alone, 57
cells with nine flops. ``flow/eco_change.tcl`` takes the fill out, adds the cells beside the
read data register with every start cell locked, joins the scan chain ahead of read data bit 0,
puts in 40 spare clusters, and routes the touched nets again. The stage takes about two minutes
at eight threads. Routing it ended with no violation in every run below.

Run 22: the first layout
------------------------

The first ECO stage (commit 49ff0f3) put the new flops on the register file's own core_clk
leaves, at most three a leaf, and all reset pins on the reset net of the nearest control
register. ``signoff run --only logic,timing,layout,lvs,goals`` on it passed structure,
equivalence, placement, slack and clocks, and failed two checks:

::

  FAIL  electrical   19 of 28 items passed
        fail fanout/func/slow_1p08V_125C: 5 pins over; worst rebuffer6807/X 18 (at most 8),
             clkbuf_leaf_390_clock_trunk_net_8/X 11 (at most 8)
  FAIL  frozen       ...
        fail clock_tree: 9 changes: u_core.u_reg_file.u_link_downs.count[0]$_DFFE_PN0P_ (added), ...

Every core_clk leaf near the register file already drives eight sinks, and the reset tree's
nets eight loads, which is sign-off's fanout limit. The stage now gives the nine flops two new
leaf buffers of the leaves' own cell (sg13g2_buf_2) on the nearest parent with room, which
then drives seven loads, and puts each reset pin on the nearest net of the register file's
core reset tree with fewer than eight loads (commit 835497d). The new flops are listed under
the frozen check's exceptions with that reason.

Run 23: leaf buffers of their own
---------------------------------

On the layout of commit 835497d, the same run passed electrical, slack, clocks, equivalence,
structure, placement and routing. The frozen check failed only on the two new leaf buffers
(``clock_tree: 2 changes: clkbuf_eco_leaf_0 (added), clkbuf_eco_leaf_1 (added)``), which
joined the exceptions in the same commit. The ECO stage's own timing reads func setup +0.907 ns
at slow and hold +0.051 ns at fast, as for 1.0, and a core_clk spread of 0.254 ns (1.0: 0.254).

Run 24: own checks on the 1.1 layout
------------------------------------

``make eco-own-checks eco-own-checks-bad`` runs the project's checks on the 1.1 layout. The
first run failed the parasitics read-back of the views
(``FAIL spef slow: 400 nets inside the pad ring without parasitics, such as spare_0_0/Y``):
the spare cells' outputs are on no net, and the timer lists each as an unannotated driver.
The read-back now counts outputs on no net apart (commit b1198df). In the second run every
check passed and the scan shift and view read-back bad inputs failed as expected:

::

  XCHECK PASS: 10000 samples over 5000 ns after RESET_N rose, 1123 with a change, no control output unknown
  SCAN PASS: 16 chains, 577 shift cycles, every chain and element in order in each of the last 16 cycles
  PASS hold buffer area 14288 um2 in 1042 cells named hold*, 1.63% of the standard cell area (limit 8%)
  PASS core_clk insertion 2.245 ns, target 3.5 ns
  PASS core_clk skew 0.237 ns over 6470 flops, latches and SRAMs, target 0.6 ns
  PASS utilization: 44.2% of 1981864 um2 free in the L (planned 52%, at most 10 points more after repair)
  scan-shift drop: failed as expected: SCAN MISMATCH: chain 0, 40 of 73 bits at HO_DATA[0] differ ...
  views-check-bad: every read-back failed on its broken view

Run 25: the whole sign-off of 1.1 for the record
------------------------------------------------

``signoff run signoff/bindura_eco.toml --record`` with every check but DRC (commit 7556fee,
layout of 835497d) passed all 29 checks it ran and wrote the 18 main figures of
``bindura_eco`` into runs/signoff.csv. Mutants: 28 of 30 caught over all modules and 18 of 20
in control logic, with the same survivors as 1.0 (0, 13, 93 and 101) and one new mutant in
``link_downs`` caught by reset_lanes. DRC ran apart on the same layout, with the kit's extra
rules, and passed in 72 minutes at four threads:

::

  PASS  drc          3 of 3 items passed, 4308 s
        note: not counted: 997 markers inside black boxes, where a bond pad meets its I/O cell (...)

The same 997 pad markers are left out for 1.0. The DRC run was started with ``--record`` too,
and its record check stopped with ``error run: the checks that ran gave no figure``, since DRC
records none, so runs/signoff.csv holds the figures of the other run only.

Run 28: an allowance for the spare cells
----------------------------------------

Before the release run, ``signoff run --only structure`` tried an allowance
``what = "constant_output"``, ``names = ["spare_*"]`` in the 1.1 configuration:

::

  FAIL  structure    6 of 7 items passed, 28 s
        fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The structure check finds nothing in the spare cells, whose outputs are on no net, so the
allowance was taken out again and the configuration names them in a comment (commit 634edcb).

Run 26: the release run
------------------------

``make signoff THREADS=8`` on a clean checkout of commit 18bc14f, with an empty build folder and
an empty HOME, ran once as one command from 01:06 to 03:32 (146 minutes, the two sign-off runs
side by side for 85 minutes of it). It rebuilt 1.0 with the same final DEF as runs 12, 13, 16
and 20 (sha256 117401af...) and 1.1 with the same final DEF as runs 23 to 25 (sha256
51ae10d6...), and ended with exit status 0:

::

  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS bindura_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 5082 s     (1.0, with the kit's extra rules)
  PASS  drc          3 of 3 items passed, 5121 s     (1.1)
  PASS  frozen       7 of 7 items passed, 537 s      (1.1)
  PASS  goals        13 of 13 items passed, 0 s      (1.1)
  own-checks-bad: every check failed on its bad input
  eco-own-checks-bad: every check failed on its bad input
  eco-bench-bad revision_1_0 spi: failed as expected: ... register 00000000 reads 53520100, expected 53520101
  eco-bench-bad link_downs_clear_wins reset_lanes: failed as expected: ... LINK_DOWNS write in the
      core cycle of a counted link loss reads 0, expected 1

Every own check passed on both layouts, the twelve 1.1 bench runs passed with the SPI read data
assertion bound in, and each of the seven bad bench cases failed with its expected message. The
sign-off figures of both revisions equal those of runs 20 and 25.

Run 27: release bars on 1.1
---------------------------

``signoff run signoff/bindura_eco.toml --release`` at commit 634edcb, on the 1.1 layout with the
same final DEF, passed with nothing pending (``SIGNOFF PASS bindura_eco: 31 passed``). Under
``--release`` the kit's extra DRC rules are left out at this size; they ran in runs 25 and 26.

Run 29: tracing and bench written once
--------------------------------------

After the release run, the chain tracing that the ECO stage, the floorplan check and the scan
shift check each held moved into ``flow/scan_trace.tcl`` (commit 9bf5808), and the 1.1 bench
uses tb/bench.mk's build and runs instead of a copy of them. In the working tree the ECO stage
then rebuilt the same 1.1 final DEF (sha256 51ae10d6...), both scan shift testbenches were
byte-identical to the release run's, ``make check-floorplan check-floorplan-bad scan-shift``
(1.0), ``make eco-own-checks eco-own-checks-bad`` and ``make eco-bench`` passed, and
``make eco-bench-bad`` failed each bad case with its expected message. The sign-off command was
not run again on these commits.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 20)
     - 1.1 (run 25)
   * - func setup slack, slow / fast
     - +0.908 / +1.110 ns
     - +0.908 / +1.110 ns
   * - func hold slack, slow / fast
     - +0.264 / +0.061 ns
     - +0.264 / +0.061 ns
   * - placed cells (with buffers, ties and spares)
     - 49,050
     - 49,549
   * - standard cell area
     - 871,268 um2
     - 876,036 um2
   * - power, typical, bench workload
     - 115.2 mW
     - 115.0 mW
   * - static IR drop VDD / VSS
     - 0.73% / 0.59%
     - 0.73% / 0.59%
   * - core_clk insertion and skew, slow (own check)
     - 2.244 / 0.237 ns
     - 2.245 / 0.237 ns
   * - cells added, removed, resized, moved
     - 
     - 499, 0, 0, 0
   * - nets routed again
     - 
     - 231
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The 499 added cells are the 57 of the change, the two leaf buffers and 440 spare cells. The
1.1 workload run also reads ID and LINK_DOWNS, so the two power figures rest on slightly
different activity, and both are estimates at the typical corner. The size check counts 38,480 cells against 38,339, because it reads the synthesis
of the whole 1.1 RTL, which is the reference of the equivalence check, not the ECO netlist.

Not run here: the shift and capture modes were not simulated beyond the scan shift, as for
1.0.
