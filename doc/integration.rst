Bindura-SRIO integration notes
==============================

Bindura-SRIO is a full chip with its own pad ring, so integration means
placing it on a board between a host, an SPI master and a 1.25 Gbaud
serializer. These notes give the pads, supplies, clocks and board conditions
that the timing assumes, the test mode use of the pads, and the known
limits. The signals themselves are defined in the Bindura-SRIO interface
document.

Pads
----

The die carries 96 pads, 24 a side, with 70 um bond pads, and is at least
2.56 mm square. The order on each
side is inherited from the previous module and runs counter-clockwise round
the die. Position 1 is the first pad in the direction given. Bus bit i of a
port uses the instance ``u_pad_<PORT>_<i>``.

.. list-table:: South side, west to east
   :header-rows: 1
   :widths: 12 30 30 28

   * - position
     - signal
     - cell
     - instance
   * - 1 to 20
     - RX_DATA[0] to RX_DATA[19]
     - sg13g2_IOPadIn
     - ``u_pad_RX_DATA_0`` to ``_19``
   * - 21
     - RX_CLK
     - sg13g2_IOPadIn
     - ``u_pad_RX_CLK``
   * - 22
     - VDD
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_s``
   * - 23
     - VSS
     - sg13g2_IOPadVss
     - ``u_pad_vss_s``
   * - 24
     - IOVDD
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_s``

.. list-table:: East side, south to north
   :header-rows: 1
   :widths: 12 30 30 28

   * - position
     - signal
     - cell
     - instance
   * - 1 to 20
     - TX_DATA[0] to TX_DATA[19]
     - sg13g2_IOPadOut16mA
     - ``u_pad_TX_DATA_0`` to ``_19``
   * - 21
     - TX_CLK
     - sg13g2_IOPadOut16mA
     - ``u_pad_TX_CLK``
   * - 22
     - REFCLK
     - sg13g2_IOPadIn
     - ``u_pad_REFCLK``
   * - 23
     - IOVDD
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_e``
   * - 24
     - IOVSS
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_e``

.. list-table:: North side, east to west
   :header-rows: 1
   :widths: 12 30 30 28

   * - position
     - signal
     - cell
     - instance
   * - 1 to 16
     - HO_DATA[0] to HO_DATA[15]
     - sg13g2_IOPadOut16mA
     - ``u_pad_HO_DATA_0`` to ``_15``
   * - 17
     - HO_FRAME
     - sg13g2_IOPadOut16mA
     - ``u_pad_HO_FRAME``
   * - 18
     - HO_CLK
     - sg13g2_IOPadOut16mA
     - ``u_pad_HO_CLK``
   * - 19
     - HO_READY
     - sg13g2_IOPadIn
     - ``u_pad_HO_READY``
   * - 20
     - RESET_N
     - sg13g2_IOPadIn
     - ``u_pad_RESET_N``
   * - 21
     - TEST_MODE
     - sg13g2_IOPadIn
     - ``u_pad_TEST_MODE``
   * - 22
     - VDD
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_n``
   * - 23
     - VSS
     - sg13g2_IOPadVss
     - ``u_pad_vss_n``
   * - 24
     - CORE_CLK
     - sg13g2_IOPadIn
     - ``u_pad_CORE_CLK``

.. list-table:: West side, north to south
   :header-rows: 1
   :widths: 12 30 30 28

   * - position
     - signal
     - cell
     - instance
   * - 1 to 16
     - HI_DATA[0] to HI_DATA[15]
     - sg13g2_IOPadIn
     - ``u_pad_HI_DATA_0`` to ``_15``
   * - 17
     - HI_FRAME
     - sg13g2_IOPadIn
     - ``u_pad_HI_FRAME``
   * - 18
     - HI_CLK
     - sg13g2_IOPadIn
     - ``u_pad_HI_CLK``
   * - 19
     - HI_READY
     - sg13g2_IOPadOut30mA
     - ``u_pad_HI_READY``
   * - 20
     - SPI_SCLK
     - sg13g2_IOPadIn
     - ``u_pad_SPI_SCLK``
   * - 21
     - SPI_CS_N
     - sg13g2_IOPadIn
     - ``u_pad_SPI_CS_N``
   * - 22
     - SPI_MOSI
     - sg13g2_IOPadIn
     - ``u_pad_SPI_MOSI``
   * - 23
     - SPI_MISO
     - sg13g2_IOPadOut30mA
     - ``u_pad_SPI_MISO``
   * - 24
     - IOVSS
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_w``

