Hand-off view check
===================

``make check-views`` on the final layout and views of run ``release-1.0``
(commit ``f830034``), as part of that run's ``make signoff``. The tables below
are the file ``build/fde_rx/check_views/comparison.rst`` that
``scripts/check_views.py compare`` wrote in that run, copied unchanged. The
same check on the layout of ``closure-signoff``, which is the same layout,
wrote the same file.

Layout views::

   LEF: outline 194.616 um by 122.310 um, 308 signal pins (308 on M5), supply pins on M8, M9
   GDS: outline 194.616 um by 122.310 um, 308 signal pins (308 on M5), supply pins on M8, M9
   RESULT layout views: pass
   Boundary times compared: 2416, within 2 ps or 2%
   RESULT timing views: pass

Boundary times in ps from the clock edge at the block's clock pin, with zero
port delays and no clock uncertainty. Flat is the routed block with its
netlist and SPEF; model is carrier 0 of the two-carrier top, timed from the
Liberty model and the LEF with propagated clocks and the 5% derate. An
input's setup and hold times are those that the port must meet; an output's
times are its latest and earliest clock-to-output. A negative setup time, or
a hold time above zero, comes from the block's clock insertion.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Time
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - fbin
     - ``fbin_data[0]``
     - setup
     - -43.729
     - -43.730
     - -44.821
     - -44.820
   * - fbin
     - ``fbin_data[0]``
     - hold
     - 119.284
     - 119.280
     - 90.555
     - 90.560
   * - eqbin
     - ``eqbin_data[0]``
     - clock to output max
     - 371.514
     - 371.533
     - 206.886
     - 206.925
   * - eqbin
     - ``eqbin_data[0]``
     - clock to output min
     - 317.842
     - 317.732
     - 178.838
     - 178.813
   * - tsym
     - ``tsym_data[0]``
     - setup
     - -47.682
     - -47.680
     - -45.236
     - -45.240
   * - tsym
     - ``tsym_data[0]``
     - hold
     - 122.384
     - 122.380
     - 90.097
     - 90.100
   * - llr
     - ``llr_credit``
     - setup
     - -52.878
     - -52.880
     - -45.510
     - -45.510
   * - llr
     - ``llr_credit``
     - hold
     - 127.314
     - 127.310
     - 92.171
     - 92.170
   * - llr
     - ``llr_data[0]``
     - clock to output max
     - 381.760
     - 381.837
     - 212.732
     - 212.798
   * - llr
     - ``llr_data[0]``
     - clock to output min
     - 329.057
     - 328.964
     - 185.476
     - 185.468
   * - prof
     - ``prof_data[0]``
     - clock to output max
     - 494.740
     - 495.124
     - 256.301
     - 256.508
   * - prof
     - ``prof_data[0]``
     - clock to output min
     - 409.074
     - 408.996
     - 221.342
     - 221.311
   * - ring
     - ``ring_in_data[0]``
     - setup
     - 69.062
     - 69.060
     - 25.383
     - 25.380
   * - ring
     - ``ring_in_data[0]``
     - hold
     - -20.286
     - -20.290
     - 1.576
     - 1.580
   * - ring
     - ``ring_out_data[0]``
     - clock to output max
     - 301.981
     - 302.021
     - 143.699
     - 143.787
   * - ring
     - ``ring_out_data[0]``
     - clock to output min
     - 241.525
     - 241.499
     - 123.013
     - 123.007
   * - scan
     - ``scan_in[0]``
     - setup
     - -44.188
     - -44.190
     - -52.753
     - -52.750
   * - scan
     - ``scan_in[0]``
     - hold
     - 139.166
     - 139.170
     - 101.206
     - 101.210
   * - scan
     - ``scan_out[0]``
     - clock to output max
     - 520.743
     - 521.521
     - 293.829
     - 294.100
   * - scan
     - ``scan_out[0]``
     - clock to output min
     - 446.193
     - 446.154
     - 254.774
     - 254.731

