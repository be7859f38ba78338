# Bindura-SRIO

Bindura-SRIO is a Serial RapidIO endpoint bridge built as one IHP SG13G2 chip. A host talks to
it over two 16-bit double-data-rate streams, and the link side drives one 1.25 Gbaud lane
through an external serializer (8b/10b, two code groups per 62.5 MHz cycle). The bridge keeps
a 31-packet retry window with packet-retry and not-accepted recovery, orders outbound packets
over four priorities, routes inbound packets by destination ID into four host queues, matches
responses to host tags, and has an SPI register port. The core runs at 100 MHz at the slow
corner (1.08 V, 125 C) with eight SRAMs and 96 pads, and is signed off flat as the level
`bindura`.

![Routed chip](doc/images/routed.png)

The picture shows the routed chip with its signal wires: the pad ring in the inherited order,
the L-shaped core with the monitor's notch at the north-east, the inbound buffer SRAMs on the
north edge of the west arm, the staging and transaction table SRAMs on the south edge, and the
retry buffer under the notch. It is made by `make readme-picture`.

**Sign-off: SIGNOFF PASS** from `make signoff` run once, as one command, on a clean
checkout of commit 77108ac with an empty build folder (runs/ run 20, the release run): the
layout rebuilt, the whole sign-off run passed with its recorded figures, every own check
passed and every bad input failed as expected. The layout is that of commit 196aa0e (final DEF
unchanged), on which `signoff run --release` also passed with nothing pending (runs 15 and 21). The
RTL is frozen (specification, RTL freeze), with two changes after the freeze listed there.

## Targets and results

Figures from run 20 (`make signoff` on a clean checkout of commit 77108ac, layout of commit
196aa0e), unless a row says otherwise; runs 13, 15 and 16 gave the same sign-off figures. Rows
marked "own script" come from the project's checks in the same run (runs/ record 012). The layout tool now reads func setup within 0.1 ns of
sign-off (runs/ record 006).