That makes 47 input pads, 39 sg13g2_IOPadOut16mA, 2 sg13g2_IOPadOut30mA and
8 supply pads. Output pads were chosen by their timing budget into the board
load, not by the signal rate. Each forwarded bus uses one pad type for data
and clock, so that the pad delays cancel, and the two outputs timed against
an input clock (SPI_MISO and HI_READY) take the faster 30 mA pad.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - rail
     - pads
     - use
   * - VDD
     - south position 22, north position 22
     - core logic, SRAMs and the pad cells' core side, 1.2 V nominal
   * - VSS
     - south position 23, north position 23
     - core ground
   * - IOVDD
     - south position 24, east position 23
     - pad drivers and receivers, 3.3 V nominal
   * - IOVSS
     - east position 24, west position 24
     - pad ground

The core pads sit at the south-east and north-west corners of the core, and
the IO supply pads at the south-east, north-east and south-west corners of
the ring. The chip is timed at VDD 1.08 V and 125 C (slow), 1.2 V and 25 C
(typical) and 1.32 V and -40 C (fast), with the IO cells at IOVDD 3.0, 3.3
and 3.6 V. Inputs and outputs switch at IOVDD levels.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - source
   * - CORE_CLK
     - 100 MHz
     - board oscillator. 25 MHz from the tester in test mode.
   * - REFCLK
     - 62.5 MHz
     - board reference for the transmit side, forwarded to the serializer as
       TX_CLK
   * - RX_CLK
     - 62.5 MHz
     - recovered clock from the serializer
   * - HI_CLK
     - 50 MHz
     - host, forwarded with the host input stream
   * - SPI_SCLK
     - up to 10 MHz
     - SPI master, running only inside a transfer
   * - TX_CLK
     - 62.5 MHz
     - output, REFCLK delayed by about 2 ns inside the chip
   * - HO_CLK
     - 50 MHz
     - output, CORE_CLK divided by 2, forwarded with the host output stream

The input clocks are mutually asynchronous, and any phase between them is
allowed. The constraints take a board edge of 0.5 ns on each clock input,
because the input pad's falling delay grows with the edge (about 0.45 ns per
ns of transition). Clock edges at the pads must be at least that fast.
Data inputs are timed as driven by a mid-size buffer.

Constraints
-----------

The chip is timed in three modes, each with its own SDC in ``constraints/``:
func, shift and capture. All three read the same board and variation
settings. Cell and net delays are derated by 0.95 early and 1.05 late, every
output drives 10 pF, data inputs are driven by an sg13g2_buf_4, and each
clock port gets a 0.5 ns edge. The shift and capture files add the test
clock and the tester budgets on top of that. The clocks are ideal in these
files. The layout propagates them once the clock tree is built, and the
constraints written with the hand-off views carry ``set_propagated_clock``
for every clock.

Clock definitions
~~~~~~~~~~~~~~~~~

Uncertainty is 3% of the period for setup and 50 ps for hold on every clock.

