016 Release 1.2: clock gating for core power
============================================

Release 1.2 gates the core's clocks (specification, Clock gating and Release 1.2). It is a new
layout of the 1.1 function on the 1.0 floorplan, built by ``gating/gating.mk`` in its own
folder. The runs below decided the way the gates are made, the targets and the layout.

Run 30: why synthesis gated so little
-------------------------------------

The 1.0 synthesis reports ``32 clock gates for 256 bits ... 1097 with a late or untimed
enable`` and names no other candidates. ``make gating-inference`` (commit 608b992) synthesizes
the crossing FIFO alone and a register file of the same form alone, with the release settings:

::

  SEQ-011] module async_fifo: 0 clock gates for 0 bits, ... no gate for 554 bits in small sets
  SEQ-011] module enable_internal_reset: 80 clock gates for 544 bits, of which 0 keep a multiplexer

Copies of the FIFO were gated only with a write or read address from a port, and then kept the
enable multiplexer beside each gate. On the whole chip and on the FIFO none of these changed
the count: -min_bits and -max_bits from 2 to 64, -free_trees, -not_by_async_resets,
-shut_in_reset, set_reset_inputs on RESET_N, -power 1 and 10, -goal power, -unknowns ignore,
the register policy free and no set_keep_registers. Release 1.2 therefore writes its gates in
the RTL through ``clock_gate``.

Run 31: one gated group in three simulators
-------------------------------------------

The first trial gated the storage words of the three crossing FIFOs (48 gates,
``tests/cases/gating_trial.patch`` on the 1.1 sources, commit f464766). All twelve runs of
``make bench`` passed with the figures of 1.1 (3.2000 cycles per word out and in, 3.1995 on
inbound_rate), and sign-off's bench passed (``PASS bench 19 of 19 items passed, 51 s``). In the
four-state simulator eleven runs ended in BENCH PASS and reset_lanes failed its LINK_DOWNS
collision sweep (``slip at 151189.150 ns and request edge at 151191.020 ns, planned 151189.020``).
The same run fails the same way on the 1.1 RTL without gates, so it is a weakness of the 1.1
bench's timing in that simulator, not of the gate model; it is listed in the release notes.
``make bench-sim`` reports every run as failed there, because the simulator's closing warning
count is the last line of each log; the bench file is locked for this release, so that stays.

Run 32: the 1.1 baseline on the busy window
-------------------------------------------

``signoff run signoff/bindura_1v1_window.toml --only power`` on the 1.1 layout (final DEF
51ae10d6) with the window of 73,462 to 373,462 ns:

::

  note: activity is counted from 73462 to 373462 ns of the run's 504142
  figures: power_mw=126.69  pad_power_mw=83.00  sequential 28.68  clock 9.68  combinational 3.04  macro 2.30

The core takes 43.70 mW in the window (41.6 mW over the whole run), so the 1.2 goal is 30.59 mW.

Run 33: synthesis with written gates
------------------------------------

The trial's first synthesis missed the clock by 8.31 ns and built a 256-bit search of the
transaction table as a chain (``FLOW-042 the clock is out of reach``). Each FIFO's gates alone
gave the same, with the worst path from RESET_N timed against 0.7 ns instead of its 10 ns
bound (``starts at 89.602, ... is needed at 90.292``). With RESET_N and HO_READY untimed for
synthesis (``constraints/bindura_synth_1v2.sdc``) the netlist came out as for 1.1, missing only
the port paths that the layout closes (``the clock of 16.00 ns is missed by 4.13 ns, at
tx_clk``).

Run 34: the released digests on a changed stage
-----------------------------------------------

On a scratch clone with the 1.0 build, ``flow/dplace.tcl`` without its improve_placement step,
``make release-hashes-placed`` rebuilt the placement and failed:

::

  build/flow/synth/bindura.v: OK
  build/flow/6_dplace.def: FAILED
  sha256sum: WARNING: 1 computed checksum did NOT match

Run 35: the 1.2 RTL and its proofs
----------------------------------

``gating/rtl.patch`` (commit 57e98e6) writes 254 gates on 1.1's register groups. Its
synthesis keeps 1.0's inferred gates (``32 clock gates for 256 bits``) and gives 30,697 cells
against 1.1's 41,400, mostly the enable multiplexers that the gates replace. The netlist is
equal to 1.1's register by register (``Verdict: EQUIVALENT ... mode strict, register by
register ... clock_gates: as_enables``), all twelve bench runs pass with the figures of 1.1,
and the proof fails on each bad input (``make r12-proof-bad``): the late load and the changed
reset value and the missed clear each end without a proof, the first on the register that 1.1
lacks (``unmatched-registers``) and the other two naming the LINK_DOWNS count's data as
different. The enable rates of the 254 gates on the workload (``make r12-gating-analysis``)
give the table of the specification: 6,048 of 8,080 flops behind a gate, an expected saving of
18.2 mW on the window. Four groups with a non-zero reset value stayed ungated, because the
bench starts its reset low and they kept 0 behind a closed gate (specification, The gated
groups).

Run 36: the first 1.2 layout and its sign-off
---------------------------------------------

``make r12-views`` at eight threads built the layout (final DEF f9eff3ea...) in about ten
minutes: 16 chains of 505 flops with 33 lockup latches, 362 reset tree buffers in place of 394
repair buffers on the core reset, core_clk spread 0.335 ns at slow after routing, and no
setup or hold miss on the routed wires. ``signoff run signoff/bindura_1v2.toml`` with every
check but drc and record passed 28 checks and failed one:

