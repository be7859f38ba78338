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
times. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - bindura.gds
     - the chip with seal ring and fill (``make gds``, in ``build/flow/final.gds``)
   * - bindura.lef
     - abstract, 2590 um square, in which each signal pin is its bond pad
       on Metal2 to TopMetal2 and the rest of the die is obstructed
   * - bindura.v
     - flat netlist with pad cells, SRAMs and antenna diodes, without fill,
       pad fillers, corners and bond pads
   * - bindura_func.sdc, bindura_shift.sdc, bindura_capture.sdc
     - constraints of each mode as the layout reads them, with propagated
       clocks
   * - bindura_slow.spef, bindura_typ.spef, bindura_fast.spef
     - parasitics of the netlist, with capacitance scaled by 1.12 at slow
       and 0.88 at fast, as sign-off scales the kit's nominal rules
   * - bindura_slow.lib, bindura_typ.lib, bindura_fast.lib
     - timing model of the functional mode, one cell ``bindura``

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
- Back-to-back priority-0 requests into one host queue are taken at line rate
  without retries while the host keeps HO_READY high. The bench run
  inbound_rate sent 66-word requests into one queue at 3.20 core cycles per
  word with no retry.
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
