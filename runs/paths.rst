Worst paths of the final layout
===============================

This record takes the worst setup path of each clock at SS and the worst hold
path of each clock at FF from the final layout, and says what limits each one
and what you would change first for a faster speed grade. It decided nothing
in the flow. It is meant as the starting point if the block is ever asked to
run faster.

The layout is that of run ``signoff-final``, as rebuilt by ``make signoff`` at
commit ``13a200c`` (run ``clean-rebuild``, which reproduced every figure of
``signoff-final``). The RTL, constraints and flow have not changed since that
commit. The paths were timed on ``build/fde_rx/6_final.odb`` with the
parasitics that the sign-off of that run extracted, copied out of its folder
first::

   make paths PATHS_SPEF_DIR=build/paths/signoff/parasitics

The target runs ``scripts/report_paths.tcl`` in the layout tool, in one session
for each corner and mode (func at SS, func at FF, shift at FF), with the mode's
own SDC. It took 6 to 11 s at 8 threads. It writes each path's full report to
``build/paths/`` and a summary line for each path to
``build/paths/<mode>_<corner>.txt``. The DEF and both SDC files hashed the same
as the inputs listed in that sign-off's report. The sign-off SS and FF
parasitic files are identical, because the kit has one set of extraction
rules. Every driver with a load was annotated (133 drivers without parasitics
drive nothing). Each summary line counts the cells after the launching
register, their delay, the wire delay and the largest fan-out on the path.
All times are in ps.

Summary
-------

.. list-table:: Setup, func, SS
   :header-rows: 1

   * - Capture clock or crossing
     - Slack
     - Path
     - Limited by
     - First change for a faster grade
   * - clk_core
     - +35.1
     - ``u_dm.mantissa1[2]`` to ``u_dm.g_axis[0].u_axis.product[15]``
     - Depth of the demapper's scale multiply, the shared mantissa's fan-out
       of 33, and a hold buffer before the fork
     - SLVT on the multiplier stages, then a second stage for the demapper's
       multiply
   * - clk_half
     - +76.0
     - ``u_wu.u_bin_odd.est4_im[2]`` to ``u_wu.u_bin_odd.power5[33]``
     - Depth of the estimate's power (two 17-bit squares and a sum), and
       130 ps of hold buffers that serve another endpoint
     - Move the hold buffers onto the macro's branch
   * - clk_qtr
     - +133.7
     - ``u_ring.u_regs.snr_hysteresis[0]`` (clk_core) to
       ``u_hp.u_far_end.reach_up[2]``
     - One core period for a ripple add and compare, with the 106.7 ps
       uncertainty of clk_qtr
     - Take the hysteresis and thresholds into clk_qtr by a register
   * - clk_ring
     - +4422.4
     - ``u_ring.u_node.ring_out_data[2]`` to port ``ring_out_data[2]``
     - The 50% output budget, far from critical
     - None
   * - clk_core to clk_half
     - +155.4
     - ``u_wu.hold_beat[0]`` to ``u_wu.u_bin_odd.u_rom.sin[10]``
     - The pilot rotation (square, subtract and table) in the two core periods
       of the multicycle, from a weak holding register
     - Upsize the holding register, then register the rotation index
   * - clk_half to clk_core
     - +296.0
     - ``u_wu.stage_beat[16][4]`` to ``u_eq.shadow_scale[3]``
     - A beat compare of 8 cells with a weak inverter
     - None
   * - clk_core to clk_qtr
     - +133.7
     - The clk_qtr path above
     - As above
     - As above
   * - clk_qtr to clk_core
     - +169.8
     - ``u_hp.u_decode.check_valid`` to ``u_hp.prof_word[8]``
     - Fan-out of the profile load enable to the 32-bit profile word
     - None at 10%
   * - Profile word to the lanes
     - +275.3
     - ``u_hp.prof_word[0]`` to ``u_dm.shadow_offset[7]``
     - A weak register driving 8 loads
     - None