| target | specification | measured | state |
|---|---|---|---|
| core clock | 100 MHz at slow | sign-off slack passes in every mode at every corner: func setup +0.908 ns (SPI_MISO), worst hold +0.061 ns (fast, ib1 write data into its SRAM) | met |
| test modes | scan shift 25 MHz, capture | sign-off slack passes in shift and capture at every corner | met |
| size | 38,205 logic cells at DESCRIPTORS = 16 (the plan's 32,000, corrected in the specification's Sizing section) | 38,339 cells without buffers and ties by the sign-off size check, under its 64,000 ceiling | met against the corrected plan |
| throughput out | 3.2 core cycles per word or less | 3.2000 (bench run workload) | met |
| throughput in | 3.2 core cycles per word or less | 3.2000 (bench run workload); 3.1995 with back-to-back priority-0 requests into one host queue and no retry (bench run inbound_rate) | met |
| CORE_CLK insertion | 3.5 ns or less from the pad, each corner | 2.244 / 1.461 / 1.033 ns at slow / typical / fast (own script) | met |
| clock skew | 0.6 ns or less, flops and eight SRAM clock pins | 0.237 / 0.149 / 0.110 ns over 6,461 pins (own script) | met |
| clock transition | 0.5 ns on every clock path (specification, Clock transitions) | worst 0.384 ns at slow (REFCLK tree), every mode and corner (own script) | met |
| port register skew | sign-off's clocks check | passes for every clock at every corner | met |
| hold buffers | under 8% of cell area | 1.64% (1,042 cells, own script) | met |
| receive, transmit, host, SPI budgets | as the interface's windows | sign-off slack and sdc checks pass; SPI inputs now on the falling SPI_SCLK edge | met |
| outputs | drive 10 pF | set_load 10 pF; sign-off electrical passes | met |
| die | at most 6,708,100 um2 (outline goal) | 6,708,100 um2, 2590 um square, set by the pad ring | met |
| static IR drop | 3% or less per rail | VDD 0.73%, VSS 0.59% (sign-off ir) | met |
| power | reported | 115.2 mW at the typical corner on the bench workload (sign-off power) | reported |
| DRC, LVS | clean, no waiver | DRC finds nothing it counts (997 bond pad edge markers inside the kit's pad cells are not counted); density passes with the notch fill cell in place; LVS passes | met |
| mutants | sign-off's bars | 27 of 30 caught over all modules, 18 of 20 in control logic | met |

## What is closed and what is open

Closed: the specification, interface, integration notes (pad list generated from the layout,
constraints hand-over, clock report, the monitor's notch), design review (findings I1 to I14
on the implementation), release notes for 1.0, two Murphi models of the link rules, the RTL at
full size, the self-checking testbench (twelve runs, coverage 98.6% of lines and 97.9% of
branches), constraints for the three modes with a clock transition limit, the crossing list
with bench assertions behind its two written reasons, and the layout flow to a routed, filled
GDS with seal ring, hand-off views and their read-back (`make views-check`). The project's
own checks run under `make signoff` and each fails on its bad input: start-up X check in
four states, scan shift through all 16 chains, hold buffer area, insertion and skew at each
corner, clock transitions in every mode and corner, floorplan and utilization, the monitor's
notch on the final DEF, the pad tables against the final layout, the SPI crossing
assertions, and the views' read-back. In run 20 all of them passed and every bad input failed
as expected (runs/ record 012). The metal fill is measured in the timing beside sign-off
(runs/ record 007), because sign-off's extraction cannot see it.

Open:

- Mutant survivor 13, the host ingress write stall: it changes only when host ingress reads
  its crossing, and at the specified clocks (HI_CLK 50 MHz, core 100 MHz) it matches the design
  at every pin in every bench run. It posts frames late only with a host clock about 5% fast,
  so no check that the specification supports catches it (runs/ record 014). The other four
  survivors of the sign-off mutant check (0, 32, 93, 101) are proved to change no output
  (`make proof-NAME`, records 008 and 013); the match slot proof (93) takes the router's own
  assertions as assumptions. The sign-off pending list cannot hold these, since the mutant
  check passes.
- The SPI read data assertion runs in `make bench` only, because the sign-off design check
  refuses a bind into the design.
- The core has no signal for the monitor yet (integration notes, Known limits).
- `tools/unit_sizes.tcl` (the unit size table behind the specification's Sizing section)
  repeats the library and policy set-up of `tools/synth.tcl` instead of sharing it; folding
  them would change the synthesis script after the release run, so it was left as written.
- The proof harnesses `formal/host_ingress_stall_pair.sv` and `formal/link_rx_squashed_miter.sv`
  repeat the units' port lists and the core's join of host ingress and the staging pair, so a
  change to the core's wiring would not reach the proofs by itself (the RTL is frozen).

## Using it

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the
mutants, then synthesis and the layout through detailed placement, the floorplan check (and
its planted failure), the equivalence proof of the placed netlist against the RTL, and the
sign-off command's early check on the placed DEF. It takes about ten minutes. Other targets:
`make bench` (all bench runs in Verilator), `make model` (the Murphi models; needs Debian's
`rumur`), `make synth`, `make dplace`, `make eco` (the routed database after the ECO stage),
`make gds` (the chip with seal ring and fill), `make fill-timing` (setup and hold with and
without the metal fill), `make views` (LEF, netlist, SDC, SPEF and Liberty), `make views-check`
(each view read back by the tool that uses it), `make picture`, and `make signoff` (everything to GDS and views, the whole sign-off
run and the project's own checks, one to two hours at THREADS=8 (64 minutes in run 16, 103 in run 20), outside CI).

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
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the crossing list, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | the run table, a record of each run that decided something, and the sign-off record |
| tests/cases/ | test inputs written by the project |