::

  PASS  slack        63 of 63 items passed
  PASS  power        7 of 7 items passed
        note: activity is counted from 73462 to 373462 ns of the run's 504142
  PASS  goals        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  ERROR rtl          0 of 1 items passed
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  figures: power_mw=104.74 ... setup_slack_ns=0.95535 hold_slack_ns=0.10915 core_power_mw=21.696

The rtl check reads the RTL with Yosys, whose memory mapping keeps an array as a memory cell
when its words are written under different clocks. Eighteen storage arrays of the 1.2 RTL are
written so, one gated clock a word (the FIFO storage, descriptor fields, queue entries). The
synthesis, both simulators and the equivalence checker read them, so the check stands in
signoff/pending with a tool reason, and the proof of the routed netlist against the 1.2 RTL
(``make r12-final-equivalence``) stands in for it. Core power on the window is 21.70 mW
against 1.1's 43.70 mW, 50.3% lower, more than the analysis expected, since the clock
buffers behind each gate stop with it.

Run 37: own checks on the 1.2 layout
------------------------------------

``make r12-own-checks r12-own-checks-bad`` passed every check and failed every bad input:

::

  XCHECK PASS: 10000 samples over 5000 ns after RESET_N rose, 1123 with a change, no control output unknown
  SCAN PASS: 16 chains, 569 shift cycles, every chain and element in order in each of the last 16 cycles
  PASS hold buffer area 19322 um2 in 1557 cells named hold*, 2.38% of the standard cell area (limit 8%)
  PASS core_clk insertion 2.399 ns, target 3.5 ns
  PASS core_clk skew 0.311 ns over 6470 flops, latches and SRAMs, target 0.6 ns
  PASS gating_coverage: every domain at or above its bar (core_clk 75 rx_clk 67 hi_clk 89 spi_sclk 69)
  gating-coverage: failed as expected: FAIL gating_coverage core_clk: 36.0% of the flops are gated, below 75%

Run 40: one branch for the host output registers
------------------------------------------------

The clock report of the 1.2 layout shows the 18 registers that launch the forwarded host output
bus on six leaves of three parents, 2.273 to 2.498 ns at slow (1.0: seven leaves of five
parents, 2.226 to 2.287 ns). A stage after the tree that moved them onto one branch was tried
on a copy of the layout (not committed): first a new branch buffer with three leaves under the
toggle flop's parent net, one level deeper than the tree, then copies of the toggle flop's own
path from three levels and from two levels above it. The registers' places are wide apart
(HO_DATA[0] at (2057, 1239) um, most of the others near (1200, 1850) um), so the new leaves
drive six registers each over long wires, and the registers came out later than the rest of
the core: the core_clk spread after routing rose to 0.58 ns and 0.62 ns in the first two
(target 0.6 ns). The third's run shared its build folder with another run by mistake and was
not repeated. The stage was dropped. The tree as built passes sign-off hold on HO_DATA and
HO_FRAME at every corner (run 36), and the item stays open.

Run 38: DRC of the 1.2 layout
-----------------------------

``signoff run signoff/bindura_1v2.toml --only drc`` on the layout of run 36, with the kit's
extra rules, passed. It took 155 minutes at two threads beside the other runs of the day:

::

  PASS  drc          3 of 3 items passed, 9305 s
        note: not counted: 997 markers inside black boxes, where a bond pad meets its I/O cell (...)

The same 997 pad markers are left out for 1.0 and 1.1.

Run 39: whole-run power of 1.2
------------------------------

``signoff run signoff/bindura_1v2_run.toml --only power``, the same layout without the window:
``power_mw=92.167`` with 73.46 mW in the pads, so the core takes 18.70 mW over the whole run,
against 41.6 mW for 1.1 (run 26), 55.0% lower. The idle bring-up and closing reads make the
whole-run saving larger than the window's, as the design review expected (C1).

Run 41: the sign-off record
---------------------------

``signoff run signoff/bindura_1v2.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record``
on the same layout wrote the 19 main figures of ``bindura_1v2`` into runs/signoff.csv
(commit b500d9c), with the same values as run 36.

Run 42: CI
----------

``.ci/run`` on a clean clone of commit da762fd with an empty HOME passed in 18 minutes 9
seconds, while two sign-off runs and a layout ran beside it. It adds the 1.2 lock, design and
bench checks, the released 1.0 digests, and 1.2's synthesis, placement, floorplan check,
placed equivalence, early check and proof against 1.1 with its bad inputs.

Run 43: enable paths, recovery and removal
------------------------------------------

``make r12-enable-paths`` (``scripts/enable_paths.tcl``) times the 1.2 layout with its
hand-off parasitics in each mode at slow and fast, and reports the worst path into the enable
pin of the 286 gates, at both edges, and the worst recovery and removal on the reset pins.
Every slack is positive:

