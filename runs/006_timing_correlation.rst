006 Timing correlation between the layout tool and sign-off
============================================================

On the signed-off layout of record 005 the ECO stage read func setup at +0.037 ns, where the
whole sign-off run read +0.933 ns. The two did not even agree on the worst path. The layout
tool's worst ends were the HI_DATA inputs into the tx_data scan data pins, which the
constraints bound to 10 ns, and sign-off passed those by 3.17 ns. Its worst end was SPI_MISO.
This record finds the cause, changes the flow's extraction so that the ECO stage repairs
against what sign-off will read, and reruns the flow from the ECO stage.

How we compared
---------------

We took sign-off's 20 worst func setup ends at the slow corner and its 20 worst func hold ends
at the fast corner from its slack list, and timed each path (same startpoint and endpoint) in
the ECO stage's own session with the path correlation script (``scripts/path_correlation.tcl``,
run in the layout tool at 4 threads). That session reads both corners' views, all three modes as
scenes, and extracts the routed database whose DEF sign-off read (final DEF sha256 685e73ad).
We also did the reverse and looked up the layout tool's own 20 worst setup ends in sign-off's
list. The reports of both sides were then read stage by stage.

Most of the set-up is the same on both sides:

- The extraction rules are the same file content (the platform's rcx_patterns.rules and the
  kit's IHP_rcx_patterns.rules have one checksum), with one model.
- Via resistance is the technology LEF's on both sides (Cont 22, Via1 to Via4 20, TopVia1 4.0
  and TopVia2 2.2 ohms), since the flow puts the LEF's values back before it extracts.
- Derates (0.95 and 1.05 on cells and nets) and uncertainties come from the same constraints.
- SRAM arcs agree. The rb0 read paths (A_DOUT to rdata) read 0.016 to 0.026 ns apart.
- Clock pessimism removal differs by a few picoseconds (0.0234 ns against 0.0281 ns on the
  TX_DATA paths).

Cause
-----

The difference lies in the parasitics of the 88 pad nets, each of which joins a port, its pad
cell's outside pin and its bond pad. No wire is routed on them, and the DEF carries them as
special nets without wiring. Sign-off's extraction finds nothing on them, so it times them by
their pins' Liberty capacitance (0.221 pF on an input pad) and the board load in the
constraints. The layout tool's extraction priced the pad cell's and the bond pad's own pin
shapes instead, 1.62 pF on each net on average (142.7 pF over all 88). For SPI_CS_N, for
example, it put 0.922 pF on the pad cell's pin, 0.307 pF on the bond pad and 0.389 pF on the
port, with 60 ohms between the port and the pad. The board load and the pad's Liberty already
stand for all beyond the pad cell, which is also how the hand-off views are extracted.

That extra capacitance moves every path through a pad:

- For SPI_MISO (the sign-off worst) the output pad drove 11.62 pF in place of 10 pF, 4.558 ns
  against 4.379 ns, and the launch clock's input pad (SPI_SCLK) took 1.180 ns against 0.967 ns.
  Together that is the 0.39 ns between +0.545 and +0.933 ns.
- On TX_DATA the output pad was 0.28 ns slower and the refclk pad 0.20 ns slower at launch, and
  the tx_clk capture edge came 0.25 ns later through the TX_CLK pad, for 0.22 ns in all.
- On HI_DATA into the scan data pins (the layout tool's worst) the buf_4 that the constraints put
  on each input took 1.76 ns into 1.6 pF (0.25 ns into 0.23 pF at sign-off), and the input pad
  then took 2.42 ns on that slow edge against 0.83 ns. The path arrived 3.08 ns late, and the
  ECO stage repaired setup and hold for a miss of -0.632 ns that sign-off never saw.

The discriminating run read sign-off's own slow-corner SPEF into the ECO stage's session in
place of its extraction. SPI_MISO then read +0.934 ns against sign-off's +0.933 ns, the
session's own worst end became SPI_MISO too, and the other 19 paths read within 0.07 ns. With
sign-off's fast-corner SPEF the 20 hold paths read within 0.014 ns.

A second, smaller difference is the corner of the capacitance. The rules are nominal only, and
sign-off scales capacitance to 1.12 of nominal at the slow corner and 0.88 at the fast corner,
as its max and min RC. The factor stands in the C_UNIT line of each SPEF that it writes. The flow
timed both corners on nominal values. On the 49,102 nets that both extractions cover, the
layout tool's raw capacitance is 3.4% above sign-off's (median over nets of 5 fF and more), so
with sign-off's factor its slow-corner total is 7.9% above the layout tool's old reading.

Fix
---

The routing and ECO stages now extract through one shared procedure in the flow's common
procedures. It writes the SPEF without the pad nets, makes a copy for each corner with the
capacitance unit scaled by that corner's factor (``capacitance_scales``, 1.12 slow and 0.88
fast, among the settings), and reads each copy into that corner's scenes (commit fc39d81).
Via resistance is put back from the LEF as before.