.. list-table:: Hold, FF
   :header-rows: 1

   * - Mode and clock
     - Slack
     - Path
   * - func, clk_core
     - +15.4
     - port ``fbin_valid`` to ``u_eq.in_valid``
   * - func, clk_half
     - +14.9
     - port ``scan_in[1]`` to ``u_wu.u_bin_even.est2[0]/SI``
   * - func, clk_qtr
     - +18.3
     - port ``scan_in[3]`` to ``u_hp.u_decode.prof_data[10]/SI``
   * - func, clk_ring
     - +18.4
     - port ``ring_in_data[7]`` to ``u_ring.u_node.in_data[7]``
   * - shift, clk_core
     - +13.9
     - port ``scan_in[1]`` to ``u_wu.u_bin_even.est2[0]/SI``
   * - shift, clk_ring
     - +18.4
     - port ``ring_in_data[7]`` to ``u_ring.u_node.in_data[7]``

A single path says little about how far a clock could move, so the script also
counts the endpoints of each clock whose setup slack is under a tenth of its
period. A 10% faster grade would take roughly that much from them.

.. list-table:: Endpoints within a tenth of the period, func, SS
   :header-rows: 1

   * - Clock
     - Bound
     - Endpoints
     - By unit
   * - clk_core
     - 88.9 ps
     - 300
     - u_pl 149, u_eq 81, u_dm 61, u_wu 9
   * - clk_half
     - 177.8 ps
     - 135
     - u_wu 135
   * - clk_qtr
     - 355.6 ps
     - 32
     - u_hp 32
   * - clk_ring
     - 1000 ps
     - 0
     -

31 of the 32 clk_qtr endpoints are core-to-quarter crossings, which are timed
over one core period, so for them the bound overstates what a 10% faster grade
would take.

clk_core
--------

