Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner
(1.08 V, 125 C) in functional mode. Runs 1 to 3 stop at placement and use ideal clocks, so
their hold figures are for reference only; run 4 is routed and timed by the layout tool on
extracted wires, and run 5 also by the sign-off command. Area is the standard cell area
without the SRAMs and pads. The sign-off command's own record of its main figures is
signoff.csv here, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - before 211bdeb
     - detailed placement, DESCRIPTORS = 32
     - +0.42
     - 0
     - -0.65
     - 0.10 (placement density)
     - not routed
     - 967,226
     - `001 first synthesis and placement <001_first_synthesis.rst>`_
   * - 2
     - 8e6a6bc
     - detailed placement, DESCRIPTORS = 16
     - -0.73
     - -0.73
     - -0.66
     - 0.10 (placement density)
     - not routed
     - 834,348
     - `002 host output loop <002_host_output_loop.rst>`_
   * - 3
     - 1ebdef5
     - detailed placement, DESCRIPTORS = 16
     - +0.65
     - 0
     - -0.66
     - 0.10 (placement density)
     - not routed
     - 834,348 before repair
     - `002 host output loop <002_host_output_loop.rst>`_
   * - 4
     - 2c48e22
     - routed, filled, GDS with seal ring; first whole sign-off run
     - +0.23
     - 0
     - +0.32 (fast: +0.13)
     - 4 tracks on 4 gcell edges, all with free tracks
     - 0 (router), deck not finished
     - 876,059
     - `003 first routed chip <003_first_routed.rst>`_
   * - 5
     - f672ce5
     - routed, ECO, filled GDS; whole sign-off run
     - +0.933 (sign-off); +0.037 (layout tool)
     - 0
     - +0.140 (sign-off)
     - 2 tracks on 2 gcell edges, all with free tracks
     - 0 (router); 0 counted by sign-off
     - 878,493
     - `005 test modes, crossings, lane clocks and pad ports <005_test_modes_and_crossings.rst>`_
   * - 8
     - 6873ed7
     - RTL bench and proofs only, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `008 surviving mutants, SPI crossing checks and inbound line rate <008_bench_findings.rst>`_

The bench runs that decided the RTL and the bench itself are recorded in
`004 first bench runs, random starts and mutants <004_bench_first_runs.rst>`_.
