011 Clock transitions and SRAM clock skew
=========================================

This record covers the clock transition limit and the move of the SRAM clock pins, commits
9bb76b9 and fac96a2. Each layout was rebuilt from the signed-off placement of run 5 through the
clock tree, routing, ECO and fill (``make cts groute route eco finish THREADS=4``), then timed
by our own scripts and by ``signoff run --only slack,electrical,clocks -j 4`` into
build/signoff/clk. Run 6a is fac96a2 with a first rule that only aimed at the flops' early end,
and run 6b is fac96a2 as committed.

Clock transitions
-----------------

The constraints set no limit on clock paths. With 0.5 ns on every clock (derived in the
specification, section Clock transitions), the clock slew check on the run 5 layout found one
branch over, the forwarded TX_CLK.

::

  FAIL clock slew refclk func slow: 2 pins over 0.500 ns, worst 0.879 ns at u_pad_TX_CLK/c2p
      0.879 ns u_pad_TX_CLK/c2p
      0.656 ns u_tx_clk_delay/g_stage[2].u_delay/X

The last delay cell sits at the south edge of the notch and drove the 0.7 mm of wire to the pad
alone. A sg13g2_buf_8 beside it now drives the wire. On run 6b every clock passes in every mode
at every corner, and the worst pin at slow is the REFCLK pad's core-side output at 0.437 ns.
TX_CLK arrives 0.64 ns earlier at its port (8.24 to 7.60 ns at slow), and sign-off's worst
TX_DATA setup at slow went from 1.76 to 1.22 ns.

SRAM clock skew
---------------

On run 5 the core_clk skew was 0.550 ns at slow after the ECO. The earliest pins were the eight
SRAM clock pins (1.92 to 2.05 ns, os1 first) and the latest the link transmitter's queue flops
at 2.47 ns, while the flops alone spanned 2.16 to 2.47 ns. The tree builder gives each SRAM a
leaf of its own, and these came out 0.3 to 0.45 ns ahead of the flops' mean. After the trees,
the flow now adds up to four buffers in front of each SRAM clock pin until it lies between the
flops' 2nd percentile and their mean.

Run 6a aimed at the 2nd percentile alone and left ib1 unbuffered at 2.06 ns, since one buffer
overshot further than it was short, so the skew after the ECO was 0.343 ns. With the mean as
the upper edge of the window, ib1 takes a buffer as well.

.. list-table:: core_clk at slow, functional mode, own insertion check (ns)
   :header-rows: 1

   * - run
     - after the tree (estimate)
     - after the ECO
     - earliest pin
     - latest pin
     - SRAM pins
   * - 5
     - 0.563
     - 0.550
     - os1 A_CLK, 1.917
     - u_link_tx queue_data[5][3], 2.466
     - 1.917 to 2.054
   * - 6a
     - 0.298
     - 0.343
     - ib1 A_CLK, 2.058
     - os0 rdata[19], 2.400
     - 2.058 to 2.241
   * - 6b
     - 0.292
     - 0.306
     - scan_lockup_4_1 GATE_N, 2.092
     - os1 rdata[23], 2.398
     - 2.162 to 2.278

The remaining spread is the flops' own. The latest leaves are now the SRAM read data flops
beside os1 and rb0, and the earliest a scan lockup latch near the clock centre. We did not
try to speed up the far leaves.

Cost and sign-off
-----------------

Moving the SRAM clocks later takes hold from the SRAM inputs, so the hold repair adds more.
Cells named hold* went from 975 (1.32% of the standard cell area) to 1,322 (1.92%, limit 8%).
The sign-off partial run on 6b passed slack, electrical and clocks.

.. list-table:: Sign-off figures at slow, functional mode (ns)
   :header-rows: 1

   * - figure
     - run 5
     - run 6b
   * - setup, register paths
     - 1.809
     - 1.660
   * - output setup
     - 0.933 (SPI_MISO)
     - 0.577 (HO_DATA[8])
   * - hold (fast corner)
     - 0.140
     - 0.144
   * - core_clk port registers' skew
     - 0.041
     - 0.061

The worst output setup moved to HO_DATA[8], whose path took two hold delay cells in this run,
the second driving the pad input with a 1.4 ns edge. That path is 0.36 ns worse than run 5's
worst output and was not looked into further. Run 6b was not taken through GDS, views, or a
whole sign-off run. The synthesis, placement and scan stamps change with the constraints and
settings, so a plain ``make`` reruns the flow from synthesis.
