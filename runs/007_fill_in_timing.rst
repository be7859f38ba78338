007 Metal fill in the timing
============================

The GDS step adds our own tiled fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 to
TopMetal2 after the DEF is streamed. Sign-off extracts its parasitics from the DEF, so the fill
was in no timing figure. This record measures what the fill does to setup and hold on the routed
layout of run 5 (the DEF that the last whole sign-off run read), with the flow at commit 9d7144d.

Can the database carry the fill?
--------------------------------

The preferred fix was to write the fill into the layout database (FILLS in the DEF), so that
the DEF, the SPEF and the GDS agree. A small experiment on sign-off's own database and with
sign-off's extraction settings (the kit's OpenRCX rules, the LEF's cut resistances) showed that
the extraction does not see such fill. We took one Metal3 segment of net ``_00137_``, 75.8 um
long, and put a 1 um wide box 0.45 um from it on each side.

.. list-table::
   :header-rows: 1

   * - the two boxes entered as
     - total capacitance of ``_00137_`` (fF, nominal)
     - SPEF
   * - nothing
     - 23.359
     - as sign-off's
   * - fill (``dbFill``, FILLS in DEF)
     - 23.359
     - identical to sign-off's apart from the date line
   * - shapes of a net typed as ground
     - 26.676
     - changed

Extraction ignores the database's fill without a message, so fill in the DEF would make the
files agree but would not put the fill into any timing figure. The flow therefore keeps the fill
in the GDS step, and the fill is measured beside sign-off.

Method
------

``make fill-timing`` reads the fill back from the finished GDS (737,831 boxes: Metal1 81,395,
Metal2 151,055, Metal3 134,882, Metal4 152,880, Metal5 158,778, TopMetal1 29,539, TopMetal2
29,302) and adds every box as a shape of one extra net typed as ground. It then extracts the
final DEF twice, with and without these shapes, with the same rules and cut resistances as
sign-off, scales capacitance by 1.12 at slow and 0.88 at fast as sign-off does, and times each
mode at each corner with propagated clocks. The extraction without fill matched sign-off's slow
and fast SPEF of the whole run line for line, apart from the date.

Fill in silicon floats, while the measurement grounds it, so the figures with fill are an upper
bound of its load. Activ and GatPoly fill are not in the extraction rules and are left out.

With fill, the SPEF holds 392,364 coupling capacitors in place of 430,128, because coupling to
the fill is counted as capacitance to ground, and the sum of the nets' total capacitance rises
by 10.8% (339.4 to 376.2 in the slow file's units).

Results
-------

Worst slack in ns from ``make fill-timing`` (``build/fill_timing/summary.txt``), on the run 5
layout:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup without fill
     - setup with fill
     - hold without fill
     - hold with fill
   * - func
     - slow
     - +0.925
     - +0.871
     - +0.316
     - +0.275
   * - func
     - fast
     - +1.356
     - +1.400
     - +0.127
     - +0.138
   * - shift
     - slow
     - +8.456
     - +7.738
     - +0.363
     - +0.378
   * - shift
     - fast
     - +15.715
     - +15.516
     - +0.127
     - +0.131
   * - capture
     - slow
     - +8.455
     - +7.738
     - +0.363
     - +0.378
   * - capture
     - fast
     - +15.715
     - +15.516
     - +0.127
     - +0.131

The long nets lose the most. In functional mode at slow, the worst HO_DATA output went from
+1.38 ns (HO_DATA[15]) to +0.99 ns (HO_DATA[8]). Most of these nets reach their pads along the
ring channel past the notch. The worst path of the mode, SPI_MISO, lost 0.06 ns, and the worst
test-mode output (HO_DATA[11]) 0.72 ns, with 7.7 ns still in hand.

::

  without  SPI_MISO (output)                                 57.00   56.07    0.93 (MET)
  with     SPI_MISO (output)                                 57.00   56.13    0.87 (MET)
  without  u_core/u_hi_lane/upper_data[14]$_DFF_P_/D          1.45    1.77    0.32 (MET)
  with     u_core/u_hi_lane/upper_data[14]$_DFF_P_/D          1.54    1.81    0.27 (MET)
  without  u_core/rb1/macro/A_DIN[20] (fast)                  1.14    1.27    0.13 (MET)
  with     scan_lockup_10_20/D (fast)                         0.60    0.74    0.14 (MET)

Hold at fast rose a little with fill, and its worst endpoint moved. We did not trace which
clock and data delays moved it.

Every margin stays positive in every mode at both corners, so the fill does not change what
signs off and the flow is unchanged. The fill's effect can only be measured beside sign-off,
which cannot see it.

Not checked
-----------

- The typical corner was not timed with fill.
- The figures without fill differ from sign-off's own (func at slow: setup +0.925 against
  +0.933, hold +0.316 against +0.365; func at fast: hold +0.127 against +0.140). The measurement
  reads the Liberty views of the layout stages, and sign-off reads the flow platform's standard
  cell view and its own copy of one SRAM view. We did not trace the difference further. The
  comparison with and without fill uses the same views on both sides.
- Floating fill was not modelled, and neither was the fill that the monitor will bring into the
  notch.
