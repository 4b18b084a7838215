Hand-off view check
===================

Run ``views-carrier-clocks`` is ``make check-views`` on the final layout of
run ``release-1.0`` (commit ``f830034``), with the check's two-carrier top
changed to give each carrier clock ports of its own. ``make views`` wrote
the views again first, and the GDS merge ran again before it, because the
work tree's constraint files and GDS merge script were newer than their
outputs. The Liberty models, LEF, SDCs and pin table came out byte for byte
as in run ``release-1.0``, and the GDS differs only in its time stamps. The
tables below are the file ``build/fde_rx/check_views/comparison.rst`` that
``scripts/check_views.py compare`` wrote in that run, copied unchanged. A
second ``make check-views`` after the check scripts' comments were tidied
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
a hold time above zero, comes from the block's clock insertion. These times
and the largest differences are the same as in run ``release-1.0``.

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
     - 263.528
     - -15.0
   * - func
     - SS
     - eqbin out
     - hold
     - 73.811
     - 59.479
     - -14.3
   * - func
     - SS
     - fbin in
     - setup
     - 276.690
     - 276.490
     - -0.2
   * - func
     - SS
     - fbin in
     - hold
     - 44.995
     - 44.767
     - -0.2
   * - func
     - SS
     - llr in
     - setup
     - 222.456
     - 222.610
     - +0.2
   * - func
     - SS
     - llr in
     - hold
     - 72.268
     - 72.040
     - -0.2
   * - func
     - SS
     - llr out
     - setup
     - 212.564
     - 202.940
     - -9.6
   * - func
     - SS
     - llr out
     - hold
     - 78.804
     - 69.610
     - -9.2
   * - func
     - SS
     - prof out
     - setup
     - 315.019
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
     - 233.757
     - 299.849
     - +66.1
   * - func
     - SS
     - scan in
     - hold
     - 57.633
     - 57.410
     - -0.2
   * - func
     - SS
     - scan out
     - setup
     - 199.062
     - 184.252
     - -14.8
   * - func
     - SS
     - scan out
     - hold
     - 106.188
     - 96.975
     - -9.2
   * - func
     - SS
     - tsym in
     - setup
     - 299.354
     - 299.498
     - +0.1
   * - func
     - SS
     - tsym in
     - hold
     - 68.976
     - 68.749
     - -0.2
   * - func
     - FF
     - eqbin out
     - setup
     - 396.898
     - 388.273
     - -8.6
   * - func
     - FF
     - eqbin out
     - hold
     - 32.187
     - 23.825
     - -8.4
   * - func
     - FF
     - fbin in
     - setup
     - 390.054
     - 390.081
     - +0.0
   * - func
     - FF
     - fbin in
     - hold
     - 13.720
     - 13.593
     - -0.1
   * - func
     - FF
     - llr in
     - setup
     - 317.168
     - 317.247
     - +0.1
   * - func
     - FF
     - llr in
     - hold
     - 23.981
     - 23.855
     - -0.1
   * - func
     - FF
     - llr out
     - setup
     - 318.547
     - 313.073
     - -5.5
   * - func
     - FF
     - llr out
     - hold
     - 34.729
     - 29.611
     - -5.1
   * - func
     - FF
     - prof out
     - setup
     - 385.787
     - 373.409
     - -12.4
   * - func
     - FF
     - prof out
     - hold
     - 43.795
     - 31.776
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
     - 333.651
     - 410.610
     - +77.0
   * - func
     - FF
     - scan in
     - hold
     - 15.576
     - 15.449
     - -0.1
   * - func
     - FF
     - scan out
     - setup
     - 343.095
     - 334.438
     - -8.7
   * - func
     - FF
     - scan out
     - hold
     - 55.182
     - 49.869
     - -5.3
   * - func
     - FF
     - tsym in
     - setup
     - 402.566
     - 402.639
     - +0.1
   * - func
     - FF
     - tsym in
     - hold
     - 20.195
     - 20.075
     - -0.1
   * - shift
     - SS
     - eqbin out
     - setup
     - 5447.331
     - 5437.427
     - -9.9
   * - shift
     - SS
     - eqbin out
     - hold
     - 85.457
     - 76.269
     - -9.2
   * - shift
     - SS
     - fbin in
     - setup
     - 5475.952
     - 5475.750
     - -0.2
   * - shift
     - SS
     - fbin in
     - hold
     - 37.871
     - 37.643
     - -0.2
   * - shift
     - SS
     - llr in
     - setup
     - 5510.606
     - 5510.760
     - +0.2
   * - shift
     - SS
     - llr in
     - hold
     - 65.144
     - 64.916
     - -0.2
   * - shift
     - SS
     - llr out
     - setup
     - 5502.470
     - 5492.835
     - -9.6
   * - shift
     - SS
     - llr out
     - hold
     - 70.594
     - 61.409
     - -9.2
   * - shift
     - SS
     - prof out
     - setup
     - 5373.233
     - 5363.360
     - -9.9
   * - shift
     - SS
     - prof out
     - hold
     - 86.596
     - 77.410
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
     - 5499.238
     - 5499.109
     - -0.1
   * - shift
     - SS
     - scan in
     - hold
     - 50.509
     - 50.286
     - -0.2
   * - shift
     - SS
     - scan out
     - setup
     - 5369.791
     - 5359.746
     - -10.0
   * - shift
     - SS
     - scan out
     - hold
     - 123.084
     - 113.897
     - -9.2
   * - shift
     - SS
     - tsym in
     - setup
     - 5498.615
     - 5498.758
     - +0.1
   * - shift
     - SS
     - tsym in
     - hold
     - 61.853
     - 61.625
     - -0.2
   * - shift
     - FF
     - eqbin out
     - setup
     - 5579.328
     - 5573.859
     - -5.5
   * - shift
     - FF
     - eqbin out
     - hold
     - 35.071
     - 29.962
     - -5.1
   * - shift
     - FF
     - fbin in
     - setup
     - 5584.602
     - 5584.628
     - +0.0
   * - shift
     - FF
     - fbin in
     - hold
     - 11.525
     - 11.399
     - -0.1
   * - shift
     - FF
     - llr in
     - setup
     - 5600.604
     - 5600.684
     - +0.1
   * - shift
     - FF
     - llr in
     - hold
     - 21.787
     - 21.661
     - -0.1
   * - shift
     - FF
     - llr out
     - setup
     - 5606.565
     - 5601.079
     - -5.5
   * - shift
     - FF
     - llr out
     - hold
     - 28.714
     - 23.607
     - -5.1
   * - shift
     - FF
     - prof out
     - setup
     - 5548.069
     - 5542.587
     - -5.5
   * - shift
     - FF
     - prof out
     - hold
     - 38.060
     - 32.956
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
     - 5605.075
     - 5605.156
     - +0.1
   * - shift
     - FF
     - scan in
     - hold
     - 13.382
     - 13.255
     - -0.1
   * - shift
     - FF
     - scan out
     - setup
     - 5525.576
     - 5520.081
     - -5.5
   * - shift
     - FF
     - scan out
     - hold
     - 61.420
     - 56.133
     - -5.3
   * - shift
     - FF
     - tsym in
     - setup
     - 5597.113
     - 5597.187
     - +0.1
   * - shift
     - FF
     - tsym in
     - hold
     - 18.001
     - 17.881
     - -0.1

