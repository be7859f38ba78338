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

Release 1.0 is the layout of commit 196aa0e. The whole run of the sign-off
command with ``--release`` on it (runs/ run 13) covers the modes func, shift
and capture at the corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, with DRC, LVS, antennas, density, timing, crossings, the
gate-level simulation, power and IR drop among its checks. It passed every
check but the record check, which failed because the new bench figures and
the lower power had not been recorded. Those were recorded by run 14, and
the whole run with ``--release`` then passed (run 15, SIGNOFF PASS). It
passed again on the release run's rebuilt layout at commit 829bb7f (run 21,
SIGNOFF PASS, nothing pending).

The release run is ``make signoff`` on a clean checkout of commit 77108ac,
run once as one command with an empty build folder (run 20, record 012). It
rebuilt the same layout from the committed files, gave SIGNOFF PASS with the
recorded figures, and ran the project's own checks, which all passed:
the four-state start-up check, the scan shift through all 16 chains, the
hold buffer area, insertion and skew at each corner, clock transitions in
every mode and corner, the floorplan and utilization check, the monitor's
notch, the pad tables, the SPI crossing assertions and the read-back of
every hand-off view. Each of them also failed on its own bad input in that
run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - runs 13, 15, 16 and 20
   * - func setup slack, slow
     - +0.908 ns
   * - worst hold slack (fast)
     - +0.061 ns
   * - standard cell area without fill
     - 871,270 um^2
   * - cells without buffers and ties (size check)
     - 38,339
   * - power, typical corner, bench workload
     - 115.2 mW
   * - static IR drop
     - VDD 0.73%, VSS 0.59%
   * - DRC, LVS
     - nothing counted by DRC, LVS passes
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20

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

There are none. The sign-off pending list is empty, and it cannot hold the
write stall survivor below, because the mutant check itself passes.

Known limits
------------

- Line rate holds for packets of 128 bytes and more. With
  DESCRIPTORS = 16 the descriptors in flight cover the acknowledgement round
  trip only from that size up, so a stream of smaller packets leaves idle
  slots on the line (specification, Round trip and line rate).
- The kit's SRAM fast views are characterized at -55 C and stand in for the
  fast corner at -40 C.
- TX_DATA carries no valid code group during a refclk reset, and HO_CLK
  stops low during a core reset. The serializer and the host must tolerate
  both.
- A core soft reset loses the posted writes in flight without naming them,
  and it returns the control registers and the counters to their reset
  values.
- RESET_N reaches the SPI target without a synchronizer. The board must
  release RESET_N with SPI_SCLK idle and SPI_CS_N high; the bench asserts
  that no request comes within 16 SPI_SCLK edges of the release.
- The monitor's notch holds only the grid's top straps and one fill cell,
  ``bindura_notch_fill``. The core has no signal for the monitor yet, and
  the monitor must bring its own fill when the cell is removed.
- The planned size is corrected to 38,205 logic cells at DESCRIPTORS = 16
  (specification, Sizing).
- Sign-off's parasitics leave the metal fill out. Measured as grounded
  metal, it costs the functional setup at slow 0.05 ns, and every mode keeps
  positive setup and hold (runs/ record 007).
- Mutant survivors: the transmit FIFO flag, the receive queue's squash
  flag, the router's match slot and the transaction time-out event's reset
  are proved to change no output (runs/ records 008 and 013). The host
  ingress write stall mutant changes only when the crossing is read. At the
  specified clocks it matches the design at every pin, and it posts frames
  late only with a host clock about 5% fast, so no test catches it (runs/
  record 014). The router's match slot proof takes the router's own
  assertions as assumptions.
- The SPI read data assertion runs in ``make bench`` only, since the
  sign-off design check refuses a bind into the design.

Not run
-------

- Capture mode is timed by sign-off but not simulated, and the project has
  generated no scan test patterns. The scan simulation covers shift only.
- The timing models exist for the functional mode only. The test modes are
  timed on the netlist with their own constraints.
- The read-back of the shift and capture constraints runs at the slow corner
  only.
- The typical corner was not timed with the metal fill.
- Nothing has been measured on silicon.
