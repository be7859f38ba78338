# Bindura-SRIO

Bindura-SRIO is a Serial RapidIO endpoint bridge built as one IHP SG13G2 chip. A host talks to
it over two 16-bit double-data-rate streams, and the link side drives one 1.25 Gbaud lane
through an external serializer (8b/10b, two code groups per 62.5 MHz cycle). The bridge keeps
a 31-packet retry window with packet-retry and not-accepted recovery, orders outbound packets
over four priorities, routes inbound packets by destination ID into four host queues, matches
responses to host tags, and has an SPI register port. The core runs at 100 MHz at the slow
corner (1.08 V, 125 C) with eight SRAMs and 96 pads, and is signed off flat as the level
`bindura`.

Revision 1.1 adds the LINK_DOWNS register (link losses since reset, at SPI address 0x0007)
as an ECO on the routed release 1.0 database, with 40 clusters of spare cells for later
metal-only changes (specification, ECO). Release 1.2 gates the core's clocks for power: a new
layout with 1.1's function and register interface on 1.0's floorplan and pins, 273 clock
gates written in the RTL beside the 32 that synthesis infers, and under half the core power of
1.1 on the workload's busy window (specification, Release 1.2). Release 1.3 repairs faults of 1.2
seen at the ports, in the transmit order, the receive path, the transaction table, the counters and
the hi reset, and times the scan enable in capture mode: a new layout on 1.2's design, floorplan
and pins, with 1.2's register interface (specification, Release 1.3). Release 1.4 counts every host
frame that a hi reset drops in HOST_FRAME_ERRORS, also one that the host starts inside the reset: a
new layout on 1.3's design, floorplan and pins (specification, Release 1.4).

![Routed chip, release 1.0](doc/images/routed.png) ![Revision 1.1 change and spare cells](doc/images/eco_1v1.png) ![Routed chip, release 1.2](doc/images/routed_1v2.png) ![Routed chip, release 1.3](doc/images/routed_1v3.png) ![Routed chip, release 1.4](doc/images/routed_1v4.png)

The first picture shows the routed release 1.0 with its signal wires: the pad ring in the
inherited order, the L-shaped core with the monitor's notch at the north-east, the inbound
buffer SRAMs on the north edge of the west arm, the staging and transaction table SRAMs on the
south edge, and the retry buffer under the notch (`make readme-picture`). The second shows
revision 1.1's cells: the change beside the register file in green and the spare clusters in
yellow (`make eco-readme-picture`). The third shows the routed release 1.2, with the same pads,
SRAMs and notch and a smaller core of logic (`make r12-readme-picture`), and the fourth and fifth
the routed releases 1.3 and 1.4 on the same floorplan (`make r13-readme-picture`,
`make r14-readme-picture`).

**Sign-off: SIGNOFF PASS for release 1.0 and revision 1.1** from `make signoff` run once, as one
command, on a clean checkout of commit 18bc14f with an empty build folder and an empty HOME
(runs/ run 26, the release run). It rebuilt the 1.0 layout unchanged (final DEF sha256
117401af..., as in runs 12, 13, 16 and 20), made the 1.1 layout from it by the ECO stage
(final DEF sha256 51ae10d6...), passed the whole sign-off run of each configuration
(`signoff/bindura.toml`, `signoff/bindura_eco.toml`) with their recorded figures, the 1.1
frozen check against the 1.0 database and its ECO goals, and then every own check on both
layouts, with every bad input failing as expected. `signoff run --release` passed on the 1.1
configuration with nothing pending on the same 1.1 layout (run 27, commit 634edcb), and on 1.0
earlier (runs 15 and 21). Commits after 18bc14f change documents and run records, and write the
scan chain tracing and the 1.1 bench's build once instead of twice; on those the ECO stage
rebuilt the same 1.1 final DEF and the own checks, the 1.1 bench and its bad inputs gave the
same results (run 29), and the sign-off command was not run again. Release 1.2's commits leave
both layouts as they were: its release runs rebuilt them with their digests unchanged, and both
passed sign-off again in runs 56 and 65. The RTL is frozen (specification, RTL freeze); revision
1.1 changes it only through `eco/rtl.patch`, and release 1.2 through `gating/rtl.patch` and
`gating/reset_zero.patch` on top.