Cause
-----

In run ``release-1.0`` the top read every input's setup 2.7 to 9.4 ps
higher than the flat block, which is optimistic, and every input's hold and
output's setup up to 28.9 ps lower, while the models' own times agreed within
0.82 ps. One port of each group was timed path by path with
``report_checks -format full_clock_expanded`` in a flat session and a top
session on the views of that run. Two causes account for every difference.

The first is the clock driver. The top shared ``clk_core`` and ``clk_ring``
between the carriers, so the SDC's ``BUFx4`` driving cell on each clock port
drove two clock pins, twice the load that it drives in the flat block. The
capture edge of ``fbin_valid`` at SS shows it::

   Flat block, fbin_valid, setup
      1.838   17.169    3.553  892.442 ^ clk_core (in)
                      -14.880 1055.586   library setup time
                               276.690   slack (MET)
   Top of run release-1.0, c0_fbin_valid, setup
      3.676   23.785    7.188  896.077 ^ clk_core (in)
                       19.206  888.583   library setup time
                               281.721   slack (MET)

At SS the clk_core edge reached each carrier 3.6 ps (early) and 5.4 ps
(late) later than in the flat block, with a slew of 24 to 28 ps in place of
17 to 19 ps, and the clk_ring edge 6.6 and 8.5 ps later. At FF the delays
were 2.0 and 2.8 ps on clk_core and 3.4 and 4.3 ps on clk_ring. The model's
arcs follow the later edge, but a budget moved to the top is a fixed time
taken from the flat block's reference arrival. Every input therefore gained
setup slack and lost hold slack, and every output lost setup slack and
gained hold slack, by that delay and the slower slew.

