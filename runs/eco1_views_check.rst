Hand-off view check of ECO 1
============================

Run ``eco1-closure`` ran ``make eco1-check-views`` on the ECO's final layout,
after ``make eco1-views`` wrote its views. The LEF, the pin table and the
functional SDC came out byte for byte as release 1.0's. The shift SDC
differs only in the register that anchors the port budgets, and the Liberty
models in their timing values. The tables below are the file
``build/eco1/fde_rx/check_views/comparison.rst`` that
``scripts/check_views.py compare`` wrote in that run, copied unchanged.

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
     - -44.025
     - -44.030
     - -44.982
     - -44.980
   * - fbin
     - ``fbin_data[0]``
     - hold
     - 119.598
     - 119.600
     - 90.729
     - 90.730
   * - eqbin
     - ``eqbin_data[0]``
     - clock to output max
     - 371.829
     - 371.848
     - 207.060
     - 207.093
   * - eqbin
     - ``eqbin_data[0]``
     - clock to output min
     - 318.138
     - 318.026
     - 178.998
     - 178.974
   * - tsym
     - ``tsym_data[0]``
     - setup
     - -48.015
     - -48.020
     - -45.428
     - -45.430
   * - tsym
     - ``tsym_data[0]``
     - hold
     - 122.740
     - 122.740
     - 90.305
     - 90.310
   * - llr
     - ``llr_credit``
     - setup
     - -52.916
     - -52.920
     - -45.523
     - -45.520
   * - llr
     - ``llr_credit``
     - hold
     - 127.357
     - 127.360
     - 92.186
     - 92.190
   * - llr
     - ``llr_data[0]``
     - clock to output max
     - 381.802
     - 381.879
     - 212.747
     - 212.819
   * - llr
     - ``llr_data[0]``
     - clock to output min
     - 329.095
     - 329.002
     - 185.489
     - 185.487
   * - prof
     - ``prof_data[0]``
     - clock to output max
     - 494.844
     - 495.221
     - 256.379
     - 256.592
   * - prof
     - ``prof_data[0]``
     - clock to output min
     - 409.180
     - 409.101
     - 221.412
     - 221.378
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
     - -47.243
     - -47.240
     - -54.602
     - -54.600
   * - scan
     - ``scan_in[0]``
     - hold
     - 143.696
     - 143.700
     - 103.451
     - 103.450
   * - scan
     - ``scan_out[0]``
     - clock to output max
     - 521.058
     - 521.836
     - 294.003
     - 294.271
   * - scan
     - ``scan_out[0]``
     - clock to output min
     - 446.489
     - 446.449
     - 254.935
     - 254.893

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
     - 0.40
   * - tsym
     - 0.01
     - 0.01
   * - llr
     - 0.32
     - 0.10
   * - prof
     - 0.71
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
     - 278.027
     - 263.030
     - -15.0
   * - func
     - SS
     - eqbin out
     - hold
     - 74.002
     - 59.669
     - -14.3
   * - func
     - SS
     - fbin in
     - setup
     - 276.886
     - 276.686
     - -0.2
   * - func
     - SS
     - fbin in
     - hold
     - 44.786
     - 44.557
     - -0.2
   * - func
     - SS
     - llr in
     - setup
     - 222.390
     - 222.545
     - +0.2
   * - func
     - SS
     - llr in
     - hold
     - 72.330
     - 72.105
     - -0.2
   * - func
     - SS
     - llr out
     - setup
     - 212.636
     - 203.010
     - -9.6
   * - func
     - SS
     - llr out
     - hold
     - 78.739
     - 69.544
     - -9.2
   * - func
     - SS
     - prof out
     - setup
     - 315.018
     - 293.681
     - -21.3
   * - func
     - SS
     - prof out
     - hold
     - 92.123
     - 71.516
     - -20.6
   * - func
     - SS
     - ring in
     - setup
     - 4488.882
     - 4489.216
     - +0.3
   * - func
     - SS
     - ring in
     - hold
     - 55.933
     - 55.489
     - -0.4
   * - func
     - SS
     - ring out
     - setup
     - 4419.006
     - 4411.563
     - -7.4
   * - func
     - SS
     - ring out
     - hold
     - 160.420
     - 153.865
     - -6.6
   * - func
     - SS
     - scan in
     - setup
     - 233.759
     - 302.799
     - +69.0
   * - func
     - SS
     - scan in
     - hold
     - 57.694
     - 57.470
     - -0.2
   * - func
     - SS
     - scan out
     - setup
     - 199.114
     - 184.000
     - -15.1
   * - func
     - SS
     - scan out
     - hold
     - 106.124
     - 96.909
     - -9.2
   * - func
     - SS
     - tsym in
     - setup
     - 299.583
     - 299.729
     - +0.1
   * - func
     - SS
     - tsym in
     - hold
     - 52.571
     - 52.344
     - -0.2
   * - func
     - FF
     - eqbin out
     - setup
     - 396.673
     - 388.042
     - -8.6
   * - func
     - FF
     - eqbin out
     - hold
     - 32.278
     - 23.908
     - -8.4
   * - func
     - FF
     - fbin in
     - setup
     - 390.138
     - 390.164
     - +0.0
   * - func
     - FF
     - fbin in
     - hold
     - 13.616
     - 13.489
     - -0.1
   * - func
     - FF
     - llr in
     - setup
     - 317.105
     - 317.186
     - +0.1
   * - func
     - FF
     - llr in
     - hold
     - 24.036
     - 23.907
     - -0.1
   * - func
     - FF
     - llr out
     - setup
     - 318.602
     - 313.124
     - -5.5
   * - func
     - FF
     - llr out
     - hold
     - 34.666
     - 29.550
     - -5.1
   * - func
     - FF
     - prof out
     - setup
     - 385.787
     - 373.402
     - -12.4
   * - func
     - FF
     - prof out
     - hold
     - 43.795
     - 31.766
     - -12.0
   * - func
     - FF
     - ring in
     - setup
     - 4601.515
     - 4601.772
     - +0.3
   * - func
     - FF
     - ring in
     - hold
     - 18.550
     - 18.169
     - -0.4
   * - func
     - FF
     - ring out
     - setup
     - 4576.388
     - 4572.434
     - -4.0
   * - func
     - FF
     - ring out
     - hold
     - 71.640
     - 68.474
     - -3.2
   * - func
     - FF
     - scan in
     - setup
     - 333.643
     - 410.550
     - +76.9
   * - func
     - FF
     - scan in
     - hold
     - 13.733
     - 13.751
     - +0.0
   * - func
     - FF
     - scan out
     - setup
     - 342.997
     - 334.337
     - -8.7
   * - func
     - FF
     - scan out
     - hold
     - 55.119
     - 49.805
     - -5.3
   * - func
     - FF
     - tsym in
     - setup
     - 402.681
     - 402.755
     - +0.1
   * - func
     - FF
     - tsym in
     - hold
     - 20.052
     - 19.921
     - -0.1
   * - shift
     - SS
     - eqbin out
     - setup
     - 5452.734
     - 5442.826
     - -9.9
   * - shift
     - SS
     - eqbin out
     - hold
     - 78.637
     - 69.447
     - -9.2
   * - shift
     - SS
     - fbin in
     - setup
     - 5469.135
     - 5468.933
     - -0.2
   * - shift
     - SS
     - fbin in
     - hold
     - 43.564
     - 43.335
     - -0.2
   * - shift
     - SS
     - llr in
     - setup
     - 5503.526
     - 5503.682
     - +0.2
   * - shift
     - SS
     - llr in
     - hold
     - 71.108
     - 70.883
     - -0.2
   * - shift
     - SS
     - llr out
     - setup
     - 5508.443
     - 5498.802
     - -9.6
   * - shift
     - SS
     - llr out
     - hold
     - 63.516
     - 54.330
     - -9.2
   * - shift
     - SS
     - prof out
     - setup
     - 5379.137
     - 5369.262
     - -9.9
   * - shift
     - SS
     - prof out
     - hold
     - 79.586
     - 70.397
     - -9.2
   * - shift
     - SS
     - ring in
     - setup
     - 5488.882
     - 5489.216
     - +0.3
   * - shift
     - SS
     - ring in
     - hold
     - 55.933
     - 55.489
     - -0.4
   * - shift
     - SS
     - ring out
     - setup
     - 5419.006
     - 5411.563
     - -7.4
   * - shift
     - SS
     - ring out
     - hold
     - 160.420
     - 153.865
     - -6.6
   * - shift
     - SS
     - scan in
     - setup
     - 5495.175
     - 5495.047
     - -0.1
   * - shift
     - SS
     - scan in
     - hold
     - 56.473
     - 56.248
     - -0.2
   * - shift
     - SS
     - scan out
     - setup
     - 5375.444
     - 5365.396
     - -10.0
   * - shift
     - SS
     - scan out
     - hold
     - 116.006
     - 106.818
     - -9.2
   * - shift
     - SS
     - tsym in
     - setup
     - 5491.831
     - 5491.976
     - +0.1
   * - shift
     - SS
     - tsym in
     - hold
     - 51.349
     - 51.122
     - -0.2
   * - shift
     - FF
     - eqbin out
     - setup
     - 5584.048
     - 5578.576
     - -5.5
   * - shift
     - FF
     - eqbin out
     - hold
     - 29.180
     - 24.070
     - -5.1
   * - shift
     - FF
     - fbin in
     - setup
     - 5578.709
     - 5578.736
     - +0.0
   * - shift
     - FF
     - fbin in
     - hold
     - 16.379
     - 16.252
     - -0.1
   * - shift
     - FF
     - llr in
     - setup
     - 5594.566
     - 5594.647
     - +0.1
   * - shift
     - FF
     - llr in
     - hold
     - 26.799
     - 26.670
     - -0.1
   * - shift
     - FF
     - llr out
     - setup
     - 5611.576
     - 5606.094
     - -5.5
   * - shift
     - FF
     - llr out
     - hold
     - 22.676
     - 17.565
     - -5.1
   * - shift
     - FF
     - prof out
     - setup
     - 5553.018
     - 5547.535
     - -5.5
   * - shift
     - FF
     - prof out
     - hold
     - 32.078
     - 26.971
     - -5.1
   * - shift
     - FF
     - ring in
     - setup
     - 5601.516
     - 5601.772
     - +0.3
   * - shift
     - FF
     - ring in
     - hold
     - 18.550
     - 18.169
     - -0.4
   * - shift
     - FF
     - ring out
     - setup
     - 5576.388
     - 5572.434
     - -4.0
   * - shift
     - FF
     - ring out
     - hold
     - 71.640
     - 68.474
     - -3.2
   * - shift
     - FF
     - scan in
     - setup
     - 5599.037
     - 5599.123
     - +0.1
   * - shift
     - FF
     - scan in
     - hold
     - 16.496
     - 16.514
     - +0.0
   * - shift
     - FF
     - scan out
     - setup
     - 5530.429
     - 5524.935
     - -5.5
   * - shift
     - FF
     - scan out
     - hold
     - 55.382
     - 50.096
     - -5.3
   * - shift
     - FF
     - tsym in
     - setup
     - 5591.253
     - 5591.327
     - +0.1
   * - shift
     - FF
     - tsym in
     - hold
     - 22.815
     - 22.684
     - -0.1