**Release 1.2: SIGNOFF PASS.** The release run, `make signoff` on a clean checkout of commit
ec213c5 with an empty build folder and an empty HOME (runs/ run 65, 20:41 to 23:50, THREADS=8),
rebuilt all three layouts, with the released digests of 1.0 and 1.1 unchanged and the 1.2 layout
of commit 7042dbb (final DEF sha256 edb02cab...), and gave SIGNOFF PASS for 1.0, 1.1 and 1.2
(`signoff/bindura_1v2.toml`: 30 checks passed, DRC with the kit's extra rules, the rtl check,
the frozen ports, pins, pin order and outline against 1.0, the power window's goal and the
recorded figures among them). Every own check of the three layouts, both benches, the proof of
1.2 against 1.1 and of the routed netlist against the 1.2 RTL passed there, and every bad input
failed. `signoff run --release` passed on the 1.2 configuration with nothing open on the same
layout (run 66). This layout gates the four register groups with a non-zero reset value, which
the earlier 1.2 layout (commit e58d307, release run 56) left clocked, and holds the 18 host
output registers under one parent net of the tree. Core power on the busy window is 20.62 mW
against 1.1's 43.70 mW (52.8% lower, goal 30.59 mW). Commits after ec213c5 change documents,
run records, the clock report and the picture, and commit ac3e9ef moves two own checks' reading
of the layout into `scripts/read_layout.tcl` and the 1.2 stage-input switch into the Makefile;
none reaches a stage, a constraint, the RTL or a sign-off configuration. On ac3e9ef the 1.0 and
1.2 layouts rebuilt nothing, the two checks and their bad inputs gave the same results (run 70),
and CI passed (run 71); `make signoff` was not run again. The four-state bench on the released 1.2 RTL
(`make r12-stage-bench-sim`, run 70) passes 11 of 12 runs, as listed in `signoff/pending`.

**Release 1.3: SIGNOFF PASS.** The release run, `make r13-signoff` on a clean clone of commit
fd283aa with an empty build folder and an empty HOME, THREADS=8 (runs/ run 78, 19:32 to 21:11),
rebuilt 1.0, 1.1 and 1.2 with all seven released digests OK, built the 1.3 layout (final DEF
sha256 2171374e..., the same at THREADS=4, run 75), read its views back, and gave SIGNOFF PASS for
`signoff/bindura_1v3.toml`: 30 checks passed, among them DRC with the kit's extra rules (863
rules, nothing counted), LVS, rtl, crossings with the new hi frame count, frozen against 1.0,
slack in every mode with the scan enable timed in capture, goals (the core power window and the
inbound_rate goals) and record. The lock check reads N/A in a clone without the lock's folder and
passes in the project (`signoff lock`). Every 1.3 own check passed there, the gating coverage
check with its hi_clk bar then at 88%, and every bad input failed; against the 89% target the
gating coverage check fails (run 95, open below). The bench phases failed on the 1.2 RTL as
listed, and the routed netlist is proved equal to the 1.3 RTL. A first attempt stopped at the digest check for want of the 1.1 netlist, and the
same build went on at commit 1e5325a, which adds it to the target. Commit a9dd4a6 then added two
bench phases for mutant survivors. On that bench, bench, coverage, gatesim and mutants pass
(run 79, 28 of 30 and 18 of 20). `signoff run --release` on the same layout and final bench, commit
57cd5d3, passed with nothing open (run 82, 30 checks; its DRC leaves the kit's extra rules out at
this size, which run 78 ran). `make signoff` over all
four releases was not run this session either. The whole sign-off of 1.0, 1.1 and 1.2 stands from
run 65 on the same layouts, with their bench and the new inbound_rate goals judged again in
run 72 and their own insertion and skew figures from run 73.

**Release 1.4: SIGNOFF PASS.** The release run, `make r14-signoff` on a clean clone of commit
01158f5 with an empty build folder and an empty HOME, THREADS=8 (runs/ run 91, 03:03 to 06:03, with
CI beside it for its first 73 minutes), rebuilt 1.0, 1.1, 1.2 and 1.3 with all nine released digests
OK (1.3's netlist and final DEF among them), built the 1.4 layout (final DEF sha256 5760f6aa..., the
same as in runs 87 to 90), read its views back, and ran `signoff/bindura_1v4.toml` whole:
SIGNOFF PASS, 30 checks passed, among them DRC with the kit's extra rules (863 rules, nothing
counted), LVS, rtl, crossings with the hi lane's two counts, frozen against 1.0, slack and clocks
in every mode, gatesim 24 of 24, mutants (27 of 30 and 18 of 20), goals (core power 21.25 mW, the
inbound_rate goals) and record. The lock check reads N/A in a clone without the lock's folder.
Every 1.4 own check passed there, the gating coverage check with its hi_clk bar then at 87%, and every bad input failed; against
the 89% target the gating coverage check fails (run 95, open below). The 1.4 bench phase
failed on the 1.3 RTL with its listed line (16 of 16 resets) while the other eleven runs passed,
and the routed netlist is proved equal to the 1.4 RTL. Commits after 01158f5 change documents, run
records, the clock report and the picture, except 4689f98, which moves the queries that the host
output branch and leaves stages share into `flow/host_tree.tcl`; those stages of 1.2, 1.3 and 1.4
then wrote databases of the same content, so every final DEF stands (run 94). CI, which stops before
those stages, was not run on it. `make signoff` over all five releases was not run; the
whole sign-off of 1.0 to 1.3 stands from runs 65 and 78 on the same layouts.