.. list-table::
   :header-rows: 1
   :widths: 13 27 10 18 12 20

   * - clock
     - source
     - period (ns)
     - uncertainty, setup / hold (ns)
     - modes
     - notes
   * - core_clk
     - port CORE_CLK
     - 10.0
     - 0.30 / 0.05
     - func
     -
   * - core_clk
     - port CORE_CLK
     - 40.0
     - 1.20 / 0.05
     - shift, capture
     - drives every domain through the test clock multiplexers
   * - ho_clk
     - port HO_CLK, generated from CORE_CLK
     - 20.0
     - 0.60 / 0.05
     - func
     - divide by 2
   * - refclk
     - port REFCLK
     - 16.0
     - 0.48 / 0.05
     - func
     -
   * - tx_clk
     - port TX_CLK, generated from REFCLK
     - 16.0
     - 0.48 / 0.05
     - func
     - divide by 1, through the delay line
   * - rx_clk
     - port RX_CLK
     - 16.0
     - 0.48 / 0.05
     - func
     -
   * - hi_clk
     - port HI_CLK
     - 20.0
     - 0.60 / 0.05
     - func
     - data on both edges
   * - spi_sclk
     - port SPI_SCLK
     - 100.0
     - 3.00 / 0.05
     - func
     - mode 0, runs only inside a transfer

Port budgets
~~~~~~~~~~~~

In functional mode each interface is timed against its own clock at the
pin. An input delay gives the earliest change (min) and the latest settling
(max) after the reference edge. An output delay gives the receiver's setup
(max) and its negative hold (min).

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 19 19

   * - interface
     - ports
     - clock and edge
     - input delay min / max (ns)
     - output delay min / max (ns)
   * - serial receive
     - RX_DATA[19:0]
     - rx_clk rising
     - 2.0 / 7.0
     -
   * - serial transmit
     - TX_DATA[19:0]
     - tx_clk rising
     -
     - -1.5 / 6.0
   * - host input
     - HI_DATA[15:0], HI_FRAME
     - hi_clk rising and falling
     - 1.0 / 4.5
     -
   * - host input
     - HI_READY
     - hi_clk rising
     -
     - 1.0 / 4.5
   * - host output
     - HO_DATA[15:0], HO_FRAME
     - ho_clk rising and falling
     -
     - 1.0 / 4.5
   * - SPI
     - SPI_MOSI, SPI_CS_N
     - spi_sclk falling
     - 0.0 / 40.0
     -
   * - SPI
     - SPI_MISO
     - spi_sclk rising
     -
     - 0.0 / 40.0
   * - asynchronous
     - RESET_N, HO_READY
     - none
     - maximum delay of 10 ns only
     -

TEST_MODE carries no budget, because case analysis holds it in every mode.
HO_CLK and TX_CLK carry the generated clocks and no output delay.

The SPI inputs are referred to the falling SPI_SCLK edge, as the interface
document gives them, and are captured on the rising edge that follows, so
they get half the SPI_SCLK period less their 40 ns input delay.

In shift and capture the tester drives and strobes every pin against the
rising core_clk edge, taking 10% to 45% of the 40 ns period. Inputs RX_DATA,
RX_CLK, HI_DATA, HI_CLK, HO_READY, RESET_N, SPI_SCLK, SPI_CS_N and SPI_MOSI
therefore have input delays of 4.0 ns (min) and 18.0 ns (max), and outputs
TX_DATA, HI_READY, HO_DATA, HO_FRAME, HO_CLK and SPI_MISO have output delays
of 4.0 ns and 18.0 ns. HI_FRAME and TEST_MODE are held by case analysis, and
REFCLK only reaches TX_CLK.

Exceptions
~~~~~~~~~~

Every exception in the SDCs is listed here with the reason written beside it
in the SDC and the check that stands behind it. The SDCs hold no multicycle
path, no clock groups and no ``set_disable_timing``. The asynchronous clocks
are kept apart by the maximum delays below, not by clock groups, so that
every crossing path stays bounded.