::

  func, slow: 286 clock gate enables
    enable setup (latest enable)          6.314 ns   u_core/u_spi_target/spi_req_addr[9]$_DFF_PN0_/Q -> u_core/u_reg_file/g_counter[13].u_counter_gate/u_gate/GATE
    enable hold (earliest enable)         0.665 ns   u_core/rt/read_q$_DFF_P_/Q -> u_core/rt/clockgate$_2/GATE
    reset recovery                        5.534 ns   SPI_CS_N -> u_core/u_spi_target/bit_count[4]$_DFFE_PP0P_/RESET_B
    reset removal                         0.675 ns   u_core/u_clock_reset/soft_active[0]$_DFFE_PN0P_/Q -> u_core/u_clock_reset/u_core_reset/meta$_DFF_PN0_/RESET_B
  func, fast: 286 clock gate enables
    enable setup (latest enable)          8.576 ns   u_core/u_spi_target/spi_req_addr[9]$_DFF_PN0_/Q -> u_core/u_reg_file/g_counter[13].u_counter_gate/u_gate/GATE
    enable hold (earliest enable)         0.220 ns   u_core/rt/read_q$_DFF_P_/Q -> u_core/rt/clockgate$_2/GATE
    reset recovery                        6.424 ns   SPI_CS_N -> u_core/u_spi_target/shift[4]$_DFF_PP0_/RESET_B
    reset removal                         0.238 ns   u_core/u_clock_reset/soft_active[0]$_DFFE_PN0P_/Q -> u_core/u_clock_reset/u_core_reset/meta$_DFF_PN0_/RESET_B
  shift, slow: 286 clock gate enables
    enable setup (latest enable)         11.964 ns   RESET_N -> u_core/rb1/u_wdata_gate/u_gate/GATE
    enable hold (earliest enable)         0.665 ns   u_core/rt/read_q$_DFF_P_/Q -> u_core/rt/clockgate$_2/GATE
    reset recovery                       16.098 ns   RESET_N -> u_core/u_rx_lane/rx_capture[1]$_DFF_PN0_/RESET_B
    reset removal                         3.000 ns   RESET_N -> u_core/u_clock_reset/u_hi_reset/release_q$_DFF_PN0_/RESET_B
  shift, fast: 286 clock gate enables
    enable setup (latest enable)         17.475 ns   RESET_N -> u_core/rb1/u_wdata_gate/u_gate/GATE
    enable hold (earliest enable)         0.221 ns   u_core/rt/read_q$_DFF_P_/Q -> u_core/rt/clockgate$_2/GATE
    reset recovery                       18.965 ns   RESET_N -> u_core/u_rx_lane/rx_capture[1]$_DFF_PN0_/RESET_B
    reset removal                         3.484 ns   RESET_N -> u_core/u_clock_reset/u_hi_reset/release_q$_DFF_PN0_/RESET_B
  capture, slow: 286 clock gate enables
    enable setup (latest enable)         11.964 ns   RESET_N -> u_core/rb1/u_wdata_gate/u_gate/GATE
    enable hold (earliest enable)         0.665 ns   u_core/rt/read_q$_DFF_P_/Q -> u_core/rt/clockgate$_2/GATE
    reset recovery                       16.098 ns   RESET_N -> u_core/u_rx_lane/rx_capture[1]$_DFF_PN0_/RESET_B
    reset removal                         3.000 ns   RESET_N -> u_core/u_clock_reset/u_hi_reset/release_q$_DFF_PN0_/RESET_B
  capture, fast: 286 clock gate enables
    enable setup (latest enable)         17.475 ns   RESET_N -> u_core/rb1/u_wdata_gate/u_gate/GATE
    enable hold (earliest enable)         0.220 ns   u_core/rt/read_q$_DFF_P_/Q -> u_core/rt/clockgate$_2/GATE
    reset recovery                       18.965 ns   RESET_N -> u_core/u_rx_lane/rx_capture[1]$_DFF_PN0_/RESET_B
    reset removal                         3.484 ns   RESET_N -> u_core/u_clock_reset/u_hi_reset/release_q$_DFF_PN0_/RESET_B

The worst enable setup in func mode comes from the SPI request registers, a crossing bounded
to 10 ns; the earliest enables are the SRAM wrappers' inferred gates, as in 1.0. Recovery and
removal on the reset trees hold with at least 0.24 ns at fast.

Run 44: a gate closed in scan shift
-----------------------------------

Mutant survivor 1 of the 1.2 draw ties one gate's scan enable low, which only scan shift can
show, and the bench runs no scan. ``tests/cases/scan_chain_edit.tcl gate`` ties the scan
enable of the first written gate of the placed 1.2 netlist low, and the scan shift check
(``make r12-own-checks-bad``, commit 4e03595) fails on it:

::

  scan_chain_edit: \u_core/ib0/u_addr_gate/u_gate has its scan enable tied low
  scan-shift gate: failed as expected: SCAN MISMATCH: cycle 553 chain 0 element 61 (u_core/ib0/rdata[17]$_DFFE_PP_) holds 1, ...

Run 45: the release run
-----------------------

``make signoff`` on a clean checkout of commit b500d9c, with an empty build folder and an
empty HOME, at THREADS=8, from 10:40 to 12:43. It rebuilt the three layouts (1.0 117401af...,
1.1 51ae10d6..., 1.2 f9eff3ea..., the same as in runs 36 to 44), checked the five released
digests (``build/flow/final.def: OK`` and the four others), read back the views of each, and
ran the three sign-off runs side by side with the own checks beside them:

::

  SIGNOFF PASS bindura: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  rtl          0 of 1 items passed, 367 s
  SIGNOFF OPEN bindura_1v2 (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, faults
  sign-off exit: 1.0 0, 1.1 137, 1.2 0; own checks exit 0

The 1.1 run was killed by the kernel for memory at 11:34 (``Out of memory: Killed process
11256 (python3) ... anon-rss:6792860kB``), while the three runs did their DRC in tiles side by
side and a DRC of 1.2 from run 38 and the own checks ran on the same machine. ``make
signoff`` now runs 1.0 and 1.1 side by side, as in run 26, and 1.2 after them with the own
checks beside it (commit 1d03ca3), which makes the release run about an hour longer. The 1.1
layout of this run is the released one, but its sign-off verdict is not part of this run. In
1.2's run DRC, the goals (core power 21.70 mW) and the record check passed.

Run 46: CI
----------

``.ci/run`` on a clean clone of commit 6aeba7e with an empty HOME passed in 13 minutes 23
seconds.

Run 47: storage arrays as packed vectors
----------------------------------------

To let the sign-off rtl check read the 1.2 RTL, the crossing FIFO's storage was declared as a
packed vector (``logic [DEPTH-1:0][WIDTH-1:0] memory``) in a copy of the 1.2 sources. The
check's RTL reader then keeps no memory cell for it (the same array unpacked gives
``$mem_v2``), synthesis gives the same 30,697 cells with the flops named ``memory[k]``, and
the proof against 1.1 still pairs every register: ``Verdict: EQUIVALENT (exit 0) ... mode
strict, register by register``. The other 17 arrays are not rewritten yet, and a new layout
with them is needed before the rtl check can run on 1.2.