## Targets and results

Figures of 1.4 from runs 87, 89, 90 and 91 on the layout of commit 773c431 (final DEF sha256
5760f6aa..., rebuilt the same in the release run, run 91), unless a cell says otherwise. Figures of
1.3 from runs 74, 75, 78 and 79 on the layout of commit 5f687b8 (final DEF sha256
2171374e...). The gating coverage of 1.3 and 1.4 is from run 95 (commit cb1cbed) on the same two layouts.
Figures of 1.0 and 1.1 from run 26 (`make signoff` on a clean checkout of commit 18bc14f), and of 1.2 from runs 64 to 66 on the layout of commit 7042dbb (final DEF sha256 edb02cab...; recorded
and own-script figures from run 64, sign-off figures from the release run, run 65, `make signoff`
on commit ec213c5, and run 66, `signoff run --release`), unless a row says otherwise. The 1.0 figures equal those of run 20 (commit 77108ac). Rows marked "own script" come
from the project's checks in the same run (runs/ records 012 and 015). The insertion and skew rows
come from `make clock-insertion` on each corner's hand-off SPEF of the three released layouts,
rebuilt with the same final DEF digests (run 73). The layout tool reads func setup within 0.1 ns of sign-off (runs/
record 006).

| target | specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | state |
|---|---|---|---|---|---|---|---|
| core clock | 100 MHz at slow | sign-off slack passes in every mode and corner: func setup +0.908 ns (SPI_MISO), worst hold +0.061 ns (fast, ib1 write data into its SRAM) | the same: +0.908 ns and +0.061 ns | func setup +0.895 ns (HI_DATA[15] into the host input lane), worst hold +0.086 ns (fast, transaction table read enable into its SRAM) | func setup +0.908 ns (SPI_MISO), worst hold +0.092 ns (fast) | func setup +0.932 ns, worst hold +0.076 ns (fast) | met |
| test modes | scan shift 25 MHz, capture | slack passes in shift and capture at every corner | the same | the same | the same, with the scan enable timed in capture from its pad (worst +18.37 ns setup, +2.52 ns hold at slow, own script) | the same as 1.3, scan enable worst +14.92 ns setup, +2.21 ns hold at slow over 8,767 pins (own script) | met |
| size | 38,205 logic cells at DESCRIPTORS = 16 (specification, Sizing) | 38,339 cells without buffers and ties (sign-off size check), under its 64,000 ceiling | 38,480 in the synthesis of the 1.1 RTL; the layout holds 1.0's cells and 499 more | 28,846 logic cells (sign-off size check), 30,322 synthesized (sign-off figure): the gates replace 1.1's enable multiplexers | 31,439 logic cells (sign-off size check), 33,148 synthesized | 31,674 logic cells (sign-off size check), 33,299 synthesized | met against the corrected plan |
| ECO change (specification, ECO) | at most 500 cells added, none removed, resized or moved, at most 300 nets routed again | - | 499 added (57 change, 2 leaf buffers, 440 spare), 0 removed, resized or moved, 231 nets routed again (sign-off frozen and goals) | - (new layout) | - (new layout) | - (new layout) | met |
| ECO timing | no worse than 1.0 by more than 20 ps | - | func setup slow +0.908, hold slow +0.264, hold fast +0.061 in every mode (sign-off goals) | - | - | - | met |
| throughput out | 3.2 core cycles per word or less | 3.2000 (bench run workload) | 3.2000 | 3.2000 | 3.2000 | 3.2000 | met |
| throughput in | 3.2 core cycles per word or less; back-to-back priority-0 requests into one queue at most 3.2 with no retry (inbound_rate goals) | 3.2000 (workload); 3.1995 and 0 retries (inbound_rate; sign-off goals, run 72) | the same (run 72) | the same (run 72) | 3.2000; 3.1995 and 0 retries (inbound_rate goals) | 3.2000; 3.1995 and 0 retries (inbound_rate goals) | met |
| CORE_CLK insertion | 3.5 ns or less from the pad, each corner | 2.332 / 1.472 / 1.008 ns at slow / typical / fast (own script) | 2.333 / 1.472 / 1.008 ns (own script) | 2.537 / 1.615 / 1.095 ns (own script) | 2.535 / 1.615 / 1.097 ns (own script) | 2.618 / 1.662 / 1.129 ns (own script) | met |
| clock skew | 0.6 ns or less, flops and eight SRAM clock pins | 0.253 / 0.153 / 0.109 ns over 6,461 pins (own script) | 0.253 / 0.153 / 0.109 ns over 6,470 pins (own script) | 0.392 / 0.251 / 0.165 ns over 6,471 pins, gated or not (own script) | 0.339 / 0.220 / 0.146 ns over 6,784 pins (own script) | 0.364 / 0.212 / 0.132 ns over 6,805 pins (own script) | met |
| clock transition | 0.5 ns on every clock path | worst 0.384 ns at slow (REFCLK tree), every mode and corner (own script) | the same | worst 0.416 ns at slow (REFCLK tree), gates included (own script) | worst 0.442 ns at slow (REFCLK tree), gates included (own script) | worst 0.419 ns at slow (REFCLK tree), gates included (own script); sign-off's 150 ps at typical at every register clock pin | met |
| port register skew | sign-off's clocks check | passes for every clock at every corner | the same | passes for every clock at every corner | passes for every clock at every corner | passes for every clock at every corner | met |
| hold buffers | under 8% of cell area | 1.64% (1,042 cells, own script) | 1.63% (own script) | 2.32% (1,513 cells, own script) | 2.24% (1,491 cells, own script) | 2.07% (1,401 cells, own script) | met |
| receive, transmit, host, SPI budgets | as the interface's windows | sign-off slack and sdc pass | the same | sign-off slack and sdc pass | sign-off slack and sdc pass | sign-off slack and sdc pass | met |
| outputs | drive 10 pF | set_load 10 pF; sign-off electrical passes | the same | sign-off electrical passes | sign-off electrical passes | sign-off electrical passes | met |
| die | at most 6,708,100 um2 (outline goal) | 6,708,100 um2, 2590 um square, set by the pad ring | unchanged (frozen outline) | unchanged (frozen outline, ports, pins and pin order against 1.0) | unchanged (frozen outline, ports, pins and pin order against 1.0) | unchanged (frozen outline, ports, pins and pin order against 1.0) | met |
| static IR drop | 3% or less per rail | VDD 0.73%, VSS 0.59% (sign-off ir) | VDD 0.73%, VSS 0.59% | 0.38% on the worst rail (sign-off ir) | 0.38% on the worst rail (sign-off ir) | 0.39% on the worst rail (sign-off ir) | met |
| power | reported | 115.2 mW, typical corner, bench workload (estimate) | 115.0 mW (estimate; the 1.1 workload also reads the new register) | 103.6 mW on the busy window (estimate) | 104.1 mW on the busy window (estimate) | 104.3 mW on the busy window (estimate) | reported |
| DRC, LVS | clean, no waiver | DRC with the kit's extra rules counts nothing (997 bond pad edge markers inside the kit's pad cells are not counted); density passes; LVS passes | the same | DRC with the kit's extra rules counts nothing (run 65; 997 pad markers not counted as for 1.0); LVS passes (runs 65 and 66) | DRC with the kit's extra rules counts nothing (997 pad markers not counted); LVS passes | DRC with the kit's extra rules counts nothing (863 rules; 997 pad markers not counted); LVS passes (run 91) | met |
| mutants | sign-off's bars | 27 of 30 all, 18 of 20 control | 28 of 30 all, 18 of 20 control | 28 of 30 all (2 more proved equivalent), 18 of 20 control | 28 of 30 all (2 more proved equivalent), 18 of 20 control (run 79; survivors 1, 3, 94 and 102, as on 1.2) | 27 of 30 all, 18 of 20 control (run 91; survivors 1, 3 and 24, and 94 and 102) | met |
| core power, busy window (specification, Release 1.2) | at least 30% below 1.1's 43.70 mW, so 30.59 mW or less (typical corner, power_mw less pad_power_mw) | - | 43.70 mW (run 32, power only) | 20.62 mW, 52.8% lower (sign-off goal; estimate); over the whole run 17.61 mW against 41.6 mW, 57.7% lower (run 67) | 21.06 mW, 51.8% below 1.1 (sign-off goal; estimate) | 21.25 mW, 51.4% below 1.1 (sign-off goal; estimate) | met |
| gating coverage (specification, Release 1.2) | core_clk 79%, rx_clk 67%, hi_clk 89%, spi_sclk 69% | 3.2% (SRAM read data only) | the same | 79.5%, 67.7%, 89.0%, 69.0% (own script) | 80.0%, 67.7%, 88.3%, 69.0% (own script, run 95): hi_clk missed, five hi_clk flops of the repairs not behind a gate | 79.7%, 67.7%, 87.1%, 69.0% (own script, run 95): hi_clk missed, nine more hi_clk flops not behind a gate | met for 1.2; hi_clk missed for 1.3 and 1.4 (listed in `signoff/pending`) |
| host output registers on one clock branch | HO_DATA, HO_FRAME and the HO_CLK flop together | 7 leaves of 5 parents, 0.061 ns apart at slow; HO_DATA[0] and HO_DATA[15] on other branches | the same | 3 leaves under one parent net, 2.358 to 2.381 ns at slow (0.023 ns apart; own check host_output_branch and the clock report); sign-off hold on HO_DATA and HO_FRAME passes | 3 leaves under one parent net, 2.439 to 2.499 ns at slow (0.060 ns apart; own check and clock report); sign-off hold on HO_DATA and HO_FRAME passes | 3 leaves under one parent net (own check); two leaves moved whole under it before the branch stage, which then moves nothing | met |