.. list-table::
   :header-rows: 1
   :widths: 26 11 33 30

   * - exception
     - modes
     - reason
     - check behind it
   * - ``set_case_analysis 0`` on TEST_MODE
     - func
     - TEST_MODE is tied low on the board in normal operation, which selects
       the functional clocks.
     - TEST_MODE is a static pin in the crossing list that sign-off checks.
   * - ``set_case_analysis 1`` on TEST_MODE
     - shift, capture
     - the tester holds TEST_MODE high, so every domain runs on core_clk
       through the test clock multiplexers
     - the same crossing list entry, and the scan shift simulation, which
       runs with TEST_MODE high
   * - ``set_case_analysis 1`` on HI_FRAME
     - shift
     - HI_FRAME is the scan enable in test mode, held high while the chains
       shift
     - the scan shift simulation through every chain holds HI_FRAME high
   * - ``set_case_analysis 0`` on HI_FRAME
     - capture
     - the scan enable is held low while the flops capture
     - none in the project. Capture is not simulated, and the test program
       must hold HI_FRAME low on the capture cycles.
   * - ``set_max_delay 10.0 -ignore_clock_latency`` from core_clk to each
       of refclk, rx_clk, hi_clk and spi_sclk, and back
     - func
     - every crossing passes a Gray-pointer FIFO, a two-flop synchronizer or
       the SPI toggle handshake, so only the skew between the bits matters,
       and each path is held to one core_clk period
     - the crossing list (13 entries by scheme), checked by sign-off's
       crossing check, and the reset_min and spi bench runs
   * - ``set_false_path -hold`` on the same clock pairs
     - func
     - no hold check across asynchronous clocks, since the maximum delay
       bounds the crossing
     - as above
   * - ``set_max_delay 10.0 -ignore_clock_latency`` to every scan data pin
       (``*/SCD``)
     - func
     - TEST_MODE low holds the scan enable at 0, so no flop loads its scan
       data pin. These paths, some through lockup latches between clock
       domains, are only bounded here, and shift times them at the scan
       clock.
     - the assertion in the top level that the scan enable is low on every
       core_clk edge while TEST_MODE is low, run in every bench run, and
       the floorplan check, which holds every scan flop's enable to that
       net
   * - ``set_false_path -hold`` to every scan data pin
     - func
     - no hold check on the scan data pins in functional mode, for the same
       reason
     - as above
   * - ``set_max_delay 10.0 -ignore_clock_latency`` from RESET_N and
       HO_READY
     - func
     - both enter through synchronizers, so their delay is only bounded to
       one core_clk period
     - the crossing list (HO_READY synchronizer, reset release synchronizer
       and the SPI domain's reset), checked by sign-off, and the reset_min
       bench run
   * - ``set_false_path -hold`` from RESET_N and HO_READY
     - func
     - the synchronizers take any arrival
     - as above
   * - ``set_max_delay 20.0`` from REFCLK to TX_CLK
     - shift, capture
     - in test mode REFCLK reaches only TX_CLK, through the delay line, and
       no scan pattern strobes it, so the feed-through is bounded to half
       the scan period instead of timed against the tester
     - none needed. The path has no clock at either end, and sign-off times
       the bound in both test modes.

The timing models of the hand-off views are written with the checks on the
scan data pins disabled instead, because the models cannot hold exceptions
that end on internal pins (see Hand-off views).

Board connections
-----------------

All outputs are timed into 10 pF, which stands for the bond wire, the trace
and the receiver. The serializer takes TX_DATA on the rising TX_CLK edge with
6.0 ns of setup and 1.5 ns of hold, and it launches RX_DATA on the rising
RX_CLK edge within the 2.0 to 7.0 ns window. The host launches HI_DATA and
HI_FRAME on both HI_CLK edges and reads HI_READY on the rising edge. It reads
HO_DATA and HO_FRAME from HO_CLK, where each edge opens a new half-word
(see the interface for the windows). SPI_MISO is always driven, so the SPI
connection is point to point.

HO_READY is asynchronous to all clocks and may change at any time. A host
must accept response-class frames even while it holds HO_READY low, so it
keeps room for the response of each request with response that it issues.
It must also give each response the priority of its request plus one.

After power-up, RESET_N is held low for at least 320 ns with CORE_CLK,
REFCLK and HI_CLK running, and RX_CLK running as soon as the serializer
provides it. The link comes up by itself (CONTROL bit 0 resets to 1), but
all route entries are disabled after RESET_N, so the host writes the route
table over SPI before it expects inbound traffic. A core soft reset keeps the
route table and returns CONTROL, the time-outs and the counters to their
reset values. The host sees it as a reset report on the host output
stream.

Test mode
---------

TEST_MODE high selects scan. All clock domains then run on CORE_CLK through
the test clock multiplexers, and REFCLK, RX_CLK, HI_CLK and SPI_SCLK are
ignored, so the tester can hold them low. The reset synchronizers are
bypassed, and RESET_N must stay high while shifting.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pad
     - test mode use
   * - HI_DATA[15:0]
     - scan inputs of chains 0 to 15
   * - HI_FRAME
     - scan enable: 1 shift, 0 capture
   * - HO_DATA[15:0]
     - scan outputs of chains 0 to 15
   * - CORE_CLK
     - scan clock, 25 MHz (40 ns)
   * - TEST_MODE
     - 1

The tester's share of each 40 ns scan period at the pins is 10% to 45%
(4 ns to 18 ns), for inputs and outputs alike.

Hand-off views
--------------

``make views`` writes the chip's views for integration into ``build/views/``
from the final routed database, in about 20 seconds a session. Each corner's
parasitics and timing model come from a session that holds only that
corner's libraries, so that a fast view never carries slow clock-to-output
times. ``make gds`` writes the GDS into ``build/flow/``. ``make signoff``
builds both and then reads every view back with ``make views-check`` before
the sign-off command runs, so a view that does not read back stops the
release.

Each view is read once by the tool that an integrator would use on it,
against the routed DEF of the same run. The reports go to
``build/views/check/``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - view
     - built by
     - read back and checked
   * - bindura.gds, the chip with seal ring and fill (in ``build/flow/final.gds``)
     - ``make gds``
     - KLayout reads it. It must have exactly one top cell, named as the
       DEF's design, and its outline must equal the DEF's die area.
   * - bindura.lef, an abstract 2590 um square, in which each signal pin is
       its bond pad on Metal2 to TopMetal2 and the rest of the die is
       obstructed
     - ``make views``
     - the layout tool reads it after the kit's and platform's LEFs. The
       macro must be a block of the DEF's die size, and every DEF port must
       be a pin of the same direction whose shapes cover the DEF's pin
       shapes, with no other pins.
   * - bindura.v, a flat netlist with pad cells, SRAMs and antenna diodes,
       without fill, pad fillers, corners and bond pads
     - ``make views``
     - the layout tool links it on the same LEFs. Its ports, its instances
       with their cells, and the set of pins on each signal net must equal
       the DEF's, once the cells that only the layout has are left out.
   * - bindura_func.sdc, bindura_shift.sdc, bindura_capture.sdc, the
       constraints of each mode with propagated clocks
     - ``make views``
     - the timer reads each on the netlist with the slow parasitics and the
       kit's slow Liberty. Every line must be accepted without a warning,
       and check_setup may find no endpoint without a timing check beyond
       HO_CLK and TX_CLK, which carry the generated clocks, and the first
       flop of the HO_READY synchronizer, which only the maximum delay from
       its port bounds (all three in func, none in shift and capture). A
       setup and hold report is written.
   * - bindura_slow.spef, bindura_typ.spef, bindura_fast.spef, the
       parasitics of the netlist, with capacitance scaled by 1.12 at slow
       and 0.88 at fast, as sign-off scales the kit's nominal rules
     - ``make views``
     - the timer reads each with the functional constraints and that
       corner's Liberty, without a warning. The only nets left without
       parasitics may be the 88 pad nets between a pad cell and its port.
   * - bindura_slow.lib, bindura_typ.lib, bindura_fast.lib, the timing model
       of the functional mode, one cell ``bindura``
     - ``make views``
     - the timer reads each with that corner's kit Liberty. The cell's pins
       must equal the netlist's ports in name, direction and width. The cell
       is then timed in a wrapper under the functional constraints with
       propagated clocks, with the same rules on constraints and endpoints
       (RESET_N and HO_READY, which have no input delay, stand in for the
       synchronizer), and a report is written.

``make views-check-bad`` breaks a copy of each view and passes only when its
read-back fails with the expected line. The abstract loses pin SPI_MISO and
10 um of width, the netlist gets two inputs of one gate swapped, the
functional constraints name a port that does not exist, the slow
parasitics lose one net, the slow model has a pin renamed, and the GDS has
its top cell renamed. ``make signoff`` runs it with the other own checks.

The released set and its read-back are those of run N at commit C, in that
run's ``build/views/`` and ``build/flow/``.

The netlist with a corner's SPEF, the kit's Liberty of that corner and a
mode's constraints reproduces the sign-off timing closely. Compared on one
layout, the worst slacks read this way were at most 0.17 ns worse than
sign-off's in setup and 0.04 ns in hold. The nets between the pad cells and
the ports carry no parasitics, because the 10 pF board load stands for
everything beyond the pad cell.

The timing models are written without the driving cells of the constraints,
which would otherwise be counted into every arc, and without the checks on
the scan data pins, which only matter in the test modes. Their setup and
hold checks keep the 5% derates, while their delay arcs take the derates of
the user's own constraints, so the user should set the same 5%. They agree
with flat timing to within 30 ps at every port except HO_DATA and HO_FRAME,
which read 0.1 to 0.2 ns worse because the model cannot credit the CORE_CLK
path that they share with HO_CLK. The test modes have no model, so test
timing uses the netlist with the shift and capture constraints.

The models carry the clock trees as arcs from the clock pins, which only
propagated clocks take up, so the user's constraints must propagate every
clock. With ideal clocks the generated ho_clk at HO_CLK starts with no
latency. Read back at slow with ideal clocks, HO_DATA[15] missed setup by
3.52 ns, and with propagated clocks it met it by 1.16 ns.

Known limits
------------

- The hold margin of HO_DATA and HO_FRAME against HO_CLK is the smallest of
  the chip, about 0.2 ns at slow by estimate, and depends on the HO registers
  sharing one clock branch.
- TX_DATA carries no valid code group during a refclk reset, and HO_CLK
  stops low during a core reset. The serializer and the host must tolerate
  both.
- A core soft reset loses the posted writes in flight without naming them,
  and it returns the control registers and the counters to their reset
  values.
- Back-to-back priority-0 requests into one host queue are retried while the
  previous frame drains, so inbound traffic should spread over the queues.
- The SRAM fast views are characterized at -55 C and stand in for the fast
  corner at -40 C.
- The monitor's notch is filled on every layer, because the density
  windows over it fail otherwise. That fill must be cleared when the
  monitor goes in, and the monitor must bring its own.
- The extracted parasitics and the timing leave the fill out; its coupling
  on Metal1 to Metal5 has not been measured.
- RESET_N reaches the SPI target without a synchronizer, since SPI_SCLK runs
  only inside a transfer. The board must release RESET_N with SPI_SCLK idle
  and SPI_CS_N high.

The figures of the routed chip, from runs/ run 5:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value
   * - die, core box
     - 2590 x 2590 um; 1879.68 x 1878.66 um with the notch from
       (1295.04, 1606.50)
   * - standard cell area
     - 878,493 um^2 without fill, 42.5% of the free L area after placement
   * - hold buffers
     - 975 cells, 11,570 um^2, 1.32% of the cell area
   * - scan
     - 16 chains of 504 or 505 flops, 37 lockup latches; a load takes 505
       cycles, 20.2 us at 25 MHz
   * - core_clk insertion and skew, slow corner
     - 2.377 ns and 0.545 ns over 6,461 flop, latch and SRAM clock pins
   * - static IR drop
     - VDD 0.78%, VSS 0.63%
   * - power, typical corner, bench workload
     - 117.7 mW
