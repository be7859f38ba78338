Bindura-SRIO release 1.0
========================

Bindura-SRIO is a Serial RapidIO endpoint bridge built as one IHP SG13G2
chip. A host talks to it over two 16-bit double-data-rate streams, and the
link side drives one 1.25 Gbaud lane through an external serializer. The
bridge keeps a 31-packet retry window, orders outbound packets over four
priorities, routes inbound packets into four host queues, matches responses
to host tags and has an SPI register port. The core runs at 100 MHz at the
slow corner (1.08 V, 125 C) with eight SRAMs and 96 pads on a die 2590 um
square, and it is signed off flat as the level ``bindura``.

Sign-off
--------

Release 1.0 is the layout signed off by run N at commit C. The whole run of
the sign-off command covers the modes func, shift and capture at the corners
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with DRC, LVS, antennas,
density, timing, crossings, the gate-level simulation, power and IR drop
among its checks. The project's own checks run beside it under
``make signoff``: the four-state start-up check, the scan shift through all
16 chains, the hold buffer area, insertion and skew at each corner, the
floorplan and utilization check, and the read-back of every hand-off view.
Each of them also fails on its own bad input.

The figures below are those recorded under runs/ for run 5, the last whole
sign-off run recorded there (layout of commit f672ce5, sign-off record at
commit f91eaa6). They are the sign-off command's own, and the figures of
run N replace them in the release.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run 5
   * - func setup slack
     - +0.933 ns
   * - func hold slack
     - +0.140 ns
   * - standard cell area without fill
     - 878,493 um^2
   * - cells, with buffers and ties (size check)
     - 41,298
   * - power, typical corner, bench workload
     - 117.7 mW
   * - static IR drop
     - VDD 0.78%, VSS 0.63%
   * - DRC, LVS
     - nothing counted by DRC, LVS passes

The power figure rests on the typical corner and one bench workload only,
so it is an estimate for any other use.

Hand-off views
--------------

The release hands over the GDS with seal ring and fill, the LEF abstract,
the flat netlist, the constraints of each mode, and the parasitics and a
timing model of the functional mode at each corner. ``make views-check``
reads each of them back with the tool that uses it before the sign-off
command runs. The integration notes (section Hand-off views) say what each
read-back checks and how the timing models are to be used.

Pending rows
------------

There are none. The sign-off pending list is empty, and the testbench has
no pending list, since every bench run passes.

Known limits
------------

- Line rate holds for packets of 128 bytes and more. With
  DESCRIPTORS = 16 the descriptors in flight cover the acknowledgement round
  trip only from that size up, so a stream of smaller packets leaves idle
  slots on the line (specification, Round trip and line rate).
- The kit's SRAM fast views are characterized at -55 C and stand in for the
  fast corner at -40 C.
- The hold margin of HO_DATA and HO_FRAME against HO_CLK is the smallest of
  the chip, about 0.2 ns at slow by estimate, and depends on the HO
  registers sharing one clock branch.
- TX_DATA carries no valid code group during a refclk reset, and HO_CLK
  stops low during a core reset. The serializer and the host must tolerate
  both.
- A core soft reset loses the posted writes in flight without naming them,
  and it returns the control registers and the counters to their reset
  values.
- Back-to-back priority-0 requests into one host queue are retried while the
  previous frame drains, so inbound traffic should spread over the queues.
- RESET_N reaches the SPI target without a synchronizer. The board must
  release RESET_N with SPI_SCLK idle and SPI_CS_N high.
- The monitor's notch is filled on every layer. That fill must be cleared
  when the monitor goes in, and the monitor must bring its own.
- The design is 41,298 cells against a plan of about 32,000, even at the
  smallest allowed descriptor count.
- Three mutants in control logic (transaction table and inbound router)
  survive the testbench without a test that catches them.
- The crossing entries of scheme "other" (the SPI read data and RESET_N into
  the SPI domain) rest on their written reasons, which the crossing check
  does not verify.

Not run
-------

- The extracted parasitics and the timing leave the fill out, so its
  coupling on Metal1 to Metal5 has not been measured.
- Capture mode is timed by sign-off but not simulated, and the project has
  generated no scan test patterns. The scan simulation covers shift only.
- The timing models exist for the functional mode only. The test modes are
  timed on the netlist with their own constraints.
- The read-back of the shift and capture constraints runs at the slow corner
  only.
- Nothing has been measured on silicon.