::

   Startpoint: u_dm.mantissa1[2]$_DFF_P_ (clk_core)
   Endpoint: u_dm.g_axis[0].u_axis.product[15]$_DFF_P_ (clk_core)
   Fanout    Cap   Slew  Delay   Time   Description
                   38.6    2.2  249.8 ^ u_dm.mantissa1[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
        3    2.7   22.6   62.8  312.6 v u_dm.mantissa1[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        2    1.4   14.6   35.3  348.1 v hold12492/Y (BUFx2_ASAP7_75t_R)
       33   22.9   77.9   65.7  465.0 ^ _075287_/Y (OR2x4_ASAP7_75t_L)
       10    7.8   52.5   37.7  505.1 v _075288_/Y (INVx2_ASAP7_75t_L)
        1    1.4   73.9   52.0  691.5 ^ _075298_/CON (FAx1_ASAP7_75t_R)
      ...
        1    0.6   15.7   42.9 1034.8 v _102405_/Y (AO32x1_ASAP7_75t_L)
                   27.9    0.8 1097.1 ^ u_dm.g_axis[0].u_axis.product[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -26.7 1070.4   clock uncertainty
                          19.1 1089.5   clock reconvergence pessimism
                         -19.5 1070.0   library setup time
                                 35.1   slack (MET)

The path is the demapper's SNR scale, ``sample * (128 + mantissa)``, done in
one core cycle for each of the four axis slices (17 cells, 717 ps of cell
delay and 4.8 ps of wire delay). ``mantissa1`` is shared by the four slices,
so one of its decoded terms drives 33 loads (103 ps in the OR2x4 and the
inverter behind it). The hold buffer ``hold12492`` (35.3 ps) sits before the
fork. It pads the short paths to ``u_dm.mantissa1[3]/SI`` and
``u_dm.mantissa2[2]``, which keep 28.8 and 29.6 ps of hold at FF. Late launch
against early capture costs another 22.5 ps after the pessimism credit.

No single path sets the clk_core limit. The 300 endpoints within 88.9 ps are
all multiplier and accumulator stages: the demapper's products and folds, the
phase loop's derotators, detector, gain, loop filter integrator and NCO, and
the equalizer's lane multipliers. For a faster grade, you would first let the
flow use SLVT cells on these stages (``VT_TAGS``). The target allows 32% SLVT
cells and the layout has none, and the RTL stays as it is. After that, the
demapper's multiply can take a second stage and a copy of the mantissa for
each slice, because the demapper lies outside both fixed latencies. A stage in the derotator or loop
filter would spend the phase loop's margin (7 of 9 cycles, specification,
section Sizes and margins). Moving ``hold12492`` behind the fork gains up to
35 ps on this one path only.

clk_half
--------

::

   Startpoint: u_wu.u_bin_odd.est4_im[2]$_DFF_P_ (clk_half)
   Endpoint: u_wu.u_bin_odd.power5[33]$_DFF_P_ (clk_half)
                   33.6    1.9  246.0 ^ u_wu.u_bin_odd.est4_im[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1    0.6   26.4   84.0  330.0 ^ u_wu.u_bin_odd.est4_im[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        3    1.8   24.9   22.3  352.4 v _063488_/Y (INVx1_ASAP7_75t_R)
        1    0.6   10.7   33.4  386.0 v hold6990/Y (BUFx2_ASAP7_75t_R)
        1    0.5   10.5   28.0  414.1 v hold6991/Y (BUFx2_ASAP7_75t_R)
        1    0.6   15.0   38.9  453.0 v hold6992/Y (BUFx4_ASAP7_75t_R)
        1    0.6   10.6   29.8  482.9 v hold14046/Y (BUFx2_ASAP7_75t_R)
        4    5.7   37.3   43.2  526.1 v rebuffer3351/Y (BUFx2_ASAP7_75t_R)
      ...
        1    0.6   37.2   33.5 1849.5 ^ _106149_/Y (XNOR2xp5_ASAP7_75t_L)
                   27.8    1.9 1983.2 ^ u_wu.u_bin_odd.power5[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -53.4 1929.8   clock uncertainty
                          23.4 1953.2   clock reconvergence pessimism
                         -27.6 1925.6   library setup time
                                 76.0   slack (MET)

The weight unit forms the estimate's power, ``est4_re * est4_re + est4_im *
est4_im``, in one half-rate cycle: 37 cells and 1514 ps of cell delay. Four
hold buffers (130.1 ps) sit on the segment that the squarer shares with the
estimate's write data into ``u_wu.u_est_odd.u_macro/wd_in[19]``. That macro
pin carries the fakeram's own hold time and keeps 60.2 ps of hold at FF
(an estimate, typical macro view). The 135 endpoints within 177.8 ps are
mostly the weight unit's denominators, weights, deviations and powers.

The first change is to place that hold delay on the macro's branch only, which
takes up to 130 ps off this path without touching the RTL. After that, the
power and the denominator can each take a second half-rate stage, since the
weight unit lies outside both fixed latencies.

clk_qtr
-------

::

   Startpoint: u_ring.u_regs.snr_hysteresis[0]$_SDFFE_PP0P_ (clk_core)
   Endpoint: u_hp.u_far_end.reach_up[2]$_SDFF_PP0_ (clk_qtr)
                         2666.7 2666.7   clock clk_core (rise edge)
                   35.2    0.7 2917.5 ^ u_ring.u_regs.snr_hysteresis[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    3.1   51.2   81.8 2999.3 ^ u_ring.u_regs.snr_hysteresis[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.5   77.1   38.6 3064.2 ^ _071290_/CON (FAx1_ASAP7_75t_L)
      ...
        1    0.7   44.8   59.0 3336.1 v _081937_/SN (FAx1_ASAP7_75t_L)
       15   20.8   93.9   51.6 3403.7 ^ rebuffer6289/Y (BUFx3_ASAP7_75t_L)
        1    2.3   26.7   36.9 3515.4 ^ _091735_/Y (AND2x2_ASAP7_75t_R)
                         3555.6 3555.6   clock clk_qtr (rise edge)
                   21.8    1.7 3771.3 ^ u_hp.u_far_end.reach_up[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                        -106.7 3664.6   clock uncertainty
                          20.7 3685.3   clock reconvergence pessimism
                         -35.8 3649.5   library setup time
                                133.7   slack (MET)

The worst clk_qtr path starts on a clk_core register. The far-end choice
compares the SNR minimum with each profile's threshold plus the hysteresis,
and both the thresholds and the hysteresis are ring registers on clk_core.
The path is timed over one core period, from the core edge before a
quarter-rate edge, and it pays the clk_qtr setup uncertainty of 106.7 ps
(3% of the quarter-rate period, 12% of this path's period). Synthesis shares
one add of the SNR minimum and the hysteresis among the 16 comparisons. It is
a ripple chain of seven full adders, and its result drives 15 loads. 31 of the
32 endpoints within 355.6 ps are the ``reach`` and ``reach_up`` flags of these
comparisons.

The first change is to take the hysteresis and thresholds into clk_qtr
through a register, as the weight unit does with its configuration. The path
then has a whole quarter-rate period. These registers change only by a ring
write.

clk_ring
--------

::

   Startpoint: u_ring.u_node.ring_out_data[2]$_DFFE_PP_ (clk_ring)
   Endpoint: ring_out_data[2] (output port clocked by clk_ring)
        2    1.6   42.7   93.0  163.3 v u_ring.u_node.ring_out_data[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        5    9.4  145.8   82.3  245.7 ^ _071414_/Y (INVx1_ASAP7_75t_R)
        1   10.2   83.3   92.3  341.3 ^ rebuffer1047/Y (BUFx2_ASAP7_75t_R)
                        -300.0 9758.1   clock uncertainty
                       -5000.0 4765.0   output external delay
                               4422.4   slack (MET)

The ring port leaves 5 ns to the outside and uses 342 ps inside. The ring
clock stays at 100 MHz whatever the core grade, so nothing changes here.

Crossings and the profile word
------------------------------

::

   Startpoint: u_wu.hold_beat[0]$_DFFE_PP_ (clk_core)
   Endpoint: u_wu.u_bin_odd.u_rom.sin[10]$_DFF_P_ (clk_half)
                         888.9  888.9   clock clk_core (rise edge)
       12    7.7  103.1  107.7 1237.0 ^ u_wu.hold_beat[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    1.5   76.6  103.9 1462.8 v _087754_/SN (FAx1_ASAP7_75t_R)
       13   10.9   90.0   64.7 1813.9 ^ remap5680/Y (AO21x2_ASAP7_75t_R)
      ...
        1    0.6   23.2   63.7 2644.4 ^ _099205_/Y (AO331x1_ASAP7_75t_R)
                         2666.7 2666.7   clock clk_half (rise edge)
                                155.4   slack (MET)

   Startpoint: u_hp.u_decode.check_valid$_SDFF_PP0_ (clk_qtr)
   Endpoint: u_hp.prof_word[8]$_SDFFE_PP0P_ (clk_core)
        1    0.5   28.0   81.1  334.7 v u_hp.u_decode.check_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
       16   16.2   77.6   58.7  393.5 v rebuffer1026/Y (BUFx2_ASAP7_75t_L)
       10   13.3   88.5  101.2  565.7 v remap5473/Y (OR3x2_ASAP7_75t_R)
       21   18.1   92.1   77.7  650.0 v _082165_/Y (OR2x2_ASAP7_75t_L)
       12    9.1   43.5   66.7  717.0 v rebuffer1227/Y (BUFx3_ASAP7_75t_R)
      ...
                         888.9  888.9   clock clk_core (rise edge)
                                169.8   slack (MET)

   Startpoint: u_hp.prof_word[0]$_SDFFE_PP0P_ (clk_core)
   Endpoint: u_dm.shadow_offset[7]$_SDFFE_PP0P_ (clk_core)
        8    8.5  141.9  147.6  399.3 ^ u_hp.prof_word[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                                275.3   slack (MET)

The pilot holding register gets two core periods under its multicycle, and
spends them on the rotation index (the square of the bin, less 128 and the
block phase) and the sine table. ``hold_beat[0]`` is an SDFHx1 driving
12 loads (107.7 ps to its output). Upsizing it is the cheap first step, and
registering the rotation index on clk_half ahead of the table is the next.

The profile word is loaded on the core edge after the quarter-rate edge. Four
stages of the load enable and table select drive 16, 10, 21 and 12 loads and
take 304 ps of the 548 ps between the registers. The word's own fan-out into
the phase loop and the demapper, where the new profile takes effect on the
block boundary, keeps 275 ps, though each of its registers is an SDFHx1 with
148 ps to its output. These paths keep 19% and 31% of the core period, so
neither is the first to fix. The clk_half to clk_core path keeps 296 ps.

Hold
----

::

   Startpoint: scan_in[1] (input port clocked by clk_core)
   Endpoint: u_wu.u_bin_even.est2[0]$_DFF_P_ (clk_half), func, FF
                   17.4    1.5  127.0 ^ u_wu.spare[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0  127.0 v input external delay
        1    6.4   15.4   19.7  147.2 v port_buffer_scan_in_1_/Y (BUFx4_ASAP7_75t_R)
        1    9.9   31.6   24.9  176.2 v rebuffer3305/Y (BUFx2_ASAP7_75t_R)
        1    2.8    8.3   15.1   80.6 ^ u_clk.u_half_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                   21.2    3.5  154.4 ^ u_wu.u_bin_even.est2[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           8.0  162.4   clock uncertainty
                           4.6  167.1   library hold time
                                 14.9   slack (MET)

Every worst hold path starts at an input port. The port's minimum input delay
is 0 from the mean clock arrival, taken at a reference register
(``u_wu.spare[53]`` at 127.0 ps here), while the capturing registers sit 7 to
27 ps later in the tree. The divided clocks' registers are the latest, because
their clock passes the divider gate. Repair padded these paths to its 20 ps
hold margin on the estimated wires, and routing and extraction took about 2 to
6 ps of that. Hold does not depend on the period, so a faster grade needs no
change here.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ``make paths``
     - OpenROAD, same inputs
   * - Setup, func, SS, clk_core
     - +35.8
     - +35.1
     - +35.8
   * - Setup, func, SS, clk_half
     - +81.8
     - +76.0
     - +81.8
   * - Setup, func, SS, clk_qtr
     - +133.8
     - +133.7
     - +133.9
   * - Setup, func, SS, clk_ring
     - +4428.3
     - +4422.4
     - +4428.3
   * - Hold, func, FF, clk_core, clk_half, clk_qtr, clk_ring
     - +15.6, +15.0, +18.4, +18.3
     - +15.4, +14.9, +18.3, +18.4
     - +15.6, +15.0, +18.4, +18.3
   * - Hold, shift, FF, clk_core, clk_ring
     - +13.5, +18.3
     - +13.9, +18.4
     - +13.3, +18.3

Every worst path has the same start and end in the sign-off reports and
here. The last column is OpenROAD (``openroad``) run on the final DEF with the same Liberty,
parasitics and SDC, which matches sign-off to 0.1 ps except in shift. The
differences of the layout tool have two causes:

* Its delay calculation differs on a few cells. On the clk_half path the last
  gate, ``_106149_`` (XNOR2xp5, input B from a full adder's carry with a
  69.6 ps slew, 0.6 fF load), takes 33.5 ps in the layout tool and 28.8 ps in
  OpenROAD, which is 4.8 of the 5.8 ps. Its arcs from B depend on input A
  through ``when`` conditions, which is the likely cause. On clk_core both find
  the same path, and its gates add up to 0.6 to 0.9 ps more in the layout
  tool. That makes the version with a falling endpoint input the worst there
  (35.1 ps, and 36.0 ps in OpenROAD), where OpenROAD's worst ends rising
  (35.8 ps).
* The port budgets count from a reference register that the budget procedure
  picks near the mean clock arrival, and each tool picks another one. The
  layout tool took ``u_wu.spare[53]`` (127.0 ps) in func and
  ``u_dm.u_fifo.g_row[16].row_data[79]`` (126.0 ps) in shift, where sign-off
  took ``u_pl.g_lane[1].u_derotator.high_q[6]`` (127.1 ps) and
  ``u_dm.u_fifo.g_row[11].row_data[27]`` (125.6 ps). The hold slack of a port
  path moves with that arrival. On the ring output, the layout tool takes the
  reference register's early arrival with a pessimism credit (required
  4765.0 ps) and OpenROAD its late arrival (4770.7 ps).

The layout tool was the more pessimistic in setup on every clock. In shift
hold it gave 0.4 ps more slack than sign-off. OpenROAD gave 0.2 ps less, on
another path (``fbin_valid``, reference ``u_wu.spare[66]``), and that
difference was not traced.

Script checks
-------------

``make paths`` failed as it should on two bad inputs. With a parasitics folder
that does not exist, it stopped at ``FAIL: no parasitics at
build/paths/bad/none/SS.spef``. With the parasitics of the ``signoff-2``
layout, it stopped at::

   Drivers without parasitics: 4486, partly annotated: 11004, listed with a load: 15357
   FAIL: build/so_final_keep/parasitics/SS.spef misses the wires of hold10756/Y hold10757/Y ...

Not run
-------

* None of the first changes above was tried. Their gains are read off the
  paths and were not timed.
* Setup at FF, hold at SS, the TT corner and setup in shift were not reported.
  Sign-off checks all of them.
* The flow's own parasitics (``build/fde_rx/final/fde_rx.spef``) were not
  used. They come from another extraction and were not compared.
* ``make paths`` reads the parasitics of the last sign-off run by default, and
  the next sign-off run replaces them. The figures above come from the copy
  named on the command line.
* The script stops when a query finds no path. That case was not provoked.
* Every path into or out of a macro is an estimate, because the fakeram macros
  have a typical view only. Of the paths above, only the macro hold figure of
  the clk_half section rests on it.
