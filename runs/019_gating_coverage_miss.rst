019 Gating coverage of 1.3 and 1.4 against the 89% hi_clk target
================================================================

The specification (Release 1.2, Targets) sets the gating coverage per domain at core_clk 79%,
rx_clk 67%, hi_clk 89% and spi_sclk 69%, and releases 1.3 and 1.4 keep 1.2's targets. The 1.3
and 1.4 make includes had run the own gating coverage check with the hi_clk bar at 88% and 87%,
the figures that their layouts reached. Commit cb1cbed drops both bars, so the check of each
release reads gating.mk's bars, which are the targets. The own check lists of the two releases
run with make -k, so the other checks still run when this one fails.

Run 95: the own checks against the targets
------------------------------------------

``make THREADS=8 r13-own-checks`` and ``make THREADS=8 r14-own-checks`` on commit cb1cbed, on the
1.3 and 1.4 layouts as built (final DEF sha256 2171374e... and 5760f6aa..., nothing rebuilt),
then the gating coverage check's bad input on both placed layouts
(``make r13-stage-gating-coverage-bad``, ``make r14-stage-gating-coverage-bad``) and the check on
the 1.2 layout (``make r12-stage-gating-coverage``, final DEF edb02cab...). Both own check
targets exit 2. The gating coverage check is the only check that fails; every other own check of
each release passes (X check, scan shift, hold buffer area, insertion and skew at each corner,
clock transitions, floorplan, notch, pad list, host output branch, scan enable timing):

::

  1.3  gating coverage hi_clk: 576 of 652 flops (88.3%)
       FAIL gating_coverage hi_clk: 88.3% of the flops are gated, below 89%
       make: *** [repair/repair.mk:50: r13-own-checks] Error 2
  1.4  gating coverage hi_clk: 576 of 661 flops (87.1%)
       FAIL gating_coverage hi_clk: 87.1% of the flops are gated, below 89%
       make: *** [hi_reset/hi_reset.mk:47: r14-own-checks] Error 2

The other domains of the same runs are core_clk 5,402 of 6,754 flops (80.0%) on 1.3 and 5,402 of
6,775 (79.7%) on 1.4, rx_clk 544 of 803 (67.7%) and spi_sclk 49 of 71 (69.0%) on both, all at
or above their targets. Both bad inputs still fail as expected (core_clk 34.0% and 33.8%, below
79%).

On 1.2 the check passes, with hi_clk at 576 of 647 flops (89.0%)::

  PASS gating_coverage: every domain at or above its bar (core_clk 79 rx_clk 67 hi_clk 89 spi_sclk 69)

1.2, 1.3 and 1.4 each have 576 hi_clk flops behind a gate. The 1.3 repairs add five
hi_clk flops that are not behind a gate (the hi lane's 3-bit frame count and its 2-flop reset
synchronizer), and 1.4 nine more (the lane's start flop, its 2-flop copy of the crossing's ready,
the taking flop, the 4-bit ignored count and the started count's fourth bit). The miss is listed
in ``signoff/pending`` under ``own:gating_coverage:hi_clk``. No RTL, constraint, stage or layout
changed, and the sign-off command was not run again: its verdicts on 1.3 and 1.4 (runs 78 and 91)
do not read this check.

With the new pending row, ``signoff run signoff/bindura_1v4.toml --only lock`` passes (2 of 2
items) and ``signoff lock`` gives LOCK PASS: the tool reads the row as the project's own.

Runs 96 and 97: CI
------------------

``.ci/run`` on clean clones with an empty HOME passed on cb1cbed in 75.6 minutes, beside run 95
for its first 34 minutes, and on 644b04f in 73.9 minutes. CI runs no own check on the 1.3 and 1.4
layouts, so the miss does not reach it.