Run 48: the storage arrays as packed vectors, and a new 1.2 layout
------------------------------------------------------------------

Commit e58d307 declares all 18 per-word gated storage arrays of ``gating/rtl.patch`` as packed
vectors (the three crossing FIFOs' storage, the outbound queue's tid, blocks, words and response
fields, the copy engine's buffer, the link transmitter's queue data, the inbound router's slot
tag, prio, tid and dest and its input entries, the inbound buffer's queue ring, data and
address, and the host egress queue). Only the declarations change. Read with the rtl check's
own reading script (read_slang, proc, flatten, memory_collect, memory_map), the 1.2 RTL left 18
memory cells before and none after. Synthesis gives 30,697 cells (SEQ-011 still 32 gates on
256 bits), and the proof against 1.1 register by register passes:

::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
  register by register, assuming inputs held at constants: TEST_MODE=0 ...

The three bad inputs still fail (exit 2, unmatched registers or differing data). The flow
rebuilt the 1.2 layout to GDS at THREADS=8 in about seven minutes (final DEF sha256
935fabbf...); the flow's own report gave func setup +0.927 ns at slow and hold +0.098 ns
(func) and +0.081 ns (shift) at fast. The sign-off rtl and equiv checks then passed on it:

::

  PASS  equiv        6 of 6 items passed, 22 s
  PASS  rtl          7 of 7 items passed, 257 s
        note: not a full proof: 1 of 25483 compare points rest on 20000 random cycles (u_core.tt.wdata_q[47])
        note: nothing fails under the pending row bindura_1v2:rtl in signoff 1.6d: remove the row if its fault is mended

The tool row left ``signoff/pending`` with that commit.

Run 49: recorded figures of the new layout
------------------------------------------

``signoff run signoff/bindura_1v2.toml --only lock,design,size,structure,placement,parasitics,
corners,slack,power,exceptions,constrained,sdc,clocks,electrical,goals,record --record`` at -j 8
on the layout of run 48. Every check run passed but goals, which has no bench figures without
the bench check (not run here); record wrote 13 figures to ``runs/signoff.csv`` (commit
659b519): core power 21.58 mW on the busy window, power 104.6 mW, func setup +0.947 ns, hold
+0.098 ns, cell area 809,192 um^2. The bench figures and the wire length kept their earlier
values, since their checks did not run.

Run 50: own checks on the new layout
------------------------------------

``make r12-views r12-own-checks r12-own-checks-bad r12-final-equivalence r12-clock-report`` at
THREADS=4 on the layout of run 48. Every check passed and every bad input failed as expected:
scan shift through 16 chains of 505 flops, hold buffers 2.23% (1,445 cells), core_clk
insertion 2.521 / 1.654 / 1.155 ns and skew 0.316 / 0.213 / 0.152 ns at slow / typical / fast
over 6,470 pins, clock transitions at most 0.438 ns (REFCLK tree, slow), utilization 38.8%,
notch, pads, views, gating coverage 75.7 / 67.7 / 89.0 / 69.0% (core_clk, rx_clk, hi_clk,
spi_sclk), and the proof of the routed netlist against the 1.2 RTL (EQUIVALENT). The clock
report (``doc/clock_report_1v2.txt``) shows the 18 host output registers on 5 leaf nets fed by
3 nets, 2.351 to 2.419 ns at slow (0.068 ns apart; run 40's layout: 0.225 ns; 1.0: 0.061 ns).
Traced up the tree, 16 of them (the HO_CLK flop and HO_DATA[15:1]) hang under one parent net;
HO_FRAME, about 180 um from the HO_CLK flop, and HO_DATA[0], about 1,100 um away near the
transmit side, join the others' path six levels above the leaves. In 1.0 HO_DATA[0] and
HO_DATA[15] were apart in the same way (five levels). The pending row gives these figures.

Run 51: gates held open in reset for the non-zero reset groups
--------------------------------------------------------------

``make r12-reset-open-trial`` (commit e49d7ee) puts the four ungated groups with a non-zero
reset value behind gates (16 on the ring pointers, one on the slot free map, two on the
time-outs), each enabled by its load condition or by the reset being low, and declares the ring
pointers as packed vectors. Synthesis gave 30,329 cells. The twelve runs of the locked bench
pass on it, where gates without the reset term failed up to eight of them. The proof against
1.1 register by register does not pass:

::

  Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...
  diagnosis: points that differ ... (219): u_core/u_inbound_buffer/read_address[0][0]...:data ...

The checker compares each register's next value under its enable without the clear, so the
reset term of the enable reads as a difference, although the clear holds the register at its
reset value during that time. The trial stays out of ``gating/rtl.patch``; the target stays in
as a listed miss and fails until a proof covers the term.

Run 52: signoff run --release on 1.2
------------------------------------

``signoff run signoff/bindura_1v2.toml --release -j 4`` from the working tree at commit 659b519
(the configuration, pending list and recorded figures of that commit), on the layout of run 48,
13:54 to 14:55 beside the release run's build and its 1.0 and 1.1 sign-offs:

::

  PASS  rtl          7 of 7 items passed, 2544 s
  PASS  drc          3 of 3 items passed, 2546 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  gatesim      24 of 24 items passed, 3236 s
  PASS  mutants      2 of 2 items passed, 3611 s
        note: survivor 0 (all): ...async_fifo.sv:161: u_core.u_tx_fifo.wr_ready_q is never reset
        note: survivor 2 (all): ...link_rx.sv:478: bit 1 of a constant inverted in 'queue_action[entry] == ACTION_REJECT' ...
        note: survivor 94 (control): ...inbound_router.sv:302: u_core.u_inbound_router.match_req stuck at 1 ...
        note: survivor 102 (control): ...txn_table.sv:703: u_core.u_txn_table.ev_txn_timeout is never reset
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS bindura_1v2: 31 passed; not applicable: rebuilt, levels, faults

Nothing in ``signoff/pending`` matched a failing item; its three rows are the project's own
(``own:``), which sign-off prints and does not judge. The mutant draw of the new RTL leaves
four survivors (26 of 30 all, 18 of 20 control): 0, 94 and 102 are the survivors that 1.0's
proofs cover on 1.0's RTL (``make proof-fifo_ready``, ``proof-router_match_slot``,
``proof-txn_timeout``; records 008 and 013), and 2 survived the earlier 1.2 draw as well. None
of the four was proved on the 1.2 RTL in this run. The kit's extra DRC rules are left out under --release at this size;
they run in the plain sign-off of the release run.

