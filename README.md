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

**Sign-off: SIGNOFF PASS.** The whole run of the sign-off command on the layout of commit
f672ce5 passed with nothing pending, at commit f91eaa6 (runs/ run 5). The RTL is frozen
(specification, RTL freeze).

## Targets and results

Figures from the layout of commit f672ce5 and the whole sign-off runs on it (runs/ run 5;
runs/signoff.csv holds the sign-off figures), unless a row says otherwise. The timing figures
are the sign-off command's; the layout tool's own reports read about 0.9 ns of setup worse.
Rows marked "own script" come from the project's checks under `make signoff` on the same
layout, listed in runs/005.

| target | specification | measured | state |
|---|---|---|---|
| core clock | 100 MHz at slow | sign-off slack passes in every mode at every corner: func setup +0.933 ns, hold +0.140 ns | met |
| test modes | scan shift 25 MHz, capture | sign-off slack passes in shift and capture at every corner | met |
| size | about 32,000 cells | 37,276 logic cells at DESCRIPTORS = 16 (runs/001, first synthesis); 41,298 cells with buffers and ties (sign-off size check) | 16% over, open |
| throughput out | 3.2 core cycles per word or less | 3.2000 (bench run workload) | met |
| throughput in | 3.2 core cycles per word or less | 3.2000 (bench run workload) | met |
| CORE_CLK insertion | 3.5 ns or less from the pad, each corner | 2.377 / 1.555 / 1.094 ns at slow / typical / fast (own script) | met |
| clock skew | 0.6 ns or less, flops and eight SRAM clock pins | 0.545 / 0.345 / 0.229 ns over 6,461 pins (own script) | met |
| port register skew | sign-off's clocks check | passes for every clock at every corner | met |
| hold buffers | under 8% of cell area | 1.32% (975 cells, own script) | met |
| receive, transmit, host, SPI budgets | as the specification's windows | sign-off slack and sdc checks pass | met |
| outputs | drive 10 pF | set_load 10 pF; sign-off electrical passes | met |
| utilization | 52% of the free L area sets the die unless the pad ring needs more | 42.5% after placement; the pad ring sets the die at 2590 um (specification, Die size) | met |
| static IR drop | 3% or less per rail | VDD 0.78%, VSS 0.63% (sign-off ir) | met |
| power | reported | 117.7 mW at the typical corner on the bench workload (sign-off power) | reported |
| DRC, LVS | clean, no waiver | DRC finds nothing it counts (997 bond pad edge markers inside the kit's pad cells are not counted); density passes with the project's own fill; LVS passes | met |

## What is closed and what is open

Closed: the specification, interface, integration and design review documents, two Murphi
models of the link rules, the whole RTL at full size (frozen, see the specification's RTL
freeze section), the self-checking testbench (eleven runs, coverage above 97% of lines and
branches, 27 of 30 mutants caught over all modules and 17 of 20 in control logic),
constraints for the three modes, the clock-domain crossing list, and the layout flow to a
routed, filled GDS with seal ring: scan, clock trees, routing, a scripted ECO stage on the
routed database, fill and the hand-off views (`make views`). The project's own checks
(start-up X check in four states, scan shift through all 16 chains, hold buffer area,
insertion and skew at each corner, clock transitions, floorplan and utilization, the
monitor's notch on the final DEF, the integration notes' pad tables against the final layout)
run under `make signoff`, and each fails on its bad input. The metal fill is measured in the
timing beside sign-off (runs/ record 007), because sign-off's extraction cannot see it.

Open: nothing is pending in signoff/pending. The cell count is above the plan even at the smallest allowed descriptor count
(no pending row, since the size check passes). Three surviving mutants were shown by
k-induction on scratch copies to be unobservable at the pins or equivalent (host_ingress
write stall, link_rx queue squash, a FIFO flag that every reset clock edge loads); three
control-logic survivors in the transaction table and inbound router remain without a test
that catches them. The crossing entries of scheme "other" (SPI read data, RESET_N into the
SPI domain) rest on their written reasons, which the check does not verify.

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
run and the project's own checks, about an hour and a quarter, outside CI).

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