The second is the clock reconvergence pessimism, which the flat block
removes on the output side only. An output's budget counts from the
reference register, whose clock path shares the tree with the launching
register down to their last common buffer::

   Flat block, eqbin_data[38], setup
                       14.438 1089.925   clock reconvergence pessimism
                               278.528   slack (MET)
   Top of run views-carrier-clocks, c0_eqbin_data[38], setup
                        0.000  862.189   clock reconvergence pessimism
                               263.528   slack (MET)

With the removal turned off in the flat session (``sta_crpr_enabled 0``),
the flat outputs lost 3.5 to 20.7 ps and the flat inputs nothing. A top
with one carrier, whose clock ports carry one block's load, then read every
port group within 0.7 ps of that flat reading, apart from the scan inputs'
functional setup. Neither the Liberty models nor their SDC needed a change.

Fix
---

``scripts/check_views.py pair`` now brings out ``clk_core`` and
``clk_ring`` of each carrier as ports of their own (``c0_clk_core``,
``c1_clk_core`` and so on), and ``scripts/check_views_top.tcl`` creates
each clock on both carriers' ports and gives each port the SDC's driving
cell. Each clock pin now sees the load of the flat block. The integration
guide (section Timing models) asks for a driver on each carrier's clock
pins and gives the reference arrivals.

Before and after
----------------

The top's worst slack less the flat block's over the port groups of both
modes, in ps, apart from the scan inputs' functional setup:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - ``release-1.0`` SS
     - ``release-1.0`` FF
     - ``views-carrier-clocks`` SS
     - ``views-carrier-clocks`` FF
   * - Inputs
     - setup
     - +5.0 to +9.4
     - +2.7 to +4.3
     - -0.2 to +0.3
     - 0.0 to +0.3
   * - Inputs
     - hold
     - -7.8 to -12.0
     - -3.8 to -5.5
     - -0.2 to -0.4
     - -0.1 to -0.4
   * - Outputs
     - setup
     - -17.2 to -28.9
     - -9.0 to -16.0
     - -7.4 to -21.3
     - -4.0 to -12.4
   * - Outputs but the ring
     - hold
     - -4.0 to -15.4
     - -2.5 to -9.4
     - -9.2 to -20.6
     - -5.1 to -12.0
   * - Ring outputs
     - hold
     - +2.5
     - +0.9
     - -6.6
     - -3.2
   * - Scan inputs, functional
     - setup
     - +71.3
     - +79.6
     - +66.1
     - +77.0

Every input now reads as the flat block within 0.4 ps, which is inside the
models' own agreement, and every output reads lower by the pessimism that
the flat block removes.

Not checked
-----------

The scan inputs' functional setup still reads 66 ps (SS) and 77 ps (FF)
higher at the top, because three of them reach clk_half and clk_qtr
registers, whose own setup uncertainty the models cannot carry (integration
guide, section Timing models). The path comparisons, the flat session
without the pessimism removal and the one-carrier top were run by hand on
the views of this run, not by a make target. Only the slew and delay at the
clock pins were compared path by path, and the small residue of up to
0.4 ps on the inputs was not traced further.

Bad views
---------

``make check-views-bad`` then failed the check on broken copies of the same
views::

   Broke fbin_data[5], the LEF outline and the setup of llr_credit
   FAIL: LEF: outline (0.0, 0.0, 190.0, 122.31), the database's die (0.0, 0.0, 194.616, 122.31)
   FAIL: LEF: label fbin_data[5] on M4 at (8.844, 122.268) lies on no pin box of the database
   FAIL: LEF: no M5 pin shape at (8.832, 122.226, 8.856, 122.31) for fbin_data[5]
   FAIL: SS c0_llr_credit setup: model -32.880 ps, flat -52.878 ps, off by 20.00 ps
   FAIL: SS c1_llr_credit setup: model -32.880 ps, flat -52.878 ps, off by 20.00 ps
   The check failed the bad views as expected