On the same layout the 20 worst setup paths then read within 0.095 ns of sign-off and the 20
worst hold paths within 0.018 ns. The layout tool's own worst setup ends, the HI_DATA paths,
read within 0.064 ns of sign-off. What remains is the layout tool's extraction, which sits
about 3% above sign-off's. It makes the host output paths up to 0.095 ns pessimistic (core_clk
reaches ho_data[9] 0.05 ns later in the layout tool) and the SRAM input hold paths up to
0.018 ns pessimistic. We left that margin in, since it errs on the safe side.

Rerun from the ECO stage
------------------------

The flow was rerun from the ECO stage (``make finish THREADS=4``, with the routed database
of record 005 kept, since the routing stage's extraction only feeds its report). On the routed
wires the ECO stage now reads every scene as met, so it repairs nothing and leaves the routed
database as it is:

::

  before  func_slow  setup WNS  -0.632 TNS  -2.091   hold WNS  0.231
  after   func_slow  setup WNS   0.928 TNS   0.000   hold WNS  0.248
  after   func_fast  setup WNS   1.364 TNS   0.000   hold WNS  0.095
  eco: 0 of 6 scenes miss setup or hold on the routed wires
  finish: hold buffers 734, 9839 um2, 1.12% of cell area 876776 um2

``signoff run --only slack`` on the new layout (build/signoff/corr) then read:

::

  PASS  slack        63 of 63 items passed, 114 s
  figures: period_ns=10 setup_slack_ns=0.933 hold_slack_ns=0.10429

.. list-table:: Readings before and after the change
   :header-rows: 1

   * - reading
     - layout of record 005
     - new layout
   * - ECO stage, func setup at slow, on the routed wires (ns)
     - -0.632
     - +0.928
   * - ECO stage, func setup at slow, after the stage (ns)
     - +0.037
     - +0.928
   * - sign-off, func setup at slow (ns)
     - +0.933
     - +0.933
   * - ECO stage, hold at fast after the stage, func / shift (ns)
     - +0.142 / +0.136
     - +0.095 / +0.089
   * - sign-off, hold at fast, func / shift and capture (ns)
     - +0.140 (worst of all modes)
     - +0.113 / +0.104
   * - hold buffers
     - 975
     - 734
   * - cell area (um2)
     - 878,493
     - 876,776

On the new layout the 20 worst setup paths of sign-off read within 0.095 ns in the layout tool
and the 20 worst hold paths within 0.019 ns, as on the old one.

.. list-table:: Own checks on the new layout
   :header-rows: 1

   * - check
     - result
   * - hold buffer area
     - pass, 1.12% (734 cells, 9,839 um2), limit 8%
   * - core_clk insertion, slow / typical / fast
     - pass, 2.377 / 1.555 / 1.094 ns, limit 3.5 ns
   * - core_clk skew, slow / typical / fast
     - pass, 0.545 / 0.345 / 0.229 ns over 6,461 pins, limit 0.6 ns

Comparison tables
-----------------

The first two tables are on the layout of record 005. "Before" is the flow's extraction as it
was at commit 66e16fa, "sign-off SPEF" is the same session with sign-off's SPEF of that corner,
and "after" is the shared procedure of commit fc39d81. Path names leave out ``u_core/`` and the
flops' synthesis suffixes.

.. list-table:: Sign-off's 20 worst func setup paths at the slow corner, slack in ns
   :header-rows: 1

   * - path
     - sign-off
     - layout tool before
     - layout tool, sign-off SPEF
     - layout tool after
   * - u_spi_target/miso/Q to SPI_MISO
     - +0.933
     - +0.545
     - +0.934
     - +0.928
   * - u_host_egress/ho_data[10]/Q to HO_DATA[10]
     - +1.419
     - +1.449
     - +1.382
     - +1.397
   * - u_host_egress/ho_data[15]/Q to HO_DATA[15]
     - +1.428
     - +1.371
     - +1.382
     - +1.370
   * - u_host_egress/ho_data[13]/Q to HO_DATA[13]
     - +1.441
     - +1.438
     - +1.412
     - +1.397
   * - u_host_egress/ho_frame/Q to HO_FRAME
     - +1.454
     - +1.390
     - +1.404
     - +1.392
   * - u_host_egress/ho_data[9]/Q to HO_DATA[9]
     - +1.481
     - +1.492
     - +1.444
     - +1.444
   * - u_host_egress/ho_data[11]/Q to HO_DATA[11]
     - +1.590
     - +1.587
     - +1.554
     - +1.552
   * - u_host_egress/ho_data[14]/Q to HO_DATA[14]
     - +1.593
     - +1.568
     - +1.559
     - +1.548
   * - u_host_egress/ho_data[8]/Q to HO_DATA[8]
     - +1.667
     - +1.686
     - +1.632
     - +1.572
   * - u_host_egress/ho_data[6]/Q to HO_DATA[6]
     - +1.684
     - +1.695
     - +1.646
     - +1.617
   * - u_host_egress/ho_data[12]/Q to HO_DATA[12]
     - +1.733
     - +1.699
     - +1.699
     - +1.694
   * - u_tx_lane/tx_data[14]/Q to TX_DATA[14]
     - +1.761
     - +1.542
     - +1.739
     - +1.772
   * - u_host_egress/ho_data[2]/Q to HO_DATA[2]
     - +1.762
     - +1.784
     - +1.699
     - +1.707
   * - rb0/macro/A_DOUT[0] to rb0/rdata[0]/D
     - +1.809
     - +1.793
     - +1.783
     - +1.784
   * - u_tx_lane/tx_data[19]/Q to TX_DATA[19]
     - +1.811
     - +1.584
     - +1.786
     - +1.818
   * - rb0/macro/A_DOUT[1] to rb0/rdata[1]/D
     - +1.813
     - +1.797
     - +1.787
     - +1.788
   * - rb0/macro/A_DOUT[6] to rb0/rdata[6]/D
     - +1.814
     - +1.798
     - +1.789
     - +1.789
   * - rb0/macro/A_DOUT[5] to rb0/rdata[5]/D
     - +1.814
     - +1.799
     - +1.789
     - +1.790
   * - rb0/macro/A_DOUT[2] to rb0/rdata[2]/D
     - +1.814
     - +1.799
     - +1.789
     - +1.790
   * - u_tx_lane/tx_data[13]/Q to TX_DATA[13]
     - +1.821
     - +1.595
     - +1.799
     - +1.831

.. list-table:: Sign-off's 20 worst func hold paths at the fast corner, slack in ns
   :header-rows: 1

   * - path
     - sign-off
     - layout tool before
     - layout tool, sign-off SPEF
     - layout tool after
   * - rb1/wdata_q[20]/Q to rb1/macro/A_DIN[20]
     - +0.140
     - +0.156
     - +0.127
     - +0.133
   * - rb0/ren_q/Q to rb0/macro/A_REN
     - +0.142
     - +0.142
     - +0.129
     - +0.131
   * - u_rx_lane/disparity/Q to scan_lockup_10_20/D
     - +0.147
     - +0.142
     - +0.138
     - +0.139
   * - u_hi_lane/upper_data[2]/Q to scan_lockup_9_15/D
     - +0.149
     - +0.146
     - +0.143
     - +0.144
   * - rb1/wdata_q[31]/Q to rb1/macro/A_DIN[31]
     - +0.150
     - +0.162
     - +0.136
     - +0.139
   * - rb1/wdata_q[1]/Q to rb1/macro/A_DIN[1]
     - +0.152
     - +0.159
     - +0.136
     - +0.140
   * - ib1/addr_q[3]/Q to ib1/macro/A_ADDR[3]
     - +0.153
     - +0.159
     - +0.138
     - +0.143
   * - os1/wen_q/Q to os1/macro/A_WEN
     - +0.154
     - +0.152
     - +0.138
     - +0.142
   * - u_link_tx/tag_last[1]/Q to u_link_tx/tag_last[2]/D
     - +0.154
     - +0.150
     - +0.149
     - +0.149
   * - rb0/wdata_q[18]/Q to rb0/macro/A_DIN[18]
     - +0.154
     - +0.150
     - +0.140
     - +0.143
   * - rb0/wdata_q[17]/Q to rb0/macro/A_DIN[17]
     - +0.156
     - +0.153
     - +0.142
     - +0.145
   * - ib1/wdata_q[26]/Q to ib1/macro/A_DIN[26]
     - +0.156
     - +0.171
     - +0.143
     - +0.146
   * - tt/wdata_q[36]/Q to tt/macro/A_DIN[36]
     - +0.157
     - +0.151
     - +0.141
     - +0.143
   * - u_outbound_queue/send_prio[1]/Q to u_link_tx/tag_prio[0][1]/D
     - +0.157
     - +0.154
     - +0.152
     - +0.153
   * - ib1/addr_q[7]/Q to ib1/macro/A_ADDR[7]
     - +0.158
     - +0.163
     - +0.143
     - +0.147
   * - rt/wdata_q[10]/Q to rt/macro/A_DIN[10]
     - +0.158
     - +0.151
     - +0.138
     - +0.141
   * - u_outbound_queue/send_prio[0]/Q to u_link_tx/tag_prio[0][0]/D
     - +0.159
     - +0.147
     - +0.146
     - +0.147
   * - ib0/wen_q/Q to ib0/macro/A_WEN
     - +0.159
     - +0.155
     - +0.145
     - +0.148
   * - rb1/wdata_q[27]/Q to rb1/macro/A_DIN[27]
     - +0.160
     - +0.176
     - +0.148
     - +0.151
   * - u_rb_pair/bank_pipe[0]/Q to u_rb_pair/bank_pipe[1]/D
     - +0.160
     - +0.148
     - +0.146
     - +0.147

.. list-table:: The layout tool's own 20 worst func setup paths at the slow corner before the change, slack in ns
   :header-rows: 1

   * - path
     - sign-off
     - layout tool before
     - layout tool after
   * - HI_DATA[9] to u_tx_lane/tx_data[7]/SCD
     - +3.168
     - +0.037
     - +3.115
   * - HI_DATA[12] to u_tx_lane/tx_data[5]/SCD
     - +3.168
     - +0.038
     - +3.111
   * - HI_DATA[2] to u_tx_lane/tx_data[14]/SCD
     - +3.215
     - +0.089
     - +3.162
   * - HI_DATA[6] to u_tx_lane/tx_data[9]/SCD
     - +3.244
     - +0.114
     - +3.191
   * - HI_DATA[4] to u_tx_lane/tx_data[12]/SCD
     - +3.289
     - +0.164
     - +3.237
   * - HI_DATA[14] to u_tx_lane/tx_data[3]/SCD
     - +3.352
     - +0.223
     - +3.305
   * - HI_DATA[5] to u_tx_lane/tx_data[10]/SCD
     - +3.353
     - +0.228
     - +3.308
   * - HI_DATA[0] to u_tx_lane/tx_data[19]/SCD
     - +3.331
     - +0.233
     - +3.295
   * - HI_DATA[13] to u_tx_lane/tx_data[4]/SCD
     - +3.374
     - +0.246
     - +3.329
   * - HI_FRAME to u_hi_lane/lower_frame/D
     - +3.196
     - +0.247
     - +3.177
   * - HI_DATA[1] to u_tx_lane/tx_data[17]/SCD
     - +3.372
     - +0.265
     - +3.334
   * - HI_DATA[3] to u_inbound_buffer/buffer_status[5]/SCD
     - +3.418
     - +0.346
     - +3.412
   * - HI_DATA[10] to u_tx_lane/tx_data[6]/SCD
     - +3.514
     - +0.405
     - +3.482
   * - HI_DATA[2] to u_hi_lane/lower_data[2]/D
     - +3.300
     - +0.406
     - +3.267
   * - HI_DATA[13] to u_hi_lane/lower_data[13]/D
     - +3.399
     - +0.417
     - +3.338
   * - HI_DATA[6] to u_hi_lane/lower_data[6]/D
     - +3.373
     - +0.427
     - +3.309
   * - HI_DATA[15] to u_hi_lane/lower_data[15]/D
     - +3.396
     - +0.427
     - +3.353
   * - HI_DATA[15] to u_tx_lane/tx_data[2]/SCD
     - +3.549
     - +0.436
     - +3.517
   * - HI_DATA[8] to u_tx_lane/tx_data[8]/SCD
     - +3.547
     - +0.438
     - +3.519
   * - HI_DATA[7] to u_hi_lane/lower_data[7]/D
     - +3.393
     - +0.458
     - +3.369

The layout tool's own 20 worst func hold ends at the fast corner were already within 0.016 ns
of sign-off before the change and are within 0.018 ns after it.

Open points
-----------

- The bond pads' own capacitance (0.31 pF each by the layout tool's extraction) is in neither
  reading now. It is small beside the 10 pF board load, and on an input the constraints' buf_4
  stands for a board driver anyway.
- The ECO stage repairs only when a scene misses, so it no longer adds the 241 hold buffers that
  the old reading brought. Hold at sign-off is +0.104 ns in shift and capture, against the
  0.1 ns margin that the routing stage repairs to.
- The routing stage was not rerun, so its new report is unchecked on a real run. Its extraction
  only feeds that report.
- The ECO stage's repair did not run in the flow with the new reading. A separate session on the
  routed database ran setup and hold repair on the per-corner parasitics without a fault (with a
  hold margin of 0.15 ns for the test, and nothing kept).
- Sign-off ran only slack, electrical and clocks on the new layout (build/signoff/corr and
  build/signoff/corr_elec, all passed), and the GDS was not rebuilt for it. The whole sign-off
  run is still to be done.