Run 53: enable paths of the new layout
--------------------------------------

``make r12-enable-paths`` on the layout of run 48, first with the script as committed at
a8cc59b and then with the corner set-up moved into ``scripts/corner_layout.tcl`` (commit
8cee042): the two reports are byte-identical. Every enable setup and hold, recovery and removal
path is positive; the closest are the enable hold of the SRAM wrappers' inferred gates, 0.201 ns
at fast, and reset removal at the hi FIFO's read pointer synchronizers, 0.233 ns at fast. The
1.0 and 1.1 clock reports, rebuilt with the same script, keep their tables and gain the host
output register line.

Run 54: whole-run power of the new layout
-----------------------------------------

``signoff run signoff/bindura_1v2_run.toml --only power`` on the layout of run 48, as run 39:
``power_mw=92.016``, with 73.43 mW in the pads, so the core takes 18.58 mW over the whole run
(sequential 10.70, clock network 5.08, combinational 1.63, SRAMs 1.17 mW), against 41.6 mW for
1.1 (run 26), 55.3% lower.

Run 55: mutant proofs on the 1.2 RTL
------------------------------------

The sign-off mutant draw of the new RTL (run 52) leaves survivors 0, 2, 94 and 102. Three are
mutants that 1.0's proofs settle on 1.0's RTL, and their patches apply to the 1.2 sources with an
offset. ``make r12-proof-NAME`` runs such a proof on the 1.2 sources, with the kit's clock gate
modelled as a latch that is open while the clock is low and an AND (``formal/kit_gate.v``), and
every clock edge a step of its own (multiclock):

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - time
   * - r12 fifo_ready (survivor 0, the transmit FIFO's ready flag without reset)
     - proved (abc pdr)
     - 1075 s
   * - r12 fifo_ready, bad mutant
     - fails, as it must
     - 7 s
   * - r12 txn_timeout (survivor 102, the time-out event flag without reset), scan enable free
     - undecided: abc scorr; pdr past frame 297 after 17 minutes, stopped at 40 minutes
     - 2400 s
   * - r12 txn_timeout, scan enable held low
     - undecided at the 30-minute limit (pdr past frame 440)
     - 1800 s
   * - r12 router_match_slot (survivor 94), scan enable free
     - fails at step 43, from the free scan enable
     - 86 s
   * - r12 router_match_slot, scan enable held low
     - undecided at the 25-minute limit
     - 1500 s
   * - r12 txn_timeout, bad patch (reset value 1)
     - fails, as it must
     - under 2 minutes
   * - txn_timeout on 1.0's RTL, with the pair harness's new scan enable input
     - proved, and its bad patch fails at step 3, as before
     - 100 s for both

Survivor 94 (the router's match request stuck at 1, so that the match slot loads in every
cycle) is 1.0's survivor 93, proved on 1.0 in 28 minutes with the router's own assertions taken
as assumptions. ``make r12-proof-router_match_slot`` at commit a71060f, the same miter on the
1.2 router with the gate model and multiclock, failed in 86 seconds: at step 43 ``ib_header``
differed in bit 23. The trace shows why: the miter left the router's new scan enable free, and
it rose in many steps, opening every gate, so that gated fields loaded outside their load
condition, which in the chip happens only in scan shift. The same miter on 1.0's router with
multiclock found no difference in 15 minutes. With the scan enable held low (the script of commit
5b692a6, run by hand with a 25-minute limit), the 1.2 proof ran 25 minutes without a difference and without a proof, so
survivor 94 is unsettled on 1.2. The time-out proof's pair harness left the scan enable free in
the same way; held low, its 1.2 proof was again undecided after 30 minutes (pdr at frame 440),
and the 1.0 proof and its bad patch give the same results as before. The FIFO proof was not
affected: its miter does not connect the scan enable, which takes its default of 0.

Survivor 2 (a constant bit of the link receiver's reject test) survived the
earlier 1.2 draw too and has no proof: with the bit inverted, the receiver goes on reading
while a rejection waits in its decision queue, and holds while a discarded decision waits
instead. The squash that follows a rejection may drop what it reads meanwhile, but nothing
here shows that no output changes. The time-out proof now stops itself at 30 minutes and fails there.

Run 56: the release run of 1.2
------------------------------

``make signoff`` on a clean checkout of commit 659b519, with an empty build folder (a link to a
new folder) and an empty HOME, at THREADS=8, from 13:53 to 16:43, once, as one command. It
rebuilt the three layouts (1.0 117401af..., 1.1 51ae10d6..., 1.2 935fabbf..., the 1.2 layout of
run 48), checked the five released digests (all ``OK``), read back the views of each, ran the
sign-off of 1.0 and 1.1 side by side and then that of 1.2 with the own checks, benches and
proofs beside it:

::

  SIGNOFF PASS bindura: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS bindura_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  sign-off exit: 1.0 0, 1.1 0
  PASS  drc          3 of 3 items passed, 4006 s
        note: not counted: 997 markers inside black boxes, where a bond pad meets its I/O cell (...)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS bindura_1v2: 30 passed; not applicable: lock, rebuilt, levels, faults
  sign-off exit: 1.2 0; own checks exit 0
  make signoff exit 0

The 1.2 DRC ran with the kit's extra rules and counted nothing. The lock check is not
applicable in a checkout that has no locked copy beside it; it passed in run 52, from the
working tree. In the same run every
own check of the three layouts passed and every bad input failed as expected, the 1.1 and 1.2
benches passed with their bad inputs failing, the proof of 1.2 against 1.1 passed and its three
bad inputs failed, and the routed 1.2 netlist was proved against the 1.2 RTL. Memory stayed
within the machine beside run 52's --release sign-off, which ran at the same time from 13:54 to
14:55.

Run 57: CI
----------

``.ci/run`` on a clean clone of commit b4b860f with an empty HOME passed in 17 minutes 41
seconds, beside the bad-patch run of the 1.2 time-out proof (``make r12-proof-bad-txn_timeout``,
which failed at once, as it must). It synthesizes and places the 1.2 layout with the packed
storage arrays and proves it against 1.1.

Run 58: CI on the last commit
-----------------------------

``.ci/run`` on a clean clone of commit f6c5a8b with an empty HOME, on an otherwise idle machine,
passed in 18 minutes 45 seconds, against 13 minutes 23 seconds for 6aeba7e (run 46); which
step grew was not measured. It is close to the 20-minute bound of the CI.

Run 59 and 60: CI over its bound, and the proofs side by side
-------------------------------------------------------------

``.ci/run`` on a clean clone of commit d8bd7e1, machine otherwise idle, passed but took 26
minutes, over the CI's 20-minute bound. The file times of its build folder show the steps: the
sign-off function checks about 6 minutes, the 1.0 flow, proofs and early check about 6, the 1.2
synthesis, placement and early check about 3, the proof of 1.2 against 1.1 1.6 minutes, and its
three bad inputs, one after another, 9.5 minutes (each a synthesis and a proof; in run 48 the
four took 6 minutes). The four are independent, so commit e66b12f runs them side by side
(``make -j 4`` inside ``make r12-ci-flow``); nothing else changed. On a clean clone of e66b12f CI
passed in 16 minutes 38 seconds (run 60), with the proof EQUIVALENT and each bad input ending
in exit 2 with unmatched registers, as before.

Run 61: the host output registers gathered
------------------------------------------

Global placement pulls the 18 registers that launch the forwarded host output bus towards their
pads on the north side, where the SRAMs and the notch leave no row: after it HO_DATA[11:0] sat at
y = 2,226 um under their pads, and the legalization of the spare stage dropped each at the
nearest free site, HO_DATA[0] 1,224 um away at (2121, 1243) and the others near (1250, 1860).
The tree builder clusters sinks by place, so HO_FRAME and HO_DATA[0] came under other parents.
Commit cc71a92 adds a 1.2 stage after the spare cells, ``flow/host_output.tcl`` (5_2), which
sets the 18 on the HO_CLK flop's place and legalizes them:

::

  host output: 18 registers within 50.4 x 30.2 um about the HO_CLK flop at (1121.8, 1825.7),
      up to 36.8 um from it (before: 1582.0 um)

and ``scripts/host_output_branch.tcl``, an own check on the final DEF that fails unless every
leaf net that clocks the 18 is fed by one net. It failed on the earlier 1.2 layout (3 nets) and
on 1.0's (5 nets), and fails on its bad input (HO_DATA[0] moved to another leaf). The flow to
GDS at THREADS=8 took 4.5 minutes; the tree put the 18 on 4 leaves under one parent, 2.170 to
2.190 ns at slow. ``signoff run --record`` on bench, size, placement, routing, power, slack,
constrained, exceptions and goals passed and wrote setup +0.949 ns, hold +0.082 ns, core power
21.60 mW (commit aff3b1f), and every own check passed with every bad input failing (final DEF
cfd6a629...). A release run of commit 0b4b836 and ``signoff run --release`` on this layout were
started and stopped after half an hour, when run 62 showed a way to gate the four groups with
a non-zero reset value; they decided nothing.

Run 62: the reset groups gated, each register resetting to zero
---------------------------------------------------------------

The proof of run 51 failed because the register-by-register claim compares every pin of each
pair, the data pin under an active clear too: its counterexamples all have the core reset
synchronizer's output low. In 1.1's netlist the bits of these groups that reset to 1 are held
inverted in flops that clear to 0 (``sg13g2_dfrbpq_1``, whose Q drives the complement), since the
kit has no flop that presets. A trial patch on the 1.2 sources gates the four groups with 1.1's
load conditions alone and holds each register with its reset value added bit by bit (exclusive
or), so that every one resets to zero and each flop holds the level that 1.1's does. Synthesis
kept its 32 inferred gates (SEQ-011 unchanged) and wrote 19 more of the kit's gates (305 against
286); the twelve bench runs passed, since the bench starts every flop at 0; and the proof against
1.1 register by register was EQUIVALENT, with no key that lets something off beyond the 1.2 proof's
own. Commit 7042dbb makes the patch ``gating/reset_zero.patch``, applied after
``gating/rtl.patch``; ``make r12-reset-open-trial`` keeps to the sources without it.

Run 63: the new 1.2 RTL and its layout
--------------------------------------

On commit 7042dbb: ``make -j 4 r12-proof r12-proof-bad`` gave EQUIVALENT for 1.2 against 1.1 and
exit 2 for each of the three bad inputs (a difference found, with registers that no name pairs),
as before; ``make r12-bench`` passed all twelve runs; and ``signoff run --only mutants`` drew the
same four surviving mutations as run 52, now numbered 1, 3, 94 and 102 (the draw of the changed
files moved by one number), with 28 of 30 caught (2 proved equivalent, 93.3%, bar 85%) and 18 of
20 (90%, bar 70%). The layout, built at THREADS=4, gathered the 18 host output registers, but the
tree builder hung HO_DATA[0] on a leaf of a neighbouring branch (``host_output_branch``: 2 nets).
The stage ``flow/host_branch.tcl`` (7_1, after the tree, release 1.2 only) moves such a register
to the nearest leaf with room under the parent that feeds the most of them and adds or moves no
cell:

::

  host branch: moved u_core/u_host_egress/ho_data[0]$_DFFE_PN0P_ from clknet_leaf_161_clock_trunk_net_7
      to clknet_leaf_156_clock_trunk_net_7 (77.2 um from its buffer)
  PASS host_output_branch: 18 registers on 3 leaf nets fed by 1 net(s): clknet_leaf_62_clock_trunk_net_7 (18)

The routed layout (stages from the tree on at THREADS=6) had func setup +0.864 ns and hold
+0.070 ns at fast in the flow's own timing.

Run 64: record and own checks of the run 63 layout
--------------------------------------------------

``signoff run --record`` on the same nine checks as run 61 passed and wrote core power 20.62 mW
on the busy window (sequential, clock network, combinational and SRAMs follow in the release
run), setup +0.895 ns, hold +0.086 ns, cell area 807,790 um^2, 30,322 cells synthesized (commit
ec213c5). ``make r12-gating-analysis`` counts 5,118 of 6,441 core_clk flops behind a gate
(79.5%) and 6,287 of 8,080 in all; the specification's core_clk bar became 79% (commit 1b2e564).

Run 65: the release run of 1.2 with the reset groups gated
----------------------------------------------------------

``make signoff`` on a clean checkout of commit ec213c5, with an empty build folder (a link to a
new folder) and an empty HOME, at THREADS=8, from 20:41 to 23:50, once, as one command. It rebuilt
the three layouts (1.0 117401af..., 1.1 51ae10d6..., 1.2 edb02cab..., the layout of run 63, the
same at THREADS=8 as at 4 and 6), checked the five released digests (all ``OK``), read back the
views of each, ran the sign-off of 1.0 and 1.1 side by side and then that of 1.2 with the own
checks, benches and proofs beside it:

::

  SIGNOFF PASS bindura: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS bindura_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  sign-off exit: 1.0 0, 1.1 0
  PASS  drc          3 of 3 items passed, 4844 s
        note: not counted: 997 markers inside black boxes, where a bond pad meets its I/O cell (...)
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS bindura_1v2: 30 passed; not applicable: lock, rebuilt, levels, faults
  sign-off exit: 1.2 0; own checks exit 0
  make signoff exit 0

The 1.2 DRC ran 863 rules with the kit's extra rules and counted nothing; IR drop 0.38% (VDD),
LVS passed, the mutants as in run 63. Among the own checks on 1.2: gating coverage with the new
core_clk bar of 79% (``core_clk 79 rx_clk 67 hi_clk 89 spi_sclk 69``), ``host_output_branch``
(18 registers on 3 leaf nets fed by 1 net) and its bad input (2 nets), hold buffers 2.32%
(1,513 cells), insertion 2.448 / 1.605 / 1.122 ns and skew 0.370 / 0.245 / 0.166 ns. The run
shared the machine with runs 66 to 68 and took 3 hours 9 minutes (run 56: 2 hours 50).

Run 66: signoff run --release on 1.2
------------------------------------

``signoff run signoff/bindura_1v2.toml --release`` on the layout of run 63 (final DEF
edb02cab..., the layout that the release run rebuilt), at commit 1552d78, whose sign-off inputs
are those of ec213c5, from 21:59 to 22:47 at -j 5 beside the release run:

::

  PASS  frozen       4 of 4 items passed, 309 s
  PASS  lvs          24 of 24 items passed, 1966 s
  PASS  drc          3 of 3 items passed, 2440 s
  PASS  mutants      2 of 2 items passed, 2863 s
  SIGNOFF PASS bindura_1v2: 30 passed; not applicable: lock, rebuilt, levels, faults

Nothing was open. A first run from 20:55 in the same working build ended in ``ERROR frozen``
(29 passed), because that build held no 1.0 final DEF for the frozen check to start from; the
released 1.0 DEF (sha256 117401af...) was copied in for the second. IR drop 0.38% (VDD) and
0.31% (VSS); mutants 28 of 30 with 2 proved equivalent (93.3%), and 18 of 20.

Run 67: whole-run power
-----------------------

``signoff run signoff/bindura_1v2_run.toml --only power`` on the layout of run 63, as run 54:
``power_mw=91.062``, with 73.45 mW in the pads, so the core takes 17.61 mW over the whole run
(sequential 9.81, clock network 4.95, combinational 1.67, SRAMs 1.18 mW), against 41.6 mW for
1.1 (run 26), 57.7% lower.

Run 68: proofs, trial and enable paths on the new RTL and layout
----------------------------------------------------------------

On commit 1b2e564 with the layout of run 63: ``make r12-proof-fifo_ready`` passed (survivor 1,
the write-ready register of the TX FIFO without reset, changes no output), and the bad patches
of fifo_ready and txn_timeout failed as they must (``DONE (FAIL, rc=2)``); the proofs of 102
and 94 were not run again (undecided at 30 and 25 minutes in run 55). ``make
r12-reset-open-trial`` on the sources without ``gating/reset_zero.patch`` passed its twelve
bench runs and ended in exit 2 on the proof, as in run 51, so the target fails as the listed
miss it is. ``make r12-enable-paths`` found all 305 gate enables and every recovery and removal
path positive in every mode at slow and fast (func: enable setup +6.353 ns at slow, enable hold
+0.173 ns at fast, recovery +5.122 ns, removal +0.250 ns at fast).

Run 69: CI on the new 1.2
-------------------------

``.ci/run`` on a clean clone of commit 59515b1 with an empty HOME passed in 16 minutes 44
seconds, started at 23:35 while the release run's 1.2 DRC ran its last single-threaded rules.
The 1.2 proof was EQUIVALENT and each of its three bad inputs ended in exit 2, and the 1.0
netlist and placed DEF matched their digests. Commits after 59515b1 change documents and run
records only.

Runs 70 and 71: shared layout reading, and CI
---------------------------------------------

Commit ac3e9ef removes two repetitions that this release had added: ``scripts/host_output_branch.tcl``
read its DEF and took its bad-input hook exactly as ``scripts/gating_coverage.tcl`` does, and
``flow/backend.mk`` switched the input of global routing per release as the Makefile switches that
of detailed placement. Both checks now source ``scripts/read_layout.tcl``, and both inputs are set in
one block of the Makefile. No stage input changed: ``make gds`` and ``make r12-gds`` rebuilt nothing
(final DEFs 117401af... and edb02cab...), and on the released 1.2 layout ``gating-coverage`` and
``host-output-branch`` passed and their bad inputs failed with the same lines as in run 65 (run 70). ``make
r12-stage-bench-sim`` ran the twelve bench runs on the released 1.2 RTL in the four-state simulator:
eleven ended in BENCH PASS and reset_lanes failed its LINK_DOWNS collision sweep with 26 errors
(``slip at 151189.150 ns and request edge at 151191.020 ns, planned 151189.020``), as on 1.1 and
on the first gated RTL in run 31; the target fails on every run because of the closing warning
line, as before.
``.ci/run`` on a clean clone of ac3e9ef with an empty HOME passed in 16 minutes 56 seconds on
an otherwise idle machine, with the proof of 1.2 against 1.1 EQUIVALENT and each bad input ending
in exit 2 (run 71). Commits after ac3e9ef change documents, run records and the wording of a
project row in ``signoff/pending``.

Before and after
----------------

1.2 as released: the layout of run 63 (final DEF sha256 edb02cab...), figures from runs 64, 65,
66 and 67. The layout of run 48 (final DEF 935fabbf..., the release run of run 56) had core power
21.58 mW on the window, 18.58 mW over the run, coverage 75.7% in core_clk, 30,681 cells and
809,192 um^2, setup +0.947 ns and hold +0.098 ns, insertion 2.521 / 1.654 / 1.155 ns and skew
0.316 / 0.213 / 0.152 ns, hold buffers 2.23% and IR drop 0.39%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1
     - 1.2
   * - core power, typical, busy window
     - 43.70 mW (run 32)
     - 20.62 mW (run 64), 52.8% lower
   * - sequential, clock network, combinational, SRAMs
     - 28.68, 9.68, 3.04, 2.30 mW
     - 11.07, 5.15, 2.09, 2.30 mW
   * - core power, typical, whole run
     - 41.6 mW (run 26)
     - 17.61 mW (run 67), 57.7% lower
   * - gating coverage, core_clk / rx_clk / hi_clk / spi_sclk / refclk
     - 4.0% / 0 / 0 / 0 / 0
     - 79.5% / 67.7% / 89.0% / 69.0% / 0
   * - cells (synthesis) and standard cell area
     - 41,384 and 876,036 um^2
     - 30,322 and 807,790 um^2
   * - setup slack at slow, func / shift / capture
     - +0.908 / +8.352 / +8.352 ns
     - +0.895 / +7.632 / +7.632 ns
   * - hold slack at fast, func / shift / capture
     - +0.061 ns in each
     - +0.086 ns in each
   * - core_clk insertion and skew, slow / typical / fast
     - 2.245 / 1.461 / 1.033 ns and 0.237 / 0.149 / 0.110 ns
     - 2.448 / 1.605 / 1.122 ns and 0.370 / 0.245 / 0.166 ns
   * - host output registers: leaves and parents, spread at slow
     - 7 and 5 (1.0's tree), 0.061 ns
     - 3 and 1, 0.023 ns
   * - hold buffer area
     - 1.63%
     - 2.32%
   * - static IR drop, worst rail
     - 0.73%
     - 0.38%
   * - DRC, LVS
     - clean, LVS passes
     - clean with the kit's extra rules (run 65), LVS passes (runs 65 and 66)

Not run: the four-state simulator on the whole 1.2 bench after the first trial, a proof of
mutant survivor 2 and an analysis of the router proof's trace for survivor 94 (run 55), and
capture mode in simulation, as for 1.0.