Largest difference over every port of a group, both carriers (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - fbin
     - 0.36
     - 0.05
   * - eqbin
     - 0.71
     - 0.41
   * - tsym
     - 0.01
     - 0.01
   * - llr
     - 0.32
     - 0.10
   * - prof
     - 0.70
     - 0.39
   * - ring
     - 0.21
     - 0.17
   * - scan
     - 0.82
     - 0.47

Worst slack of each port group under the hand-off SDC, in ps: the flat block, the two-carrier top
(both carriers alike) and the top's reading less the flat one:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Group
     - Check
     - Flat block
     - Top
     - Top less flat
   * - func
     - SS
     - eqbin out
     - setup
     - 278.528
     - 255.826
     - -22.7
   * - func
     - SS
     - eqbin out
     - hold
     - 73.811
     - 64.686
     - -9.1
   * - func
     - SS
     - fbin in
     - setup
     - 276.690
     - 281.721
     - +5.0
   * - func
     - SS
     - fbin in
     - hold
     - 44.995
     - 37.217
     - -7.8
   * - func
     - SS
     - llr in
     - setup
     - 222.456
     - 227.841
     - +5.4
   * - func
     - SS
     - llr in
     - hold
     - 72.268
     - 64.488
     - -7.8
   * - func
     - SS
     - llr out
     - setup
     - 212.564
     - 195.393
     - -17.2
   * - func
     - SS
     - llr out
     - hold
     - 78.804
     - 74.819
     - -4.0
   * - func
     - SS
     - prof out
     - setup
     - 315.019
     - 286.134
     - -28.9
   * - func
     - SS
     - prof out
     - hold
     - 92.123
     - 76.723
     - -15.4
   * - func
     - SS
     - ring in
     - setup
     - 4488.882
     - 4498.285
     - +9.4
   * - func
     - SS
     - ring in
     - hold
     - 55.933
     - 43.979
     - -12.0
   * - func
     - SS
     - ring out
     - setup
     - 4419.006
     - 4400.052
     - -19.0
   * - func
     - SS
     - ring out
     - hold
     - 160.420
     - 162.938
     - +2.5
   * - func
     - SS
     - scan in
     - setup
     - 233.757
     - 305.079
     - +71.3
   * - func
     - SS
     - scan in
     - hold
     - 57.633
     - 49.858
     - -7.8
   * - func
     - SS
     - scan out
     - setup
     - 199.062
     - 176.549
     - -22.5
   * - func
     - SS
     - scan out
     - hold
     - 106.188
     - 102.183
     - -4.0
   * - func
     - SS
     - tsym in
     - setup
     - 299.354
     - 304.729
     - +5.4
   * - func
     - SS
     - tsym in
     - hold
     - 68.976
     - 61.198
     - -7.8
   * - func
     - FF
     - eqbin out
     - setup
     - 396.898
     - 384.521
     - -12.4
   * - func
     - FF
     - eqbin out
     - hold
     - 32.187
     - 26.478
     - -5.7
   * - func
     - FF
     - fbin in
     - setup
     - 390.054
     - 392.732
     - +2.7
   * - func
     - FF
     - fbin in
     - hold
     - 13.720
     - 9.930
     - -3.8
   * - func
     - FF
     - llr in
     - setup
     - 317.168
     - 319.898
     - +2.7
   * - func
     - FF
     - llr in
     - hold
     - 23.981
     - 20.191
     - -3.8
   * - func
     - FF
     - llr out
     - setup
     - 318.547
     - 309.408
     - -9.1
   * - func
     - FF
     - llr out
     - hold
     - 34.729
     - 32.266
     - -2.5
   * - func
     - FF
     - prof out
     - setup
     - 385.787
     - 369.746
     - -16.0
   * - func
     - FF
     - prof out
     - hold
     - 43.795
     - 34.430
     - -9.4
   * - func
     - FF
     - ring in
     - setup
     - 4601.515
     - 4605.848
     - +4.3
   * - func
     - FF
     - ring in
     - hold
     - 18.550
     - 13.096
     - -5.5
   * - func
     - FF
     - ring out
     - setup
     - 4576.388
     - 4567.366
     - -9.0
   * - func
     - FF
     - ring out
     - hold
     - 71.640
     - 72.543
     - +0.9
   * - func
     - FF
     - scan in
     - setup
     - 333.651
     - 413.260
     - +79.6
   * - func
     - FF
     - scan in
     - hold
     - 15.576
     - 11.784
     - -3.8
   * - func
     - FF
     - scan out
     - setup
     - 343.095
     - 330.685
     - -12.4
   * - func
     - FF
     - scan out
     - hold
     - 55.182
     - 52.548
     - -2.6
   * - func
     - FF
     - tsym in
     - setup
     - 402.566
     - 405.290
     - +2.7
   * - func
     - FF
     - tsym in
     - hold
     - 20.195
     - 16.409
     - -3.8
   * - shift
     - SS
     - eqbin out
     - setup
     - 5447.331
     - 5429.726
     - -17.6
   * - shift
     - SS
     - eqbin out
     - hold
     - 85.457
     - 81.477
     - -4.0
   * - shift
     - SS
     - fbin in
     - setup
     - 5475.952
     - 5480.981
     - +5.0
   * - shift
     - SS
     - fbin in
     - hold
     - 37.871
     - 30.093
     - -7.8
   * - shift
     - SS
     - llr in
     - setup
     - 5510.606
     - 5515.989
     - +5.4
   * - shift
     - SS
     - llr in
     - hold
     - 65.144
     - 57.364
     - -7.8
   * - shift
     - SS
     - llr out
     - setup
     - 5502.470
     - 5485.286
     - -17.2
   * - shift
     - SS
     - llr out
     - hold
     - 70.594
     - 66.617
     - -4.0
   * - shift
     - SS
     - prof out
     - setup
     - 5373.233
     - 5355.660
     - -17.6
   * - shift
     - SS
     - prof out
     - hold
     - 86.596
     - 82.617
     - -4.0
   * - shift
     - SS
     - ring in
     - setup
     - 5488.882
     - 5498.285
     - +9.4
   * - shift
     - SS
     - ring in
     - hold
     - 55.933
     - 43.979
     - -12.0
   * - shift
     - SS
     - ring out
     - setup
     - 5419.006
     - 5400.052
     - -19.0
   * - shift
     - SS
     - ring out
     - hold
     - 160.420
     - 162.938
     - +2.5
   * - shift
     - SS
     - scan in
     - setup
     - 5499.238
     - 5504.340
     - +5.1
   * - shift
     - SS
     - scan in
     - hold
     - 50.509
     - 42.734
     - -7.8
   * - shift
     - SS
     - scan out
     - setup
     - 5369.791
     - 5352.043
     - -17.7
   * - shift
     - SS
     - scan out
     - hold
     - 123.084
     - 119.105
     - -4.0
   * - shift
     - SS
     - tsym in
     - setup
     - 5498.615
     - 5503.990
     - +5.4
   * - shift
     - SS
     - tsym in
     - hold
     - 61.853
     - 54.074
     - -7.8
   * - shift
     - FF
     - eqbin out
     - setup
     - 5579.328
     - 5570.105
     - -9.2
   * - shift
     - FF
     - eqbin out
     - hold
     - 35.071
     - 32.615
     - -2.5
   * - shift
     - FF
     - fbin in
     - setup
     - 5584.602
     - 5587.278
     - +2.7
   * - shift
     - FF
     - fbin in
     - hold
     - 11.525
     - 7.736
     - -3.8
   * - shift
     - FF
     - llr in
     - setup
     - 5600.604
     - 5603.334
     - +2.7
   * - shift
     - FF
     - llr in
     - hold
     - 21.787
     - 17.997
     - -3.8
   * - shift
     - FF
     - llr out
     - setup
     - 5606.565
     - 5597.417
     - -9.1
   * - shift
     - FF
     - llr out
     - hold
     - 28.714
     - 26.261
     - -2.5
   * - shift
     - FF
     - prof out
     - setup
     - 5548.069
     - 5538.833
     - -9.2
   * - shift
     - FF
     - prof out
     - hold
     - 38.060
     - 35.610
     - -2.5
   * - shift
     - FF
     - ring in
     - setup
     - 5601.516
     - 5605.848
     - +4.3
   * - shift
     - FF
     - ring in
     - hold
     - 18.550
     - 13.096
     - -5.5
   * - shift
     - FF
     - ring out
     - setup
     - 5576.388
     - 5567.366
     - -9.0
   * - shift
     - FF
     - ring out
     - hold
     - 71.640
     - 72.543
     - +0.9
   * - shift
     - FF
     - scan in
     - setup
     - 5605.075
     - 5607.807
     - +2.7
   * - shift
     - FF
     - scan in
     - hold
     - 13.382
     - 9.590
     - -3.8
   * - shift
     - FF
     - scan out
     - setup
     - 5525.576
     - 5516.327
     - -9.2
   * - shift
     - FF
     - scan out
     - hold
     - 61.420
     - 58.813
     - -2.6
   * - shift
     - FF
     - tsym in
     - setup
     - 5597.113
     - 5599.836
     - +2.7
   * - shift
     - FF
     - tsym in
     - hold
     - 18.001
     - 14.215
     - -3.8

In the last table the top's readings differ from the flat block's, while
the models' own times agree above within 0.82 ps. Apart from the scan inputs
in the functional mode, every input's setup slack reads 2.7 to 9.4 ps higher
at the top, and every hold slack and every output's setup slack 2.5 to
28.9 ps lower, except the ring outputs' hold, which reads 2.5 ps (SS) and
0.9 ps (FF) higher. The flat block resolves each budget against the clock at
a reference register inside the block, and the top against that register's
arrival as the flat session measured it; why the two readings differ by
these amounts was not traced. The scan inputs' functional setup reads 71 ps
(SS) and 80 ps (FF) higher at the top, because three of them reach clk_half
and clk_qtr registers, whose own setup uncertainty the models cannot carry
(integration guide, section Timing models).

``make check-views-bad`` then failed the check on broken copies of the same
views::

   Broke fbin_data[5], the LEF outline and the setup of llr_credit
   FAIL: LEF: outline (0.0, 0.0, 190.0, 122.31), the database's die (0.0, 0.0, 194.616, 122.31)
   FAIL: LEF: label fbin_data[5] on M4 at (8.844, 122.268) lies on no pin box of the database
   FAIL: LEF: no M5 pin shape at (8.832, 122.226, 8.856, 122.31) for fbin_data[5]
   FAIL: SS c0_llr_credit setup: model -32.880 ps, flat -52.878 ps, off by 20.00 ps
   FAIL: SS c1_llr_credit setup: model -32.880 ps, flat -52.878 ps, off by 20.00 ps
   The check failed the bad views as expected