## What is closed and what is open

Closed: the specification, interface, integration notes (pad list generated from the layout,
constraints hand-over, clock reports of 1.0 and 1.1, the monitor's notch, revision 1.1),
design review (findings I1 to I14 on the implementation, E1 to E7 on the 1.1 ECO), release
notes for 1.0 and 1.1, two Murphi models of the link rules, the RTL at
full size, the self-checking testbench (twelve runs, coverage 98.6% of lines and 97.9% of
branches), constraints for the three modes with a clock transition limit, the crossing list
with bench assertions behind its two written reasons, and the layout flow to a routed, filled
GDS with seal ring, hand-off views and their read-back (`make views-check`). The project's
own checks run under `make signoff` and each fails on its bad input: start-up X check in
four states, scan shift through all 16 chains, hold buffer area, insertion and skew at each
corner, clock transitions in every mode and corner, floorplan and utilization, the monitor's
notch on the final DEF, the pad tables against the final layout, the SPI crossing
assertions, and the views' read-back. In run 26 all of them passed on both layouts and every
bad input failed as expected (runs/ records 012 and 015).

Closed for revision 1.1: the RTL and testbench patches (`eco/`), the ECO stage on the 1.0 final
database (`flow/eco_change.tcl`: the change, two leaf buffers, the scan chain, 40 spare
clusters, incremental routing), fill, GDS and views of 1.1, the 1.1 sign-off configuration with
its frozen check and ECO goals, the bench checks of LINK_DOWNS, each seen to fail on the 1.0 RTL
or on a bad counter (`make eco-bench-bad`), and the ECO sections of the specification, the
interface, the integration notes and the release notes. The metal fill is measured in the timing beside sign-off
(runs/ record 007), because sign-off's extraction cannot see it.

Closed for release 1.2: the plan and its review (specification, Clock gating and Release 1.2;
design review C1 to C5 and G1 to G11), the inference trial (`make gating-inference`), the RTL
patches (`gating/rtl.patch`, and `gating/reset_zero.patch` for the four groups with a non-zero
reset value) and their proof against 1.1 with three bad inputs (`make r12-proof`,
`make r12-proof-bad`), the enable-rate analysis (`make r12-gating-analysis`), the 1.2 flow with
its spare, host output and reset tree stages before detailed placement and its host output
branch stage after the tree (`gating/gating.mk`, `flow/spares.tcl`, `flow/host_output.tcl`,
`flow/reset_tree.tcl`, `flow/host_branch.tcl`), its layout, views and clock report
(`doc/clock_report_1v2.txt`), the gating coverage and host output branch checks and every own
check on it, the released digests of 1.0 and 1.1 (`signoff/released.sha256`, seen to fail on a
changed stage), the 1.2 sections of the integration and release notes, and the sign-off of 1.2:
SIGNOFF PASS in the release run (run 65) and under `signoff run --release` (run 66).

Closed for release 1.3: the RTL repairs (`repair/rtl.patch`) of the faults seen at the ports of 1.2
(specification, Release 1.3; design review P1 to P6) with a bench phase for each in the existing
runs (`repair/tb.patch`), each seen to fail on the 1.2 RTL with its listed line
(`make r13-bench-base`, `repair/failures.txt`) and to pass on 1.3 (`make r13-bench`); the interface,
specification, integration and release notes stating the 1.3 rules; the own insertion and skew
check on each corner's hand-off SPEF, which fails without one (P7); the scan enable timed in
capture mode with its own check and bad input (P8); the 1.3 flow (`repair/repair.mk`, with the
host output branch stage's clock pin swap), its layout, views, clock report
(`doc/clock_report_1v3.txt`) and picture, every own check on it but gating coverage, the new
crossing of the hi frame count, and the released digests of 1.2 beside those of 1.0 and 1.1. The inbound_rate figures are
sign-off goals (run 72), and the interface and specification carry the corrections and additions
to the transactions window, host output latency, reserved room, CRC-5 answer, link time-out, word
slots, port status, code errors, routing order, time-out writes, buffer status and resets. No
earlier ECO or metal-change script is retired by 1.3: `eco/` still builds revision 1.1, in
`make signoff` and in CI.

Closed for release 1.4: the RTL patch (`hi_reset/rtl.patch`) that counts every frame a hi reset
drops (specification, Release 1.4; design review F1, and H1 to H7 from the review of its plan), its
bench phase in the spi run (`hi_reset/tb.patch`), seen to fail on the 1.3 RTL with its listed line
(`make r14-bench-base`, `hi_reset/failures.txt`) and to pass on 1.4 (`make r14-bench`); the
interface, specification, integration and release notes stating the 1.4 rules; the 1.4 flow
(`hi_reset/hi_reset.mk`, with the host output leaves stage `flow/host_leaves.tcl` before the branch
stage), its layout, views, clock report (`doc/clock_report_1v4.txt`) and picture, every own check on
it but gating coverage, the crossing list of the hi lane's two counts, and the released digests of
1.3 beside those of 1.0 to 1.2. No earlier ECO or metal-change script is retired by 1.4.

Open:

- `signoff/pending` holds three rows of the project's own, each with its figure: two for release
  1.2 (`own:r12_*`) and the gating coverage miss of 1.3 and 1.4 (`own:gating_coverage:hi_clk`);
  sign-off prints them and judges nothing under them, and no sign-off item is pending.
- Releases 1.3 and 1.4 miss the hi_clk gating coverage target of 89% (specification, Release 1.2,
  Targets): 88.3% (576 of 652 flops) on 1.3 and 87.1% (576 of 661) on 1.4, because the flops that
  their hi lane repairs add (five in 1.3, nine more in 1.4) are not behind a gate.
  `make r13-own-checks` and `make r14-own-checks` run the check against 89% and fail there, with
  every other own check run to its end and passing (make -k, run 95). The 1.3 and 1.4 sign-off
  run targets test that exit, so `make r13-signoff`, `make r14-signoff` and `make signoff` now end
  in failure on this miss; none of the three was run after the change. The other three domains
  meet their targets, and core power, which the targets serve, is met (21.06 and 21.25 mW against
  30.59 mW).
- `make r12-reset-open-trial` fails, a listed miss: gates held open while the reset is low,
  the first way tried for the four groups with a non-zero reset value, pass the bench, but the
  proof against 1.1 register by register finds their data pins unequal under an active clear
  (run 51). Release 1.2 gates those groups with registers that reset to zero instead (run 62).
- 1.2 mutant survivors 1, 3, 94 and 102 (run 63; the same four mutations as survivors 0, 2, 94
  and 102 of the earlier 1.2 draw): 1 is proved to change no output on the 1.2 RTL
  (`make r12-proof-fifo_ready`, run 68); the proofs of 102 and 94 (`make r12-proof-txn_timeout`,
  `make r12-proof-router_match_slot`), with the units' scan enable held low, were undecided at
  their 30- and 25-minute limits and stop at 30 minutes and fail, listed misses (a first router
  miter with the scan enable free failed from that alone; record 016, run 55, on the earlier 1.2
  RTL, not run again); 3 has no proof.
- In the four-state simulator the 1.1 bench's reset_lanes run fails on 1.1 and 1.2 alike, and
  `make bench-sim` counts every run as failed because of the simulator's closing line (release
  notes, Release 1.2; the bench is locked).
- Mutant survivor 13, the host ingress write stall: it changes only when host ingress reads
  its crossing, and at the specified clocks (HI_CLK 50 MHz, core 100 MHz) it matches the design
  at every pin in every bench run. It posts frames late only with a host clock about 5% fast,
  so no check that the specification supports catches it (runs/ record 014). The other four
  survivors of the sign-off mutant check (0, 32, 93, 101) are proved to change no output
  (`make proof-NAME`, records 008 and 013); the match slot proof (93) takes the router's own
  assertions as assumptions. The sign-off pending list cannot hold these, since the mutant
  check passes. The 1.1 mutant draw leaves the same survivors but 32 (0, 13, 93, 101).
- 1.1 bench: the write-and-loss collision is checked from the pins, assuming a read and a
  write whose request edges meet are served in the same core cycle; the one-cycle delay of the
  count after STATUS bit 0 clears is not checked on its own; the loss in reset_min's test-mode
  reset is not read; and the bench's transaction model is stricter than the specification
  around a core reset, so the new reads in reset_min sit inside existing waits (release
  notes, Revision 1.1).
- The spare cells hold no flop (specification, Spare cells), and they stand in the sign-off
  configuration as a comment, since the structure check fails an allowance that matches no
  finding.
- The SPI read data assertion runs in `make bench` only, because the sign-off design check
  refuses a bind into the design.
- The core has no signal for the monitor yet (integration notes, Known limits).
- `tools/unit_sizes.tcl` (the unit size table behind the specification's Sizing section)
  repeats the library and policy set-up of `tools/synth.tcl` instead of sharing it; folding
  them would change the synthesis script after the release run, so it was left as written.
- `scripts/clock_slew.tcl` and `scripts/clock_insertion.tcl` still set up their corner on their
  own (the clock report and the enable path report share `scripts/corner_layout.tcl`), because
  their parasitics and bad-input hooks differ and they run in `make signoff`.
- `signoff/bindura_1v2_run.toml` repeats the files of `signoff/bindura_1v2.toml`, because an
  included [power] window cannot be overridden.
- `formal/r12_*.sby` repeat the scripts of the 1.0 proofs with the 1.2 files, multiclock, the gate
  model and the scan enable tie added, instead of deriving them from the 1.0 scripts.
- `make r12-gating-analysis` pairs the 1.2 flops with the 1.1 window run's power by register
  name. In its last run (run 64) 3,795 flops found no partner and counted no power, so its
  expected saving read 7.5 mW against the 18.2 mW of the specification's table, which was made
  earlier from the same script; the cause (most likely names changed by the packed storage
  arrays) was not traced. The table stands as the plan, and the measured saving is sign-off's
  (run 65).
- `flow/host_output.tcl`, `scripts/host_output_branch.tcl` and the clock report each find the 18
  host output registers by the same name pattern as `flow/host_tree.tcl`, which the branch and
  leaves stages share, so the pattern is written out four times.
- `hi_reset/hi_reset.mk` repeats the target list of `repair/repair.mk` for 1.4 instead of both
  coming from one make macro; folding them would change the 1.3 include after its release run.
- `formal/kit_gate.v` models the kit's clock gate from its function (a latch open while the
  clock is low, and an AND), not from the kit's own simulation model.
- 1.4 mutant draw (run 91): survivors 1, 3, 94 and 102 are the mutations that survive on 1.2 and 1.3.
  Survivor 24 is new: the RESET_N input of the hi domain's RESET_N synchronizer's test bypass stuck
  at 0, which holds the hi lane's counts, start flop, ready copy and taking flop in reset while
  TEST_MODE is 1. With TEST_MODE at 0 the bypass multiplexer does not read that input, and
  TEST_MODE is static (interface, Pins), so no bench run that the specification supports can see
  it; the same fault in the netlist would stop those flops in their scan chains, which the scan
  shift check reads. This rests on reasoning; no proof was run.
- 1.3 mutant draw: survivors 1, 3, 94 and 102 are the mutations that survive on 1.2 (above), and
  their 1.2 proofs were not run on 1.3. The first draw on the 1.3 bench also left 91 (a commit
  write allowed in the cycle of an allocation write) and 100 (a match on a damaged entry while a
  failure report waits raising a second report); two phases of the 1.3 bench now catch them
  (retry and murphi runs, run 79). The murphi phase depends on timing: its parity injection must
  land between two report writes, and only the default seed was tried.
- 1.3 and 1.4 receive path: with the transmit side unable to send acknowledgements while the receiver
  runs (a refclk soft reset alone), decisions stop and the receive crossing can still overflow;
  the packet then gets packet-not-accepted (cause 4) and the link recovers at the partner's next
  link-request, which arrives intact.
- 1.3 and 1.4 transaction table: a real SRAM parity error on a DELIVER entry read by the sweep gives a
  parity failure frame on top of the delivered response (injected errors are kept off those
  writes); a request cut by a requeue before its end counts as sent.
- 1.3 bench phases: the case of many time-outs (80 NREADs, 30 responses) is reproduced at this
  descriptor count with six reports held behind request frames instead; the response-order phase
  caught 2 of 15 responses on 1.2, so a design with other timing may give fewer hits; only one of
  twelve bad CRC-16 trials showed the acknowledgement order fault on 1.2; the write after RESET_N
  fails 1.2 at 115 cycles but not at 166; the request-rate phase checks a rate relative to its own
  start, not an absolute one; cancelled packets are cancelled after 4 or 5 of 7 slots only; a hi
  frame started within one HI_CLK cycle of HI_READY falling may be counted or not.
- 1.4 count: the bound of nine frames in flight at a reset (4-bit counts) and the drain of the
  frames still to report rest on reasoning (specification, Release 1.4); a full crossing at a reset
  is not simulated. A frame whose every word meets a full crossing, which a host that obeys
  HI_READY should never cause, leaves the started count one ahead, and the next hi reset then
  counts one frame too many; this holds in 1.3 as well.
- 1.4 bench phase: the reset asserts on either CORE_CLK edge of a HI_CLK cycle, but the phase of the
  two clocks is fixed by the seed, and only the default seed was run; a synchronizer flop that
  resolves late cannot be shown in simulation; a response started at the fifth edge under the
  (1, 0) code, a core reset alone and a core and hi reset together under the 1.4 rules have no
  test; the phase places its frames from the HI_READY fall of the previous trial and relies on it
  repeating.
- The proof harnesses `formal/host_ingress_stall_pair.sv` and `formal/link_rx_squashed_miter.sv`
  repeat the units' port lists and the core's join of host ingress and the staging pair, so a
  change to the core's wiring would not reach the proofs by itself (the RTL is frozen).

## Using it

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the
mutants, then applies the 1.1, 1.2, 1.3 and 1.4 patches and runs the lock, design and bench checks
of those configurations, the 1.3 bench phases on the 1.2 RTL (`make r13-bench-base`) and the 1.4
phase on the 1.3 RTL (`make r14-bench-base`), each listed fault to be seen, then synthesis and the
layout through detailed placement, the floorplan check (and its planted failure), the equivalence
proof of the placed netlist against the RTL, the sign-off command's early check on the placed DEF
and the released 1.0 digests; then the same for release 1.2, with its proof against 1.1 and that
proof's three bad inputs side by side, and for releases 1.3 and 1.4. It passed in 75.6 minutes on a clean clone of cb1cbed with an empty HOME,
beside the own checks of run 95 for its first 34 minutes (runs/ run 96), and in 73.9 minutes on 644b04f
(run 97); later commits change documents, run records and the order of the 1.3 and 1.4 steps in
`make signoff`, which CI does not run. It took 72.5 minutes on 9837942, beside
the last 45 minutes of the 1.4 release run (run 93), and 69.2 minutes on 01158f5 beside the
release run (run 92); before the 1.4 steps it took 26.0 minutes on 085825e (run 80) and 26.8 on
51b1675 (run 81). Other targets:
`make bench` (all bench runs in Verilator), `make model` (the Murphi models; needs Debian's
`rumur`), `make synth`, `make dplace`, `make eco` (the routed database after the ECO stage),
`make gds` (the chip with seal ring and fill), `make fill-timing` (setup and hold with and
without the metal fill), `make views` (LEF, netlist, SDC, SPEF and Liberty), `make views-check`
(each view read back by the tool that uses it), `make picture`, `make eco-gds` and `make eco-views`
(revision 1.1's layout and views), `make eco-bench` and `make eco-bench-bad` (the 1.1 bench and
its bad inputs), `make eco-own-checks`, `make eco-clock-report`, `make r12-gds`, `make r12-views`,
`make r12-bench`, `make r12-proof`, `make r12-own-checks`, `make r12-clock-report`,
`make r12-stage-TARGET` (any 1.0 target on release 1.2), `make r12-enable-paths`,
`make r12-reset-open-trial` (fails: a listed miss), `make r12-mutant-proofs` (three proofs on the
1.2 RTL, of which only fifo_ready passes; the others stop undecided at 30 minutes), and
`make r13-gds`, `make r13-views`, `make r13-bench`, `make r13-bench-base`, `make r13-own-checks` (fails
on the gating coverage miss),
`make r13-clock-report`, `make r13-stage-TARGET` (any 1.0 target on release 1.3),
`make r13-signoff` (the released digests and the whole sign-off of 1.3 with its own checks; fails on
the gating coverage miss), and
`make r14-gds`, `make r14-views`, `make r14-bench`, `make r14-bench-base`, `make r14-own-checks` (fails
on the gating coverage miss),
`make r14-clock-report`, `make r14-stage-TARGET` (any 1.0 target on release 1.4),
`make r14-signoff` (the released digests of 1.0 to 1.3 and the whole sign-off of 1.4 with its own
checks; fails on the gating coverage miss), and `make signoff` (all five releases to GDS and
views, their digests, the whole sign-off run of 1.0 and 1.1 side by side, then of 1.2, 1.3 and 1.4, each with the project's own checks beside
it; outside CI, on an otherwise idle machine; fails on the gating coverage miss).

The project needs the installed `signoff` command, which is its sign-off, and the team's
synthesis, layout, simulation and equivalence tools, which are named only in `tools/`
(see `tools/README.rst` for versions and which tool runs each step). It also uses Verilator,
Yosys, OpenROAD, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bindura` is the chip with pads, `bindura_core` the core |
| tb/ | the top-level testbench, reference model and partner models |
| model/ | Murphi models of the link rules |
| constraints/ | one SDC per mode |
| flow/ | the layout stages, one Tcl script each, the GDS step and the hand-off views |
| tools/ | everything that names the team's tools |
| eco/ | revision 1.1: the RTL and testbench patches, the netlist change, and its make includes |
| gating/ | release 1.2: the RTL patch, its make include, the enable-rate counters and the analysis |
| repair/ | release 1.3: the RTL and bench patches, the faults that the bench phases must show on 1.2, and its make include |
| hi_reset/ | release 1.4: the RTL and bench patches, the fault that the bench phase must show on 1.3, and its make include |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the crossing list, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | the run table, a record of each run that decided something, and the sign-off record |
| tests/cases/ | test inputs written by the project |
