Runs
====

Every run below was made at 8 threads, and each record names the sources it
ran on. Setup and hold are the worst slacks over every
clock, mode and corner, on the extracted final layout where the run reached
it. Overflow is that of global routing against the adjusted capacity, DRC is
the count of markers that sign-off judges, and area is the standard-cell area
without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - ``trial-synthesis``
     - synthesis
     - -353 ps, ideal clocks
     - not recorded
     - not timed
     -
     -
     - 8,389 um2
   * - ``placement-1``
     - detailed placement
     - +30.0 ps, ideal clocks
     - 0
     - -6.7 ps before the tree
     -
     -
     - 8,708 um2 at synthesis
   * - ``signoff-1``
     - GDS, whole sign-off
     - +32.6 ps
     - 0
     - +5.9 ps
     - 1 track on 1 edge
     - 0
     - 10,313 um2
   * - ``grid-1``
     - GDS, sign-off of the grid, drop, DRC and RTL
     - not run
     -
     - not run
     - 1 track on 1 edge
     - 20 (M9.W.5)
     - 10,257 um2
   * - ``signoff-2``
     - GDS, whole sign-off, SIGNOFF PASS
     - +42.2 ps
     - 0
     - +7.0 ps
     - 1 track on 1 edge
     - 0
     - 10,257 um2
   * - ``signoff-final``
     - GDS, whole sign-off, SIGNOFF PASS
     - +35.8 ps
     - 0
     - +13.5 ps
     - 1 track on 1 edge
     - 0
     - 10,610 um2
   * - ``clean-rebuild``
     - ``make signoff`` from an empty build, SIGNOFF PASS
     - +35.8 ps
     - 0
     - +13.5 ps
     - 1 track on 1 edge
     - 0
     - 10,610 um2
   * - ``closure-signoff``
     - ``make signoff`` from an empty build, SIGNOFF PASS with faults
     - +35.8 ps
     - 0
     - +13.5 ps
     - 1 track on 1 edge
     - 0
     - 10,610 um2
   * - ``release-1.0``
     - ``make signoff`` and ``signoff run --release`` from an empty build,
       SIGNOFF PASS in both
     - +35.8 ps
     - 0
     - +13.5 ps
     - 1 track on 1 edge
     - 0
     - 10,610 um2
   * - ``eco1-t0`` to ``eco1-t8``
     - ECO stage on release 1.0's final database, filled and merged
     - -112.9 ps to +20.7 ps, the layout tool's own timing
     - not recorded
     - +13.0 ps to +14.4 ps, the layout tool's own timing
     -
     - not recorded
     - not recorded
   * - ``so_eco1_full``
     - ECO layout ``eco1-t8``, whole sign-off: 25 passed, failed equiv, parasitics, power, drop, record
     - +23.2 ps
     - 0
     - +12.8 ps
     -
     - 0
     - not recorded
   * - ``so_eco1_rec``
     - ECO layout with escaped register names, whole sign-off: 28 passed, failed clocks
     - +11.9 ps
     - 0
     - +12.4 ps
     -
     - 0
     - 10,802 um2
   * - ``eco1-closure``
     - ECO layout of ``c2f2407``, whole sign-off, SIGNOFF PASS
     - +12.9 ps
     - 0
     - +13.3 ps
     -
     - 0
     - 10,804 um2
   * - ``release-1.1``
     - ``make signoff`` (both configurations) and ``signoff run
       signoff/fde_rx_eco1.toml --release`` from an empty build, SIGNOFF PASS in all three
     - +12.9 ps
     - 0
     - +13.3 ps
     -
     - 0
     - 10,804 um2
   * - ``g1250-trial``
     - Grade at 800 ps, final layout and GDS, sign-off's timing group
     - +23.2 ps
     - 0
     - +12.4 ps
     - 2 tracks on 2 edges
     - not run
     - 10,892 um2
   * - ``g1250-full-1``
     - Grade, whole sign-off: 29 passed, failed record (no row yet)
     - +23.2 ps
     - 0
     - +12.4 ps
     - 2 tracks on 2 edges
     - 0
     - 10,892 um2
   * - ``g1250-closure``
     - Grade, whole sign-off with faults and ``--record``, SIGNOFF PASS
     - +23.2 ps
     - 0
     - +12.4 ps
     - 2 tracks on 2 edges
     - 0
     - 10,892 um2
   * - ``so_eco1_ref``
     - ECO 1's final layout, sign-off's timing, power, drop, routing, DRC
       and size checks, for the grade's comparison
     - +12.9 ps
     - 0
     - +13.3 ps
     -
     - 0
     - 10,804 um2

The overflow of 1 track is on the capacity that global routing keeps after
holding back a quarter of each layer's tracks, and the router reports free
tracks on that edge (GRT-9010). Detailed routing ended with no violation in
every run that reached it.

trial-synthesis
---------------

The first synthesis of the complete RTL, which set ``LANES`` and the outline
(``runs/trial_synthesis.rst``).

placement-1
-----------

The flow through detailed placement on the 192.456 um by 120.150 um core,
with scan flops, clock gates, 5% OCV and the clock uncertainties in. Placed
timing at SS with ideal clocks was +30.0 ps on clk_core, +72.5 ps on
clk_half, +105.3 ps on clk_qtr and +287.6 ps on clk_ring, at a placed
utilization of 58.1% and no SLVT cell. The hold figure before the tree has no
meaning for sign-off and was not repaired at this stage.

signoff-1
---------

The first pass through clock trees, routing, ECO, fill and the GDS merge, on
the RTL and testbench of commit ``c33b679`` and the flow of commit
``70e5d85`` with its first power grid.
Timing closed at both corners and the router left no violation, but the whole
sign-off failed three checks::

   ERROR rtl          0 of 1 items passed, 132 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  ir           0 of 2 items passed, 1105 s
           fail drop/VDD: 9.0074 % (at most 3), 63.1 mV at u_eq.u_wgt_even_a.u_macro (78.171, 22.272)
           fail drop/VSS: 8.2121 % (at most 3), 57.5 mV at u_eq.u_wgt_even_a.u_macro (78.171, 21.888)
   ERROR record       0 of 1 items passed, 0 s

The RTL comparison read the demapper's output FIFO as one memory whose rows
have their own gated clocks, which its memory mapping refuses ("write clock 1
is incompatible with other clocks"). The rows were rewritten as separate
registers on the same gated clocks, which changes neither the function nor
the cell count (58,614 cells before and after).

The drop map rose smoothly from 9 mV in the north-east to 62 mV in the
south-west, with every cell in the macro band at 57 to 62 mV. The eight
macros draw 43 of the 63 mW (their Liberty power plus the specification's
macro power), all in the 42 um band along the south edge. Summing the
current times the resistance of each grid segment from the drop analysis's
current file put two thirds of the loss in the 1.6 um M9 straps between the
feed points and that band, and most of the rest in the M7 straps, which ran
in one pair every 20 um. The record check had no committed figures yet.

grid-1
------

The RTL of commit ``1ab985c``, with the FIFO rows as separate registers, and a
denser grid:
6 um M9 straps every 20 um, 2 um M8 straps every 10 um, M7 pairs every
5.12 um and M5 straps every 2.7 um over the macros. The drop fell to 1.43%
(10.0 mV) and the RTL comparison passed, but the DRC deck limits M9 to 2 um::

   FAIL  drc          3 of 4 items passed, 473 s
           fail rule/M9.W.5: 20 of 'Max. width of M9 : 2000nm' at (124.08, 61.16) in fde_rx, ...
   PASS  ir           2 of 2 items passed, 587 s
   PASS  rtl          7 of 7 items passed, 974 s

M9 now runs at 2 um in pairs every 10 um, which keeps the feed points every
20 um on each rail.

signoff-2
---------

The whole sign-off of the layout of commit ``70e5d85``, both modes at SS, TT
and FF, with ``--record``. It passed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 23 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  crossings    8 of 8 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  corners      11 of 11 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  routing      5 of 5 items passed, 438 s
   PASS  bench        16 of 16 items passed, 443 s
   PASS  constrained  19 of 19 items passed, 527 s
   PASS  clocks       22 of 22 items passed, 527 s
   PASS  exceptions   3 of 3 items passed, 527 s
   PASS  sdc          21 of 21 items passed, 527 s
   PASS  macros       15 of 15 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 747 s
   PASS  drc          3 of 3 items passed, 775 s
   PASS  power        4 of 4 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 1286 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goals of the RTL freeze were added to the configuration after
this run. A run of the placement and goals checks alone passed the four
outline goals, and failed only the throughput goal, which such a run does not
measure. Run ``signoff-final`` checked all of them.

signoff-final
-------------

The same sources with the hold margin of repair raised from 10 to 20 ps
(``HOLD_MARGIN``). Run ``signoff-2`` left 7.0 ps of hold at FF, and flat
timing at the top level can read a block's hold a few ps worse than the block
alone, so the margin was doubled while setup still had over 40 ps to spare.
Hold at FF rose to 13.5 ps for 353 um2 of hold buffers, and setup at SS fell
to 35.8 ps. This is the whole sign-off of the final layout at commit
``acd835b``, both modes at SS, TT and FF, with ``--record``. Its figures are
in ``runs/signoff.csv``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 22 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  crossings    8 of 8 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 296 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  corners      11 of 11 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 359 s
   PASS  macros       15 of 15 items passed, 546 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  constrained  19 of 19 items passed, 732 s
   PASS  clocks       22 of 22 items passed, 732 s
   PASS  exceptions   3 of 3 items passed, 732 s
   PASS  sdc          21 of 21 items passed, 732 s
   PASS  routing      5 of 5 items passed, 778 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  ir           2 of 2 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 883 s
   PASS  rtl          7 of 7 items passed, 1308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
     - signoff-final
   * - Setup WNS, func, SS
     - +32.6 ps
     - +42.2 ps
     - +35.8 ps
   * - Hold WNS, FF (func, shift)
     - +5.9 ps
     - +7.0 ps, +7.0 ps
     - +15.0 ps, +13.5 ps
   * - Static drop, worst rail
     - 9.01% (63.1 mV)
     - 2.33% (16.3 mV)
     - 2.34% (16.4 mV)
   * - Power, workload at TT
     - 63.4 mW
     - 63.4 mW
     - 63.6 mW
   * - Cell area
     - 10,313 um2
     - 10,257 um2
     - 10,610 um2
   * - Utilization with taps and macros
     - 60.4%
     - 60.2%
     - 61.7%
   * - Line and branch coverage
     - 99.9% and 97.7%
     - 99.9% and 97.7%
     - 99.9% and 97.7%
   * - Mutants caught, all and control
     - 96.7% and 95%
     - 100% and 95%
     - 100% and 95%

The project's own checks ran on the final layout of ``signoff-final``
(``make check-scan check-x check-clocks check-vt``) and passed. Each failed its
bad input (``make checks-bad``) on the layout of ``signoff-2``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bound
   * - Scan shift through every chain
     - 8 chains (7 of 1,736 or 1,737 flops, 1 of 181), no mismatch
     - every chain
   * - Control outputs after reset, RTL and netlist
     - none unknown
     - none
   * - clk_core skew and insertion, SS and FF
     - 39.7 and 279.4 ps, 24.7 and 163.6 ps
     - 80 and 350 ps
   * - clk_half and clk_qtr insertion, SS
     - 255.6 and 256.0 ps
     - 420 ps
   * - Edge alignment at crossing registers, SS and FF
     - 29.3 ps, 13.9 ps
     - 80 ps
   * - SLVT share
     - 0.0%
     - 32%
   * - Utilization at the start and of the final layout
     - 53.15% and 61.7%
     - 53% at the start

``runs/clock_report.txt`` is the full clock and crossing report, with every
multicycle into and out of a divided domain and its written reason.
``runs/paths.rst`` gives the worst paths of this layout and what limits each clock.

clean-rebuild
-------------

``make signoff`` at commit ``13a200c`` with the build folder emptied first.
It rebuilt every result from synthesis to GDS in about 3 minutes, and the
whole sign-off and the project's own checks took about 22 minutes more. Every
figure matched ``runs/signoff.csv``::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_scan: pass, 8 chains shifted and compared
   check_x: pass, no control output unknown after reset
   check_clocks: pass
   check_vt: pass

Not run
~~~~~~~

* The equivalence of the routed netlist against the RTL by the project's own
  job. Sign-off's ``equiv`` and ``rtl`` compared it, and the job runs on the
  placed netlist in CI.
* The equivalence job on a broken netlist ends undecided after about
  13 minutes, which counts as its failure, so it stays out of CI.

clock-report
------------

``make check-clocks`` on the final layout of ``clean-rebuild``, after the
crossing list was changed to read the SRAM buses bit by bit. It wrote
``runs/clock_report.txt``, which now gives each multicycle path once, with
its commands, clocks, written reason, endpoint count and worst edge
alignment at SS and FF.

The list had read each macro bus (``addr_in``, ``wd_in`` and ``rd_out``) as
one concatenation that matched no net, so every crossing through a macro's
address, write data or read data was missing. Three of the four multicycle
paths end on exactly those pins. The list now splits each bus into its bits,
and each corner checks that every endpoint pin is on the same net in the
database as in the netlist. For each multicycle path, the endpoint count and
the number of launch registers agree with the timer's own paths for the
same ``-from`` and ``-to``. For the holding register the timer also counts
29 scan inputs, which the report leaves out because functional mode holds
``scan_en`` at 0. Skew and insertion did not change::

   RESULT corner SS alignment clk_half registers 603 worst_ps 36.8 over_limit 0
   RESULT corner FF alignment clk_half registers 603 worst_ps 16.2 over_limit 0
        -36.8  clk_half u_wu.stage_beat[1][5]$_DFF_P_ launches to u_wu.u_est_even.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Crossing registers on clk_half and clk_qtr
     - 147 and 119
     - 603 and 119
   * - Worst alignment at crossing registers, SS and FF
     - 29.3 ps, 13.9 ps
     - 36.8 ps, 16.2 ps

The worst pair at SS is a half-rate read address into an estimate macro
(``addr_in[5]``), which is single cycle and has no exception. The
multicycle paths are within the limit of 80 ps:

.. list-table::
   :header-rows: 1

   * - Multicycle path
     - Endpoints
     - SS
     - FF
   * - Pilot holding register
     - 108
     - -20.7 ps
     - +13.9 ps
   * - Estimate writes
     - 84
     - -35.0 ps
     - -13.8 ps
   * - SNR history writes
     - 144
     - -33.5 ps
     - -15.7 ps
   * - Weight writes
     - 160
     - -27.8 ps
     - -10.0 ps

``make check-clocks-multicycle-bad`` puts three buffers in front of the
clock pin of ``u_wu.u_bin_even.u_rom.cos[4]$_DFF_P_``, an endpoint of the
holding register, and the check fails on that path at 266.1 ps (SS) and
136.3 ps (FF). ``make check-clocks-bad`` still fails its own case.

Not run
~~~~~~~

* A reason that does not name its ratio and a multicycle path with no
  endpoint among the crossings were each seen to fail once, in an SS session
  run by hand on a changed copy of the constraints. Neither has a make
  target. Endpoint counts that differ between SS and FF were not provoked.
* The whole ``make checks-bad`` was not run. Only its two clock cases ran.

equivalence-bad
---------------

The equivalence job on broken copies of the placed netlist of
``clean-rebuild`` (``runs/equivalence_bad.rst``). It refuted an inverted
data input of the ``eqbin_valid`` register in 119 s and gave no answer for
two swapped ``eqbin_data`` bits after 775 s.

closure-signoff
---------------

``make signoff`` on a fresh clone of commit ``216e108`` with an empty build
folder, at 8 threads. It took 28 minutes in all. This commit adds the
locked die area goal, the cases ``workload_p1`` and ``cfo_p1`` in the other
clk_half phase, the five planted faults of the design, the ``ring_out_data``
hold check and the new crossing report. The RTL, the constraints and the
flow are those of ``signoff-final``, so the layout came out the same::

   PASS  bench        16 of 16 items passed, 171 s
   PASS  crossings    8 of 8 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 896 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 180 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_scan: pass, 8 chains shifted and compared
   check_x: pass, no control output unknown after reset
   check_clocks: pass
   check_vt: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-final``
     - ``closure-signoff``
   * - Checks passed
     - 29, faults not applicable
     - 30, with 5 of 5 faults caught
   * - Goals
     - 9 of 9
     - 11 of 11, with the die area of 23,803 um2
   * - Setup at SS, hold at FF
     - +35.8 ps, +13.5 ps
     - +35.8 ps, +13.5 ps
   * - Static drop, power
     - 2.34%, 63.6 mW
     - 2.34%, 63.6 mW
   * - Synthesized cells, cell area
     - 58,606, 10,610 um2
     - 58,606, 10,610 um2
   * - Line and branch coverage
     - 99.9%, 97.7%
     - 99.9%, 97.7%
   * - Mutants caught, all and control
     - 100%, 95%
     - 100%, 100%
   * - Edge alignment at crossing registers, SS and FF
     - 29.3 ps, 13.9 ps (macro pins left out)
     - 36.8 ps, 16.2 ps

Each fault was caught by the check that it was written for: the holding
register by the ``hold_still`` assertion in ``run/test=workload``, pilot B
without its extra advance by ``run/test=cfo``, ``prof_phase`` from clk_qtr
by the ``prof_phase`` port check, the ring request kept over a core reset by
``run/test=ring``, and the ring request without its synchronizer by the
``crossings`` item ``synchroniser/u_ring.u_node.req``. The last one takes
the flow to the final database, because crossings reads the layout.

``runs/clock_report.txt`` is the report of this run.

Not run
~~~~~~~

* ``make equivalence-bad`` and ``make paths`` are not part of ``make
  signoff``. Their records (``runs/equivalence_bad.rst``, ``runs/paths.rst``)
  come from the layout of ``clean-rebuild``, which this run reproduced.
* ``make checks-bad`` was not run on this layout.

release-1.0
-----------

Release 1.0. On a fresh clone of commit ``f830034`` with an empty build
folder, at 8 threads, three commands ran one after the other: ``make
signoff`` (29 minutes), ``signoff run signoff/fde_rx.toml --release -j 8``
(26 minutes) and ``make check-views-bad`` (12 s). All three passed. The
commit adds the hand-off view check, which ``make signoff`` now runs last,
and its bad case. The RTL, the constraints and the flow are those of
``closure-signoff``. The final DEF came out byte for byte the same, KLayout's
layout comparison found no difference in the GDS, and the two pictures in
``doc/`` drawn again from this layout came out byte for byte the same.

``make signoff``::

   PASS  bench        16 of 16 items passed, 461 s
   PASS  crossings    8 of 8 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 166 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_scan: pass, 8 chains shifted and compared
   check_x: pass, no control output unknown after reset
   check_clocks: pass
   check_vt: pass
   RESULT layout views: pass
   Boundary times compared: 2416, within 2 ps or 2%
   RESULT timing views: pass

``signoff run signoff/fde_rx.toml --release``, whose report gives
``release: true`` and no check left out::

   PASS  faults       5 of 5 items passed, 211 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that do not apply are the same in both: nothing is frozen,
the kit has no antenna rules, no view is rebuilt, and no macro is a
hardened block.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure-signoff``
     - ``release-1.0``
   * - Checks passed
     - 30, with 5 of 5 faults caught
     - 30, with 5 of 5 faults caught, in both runs
   * - Goals, record
     - 11 of 11, 20 of 20
     - 11 of 11, 20 of 20
   * - Setup at SS, hold at FF
     - +35.8 ps, +13.5 ps
     - +35.8 ps, +13.5 ps
   * - Static drop, power
     - 2.34%, 63.6 mW
     - 2.34%, 63.6 mW
   * - Synthesized cells, cell area
     - 58,606, 10,610 um2
     - 58,606, 10,610 um2
   * - Line and branch coverage
     - 99.9%, 97.7%
     - 99.9%, 97.7%
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
   * - Edge alignment at crossing registers, SS and FF
     - 36.8 ps, 16.2 ps
     - 36.8 ps, 16.2 ps
   * - Timing models against the flat block
     - not checked
     - 2,416 times within 0.82 ps (SS) and 0.47 ps (FF)

Setup and hold slack at each corner and mode, from the release run's
``slack`` check (func and shift, worst over setup, output setup, hold and
output hold):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +35.8 ps
     - +41.0 ps
     - +283.2 ps
     - +25.1 ps
     - +317.0 ps
     - +15.0 ps
   * - shift
     - +4,913 ps
     - +41.0 ps
     - +4,943 ps
     - +26.5 ps
     - +4,956 ps
     - +13.5 ps

Clocks. ``runs/clock_report.txt`` is the report of ``make check-clocks`` in
this run. The divided clocks' edges lie within 36.8 ps (clk_half) and
11.7 ps (clk_qtr) of their clk_core partners at SS, and within 16.2 ps and
11.6 ps at FF, against 80 ps, at every crossing register and macro pin. Its
last section lists the four multicycles of the functional SDC, each with its
reason tied to the 2:1 ratio, its endpoints and its alignment at SS and FF.

Bench. The release run's ``bench`` check ran all 12 runs, and each ended
with BENCH PASS. Every eqbin beat, LLR word and profile report is compared
with the model in each case run. ``workload`` and ``cfo`` run in clk_half
phase 0 and ``workload_p1`` and ``cfo_p1`` in phase 1, where the header
latency is 12 and 11 cycles. ``workload`` changes the profile in every
frame (QPSK, then QPSK, 16, 64, 256-QAM twice, back to back), and both
workload runs left 48 blocks (24,576 symbols) at ``eqbin`` in 12,288 cycles,
2.0 symbols per core cycle. The ``latency`` run measured a loop latency of
7 core cycles (at most 9) and a header latency of 11 to 14 cycles over the
four divider phases (at most 28), recorded as ``bench_loop_latency_cycles``
and ``bench_header_latency_cycles``::

   [3697] header: start 1 after prof_phase, divider phase 0, latency 12 cycles
   [8287] header: start 2 after prof_phase, divider phase 1, latency 11 cycles
   [11990] header: start 3 after prof_phase, divider phase 2, latency 14 cycles
   [15694] header: start 4 after prof_phase, divider phase 3, latency 13 cycles
   FIGURE header_latency_cycles 14
   FIGURE loop_latency_cycles 7

Views. ``make views`` wrote the GDS, LEF, both timing models, netlist,
SPEF, both mode SDCs and the pin order (308 signal pins), and ``make
check-views`` read them as ``runs/views_check.rst`` records.

Not run
~~~~~~~

* ``make equivalence-bad``, ``make paths`` and ``make checks-bad`` are not
  part of ``make signoff`` and were not run on this layout. Their records
  (``runs/equivalence_bad.rst``, ``runs/paths.rst``) come from the layout of
  ``clean-rebuild``, which this run reproduced.
* No top level was timed flat with the block's netlist and SPEF; the view
  check times the flat block alone and the two-carrier top from the models.

ECO 1 trial layouts
-------------------

The scripted ECO stage (``make eco1-layout``) ran on release 1.0's final database for four versions of the
RTL patch, each to a filled database and GDS in about 2 minutes, with sign-off's slack check
(``--only slack``) on the results. Figures are the layout tool's after repair and sign-off's where named.

.. list-table::
   :header-rows: 1

   * - Patch of the integrator limit
     - Cells added, removed
     - Worst setup at SS
     - Worst path
   * - Clip of the lane sum before the shift (``so_eco1_dev``)
     - 1,657, 787
     - -37.7 ps (sign-off)
     - ``u_detector.error`` to ``u_loop_filter.integrator``
   * - Clip selected after two adders
     - 1,594, 539
     - -124.8 ps
     - into ``integrator``
   * - Registered per-lane flags (``so_eco1_slack``)
     - 1,742, 806
     - -117.1 ps (sign-off)
     - ``u_detector.below`` through 22 new gates to ``integrator[13]``
   * - Clipped error register in each detector
     - 1,828, 593
     - -112.9 ps
     - into ``u_detector.error[2]``

Every version adds logic to the loop filter's one-cycle loop that the ECO builds from new cells, placed
beside their neighbours, which repair resized but did not restructure. Hold at FF, electrical and
routing checks passed in ``so_eco1_dev``, and frozen failed there only on a stale exception list. The
equivalence check, crossings, DRC, LVS and a whole sign-off run were not made on any version. The next
section closes the layout.

ECO 1 closure
-------------

Release 1.0 was rebuilt from an empty build folder at commit ``78a3273`` (its final DEF hashed as in run
``release-1.0``), and ``make eco1-layout`` ran again with the last patch of the trials above: setup at SS
-112.9 ps after repair, in the layout tool's own timing. The runs below each changed one thing and ran
the ECO stage (about 2 minutes at 8 threads) and, where named, sign-off's checks on the result.

Diagnosis of ``eco1-t0``, the first run, from its worst paths at SS:

* ``u_slicer.coarse_q[0]`` to ``u_detector.error[2]``, -112.9 ps: the release's 13-bit magnitude sum
  (a ripple of eight majority gates, about 500 ps), then seven new gates of the limit's compare
  (about 270 ps) and the register's multiplexer. The compare waited for the sum's last carry.
* ``u_detector.error_full[0]`` to ``u_loop_filter.correction[3]``, -92.0 ps: the proportional path's new
  adder, built from new cells as a ripple of AO32 gates of 62 to 74 ps each, then the shifter.
* Repair on the routed wires changed only a few cells at a time (every row of its table a ``c`` row): it
  resized 69 cells and buffered or rebuilt none.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added, removed
     - Release cells moved
     - Setup at SS after repair
   * - ``eco1-t0``
     - the patch and stage of ``78a3273``
     - 1,828, 593
     - 9
     - -112.9 ps
   * - ``eco1-t1``
     - routed repair may spend 20% of area for 1% of period
     - 1,828, 593
     - 11
     - -112.7 ps: still only ``c`` rows
   * - ``eco1-t2``
     - the limit tested on the magnitudes beside the sum (commit ``2866861``), and repair of the new
       cells on placement estimates before routing, with release cells dont_touch
     - 2,256, 592
     - 87
     - +20.7 ps
   * - ``eco1-t3``
     - also every net that the edit left alone dont_touch
     - 2,104, 592
     - 68
     - +4.2 ps
   * - ``eco1-t4`` to ``eco1-t6``
     - also no cell moves and no placing again in that repair
     - 2,104, 592
     - 68
     - +4.1 ps: the moves came from the repair's own legalization
   * - ``eco1-t8``
     - release cells locked during that repair (commit ``aa27c76``)
     - 2,105, 592
     - 0
     - +6.1 ps; sign-off's slack check (``so_eco1_slack``) +23.2 ps, hold at FF +12.8 ps

``so_eco1_full``, a whole sign-off run of ``signoff/fde_rx_eco1.toml`` on ``eco1-t8``, passed 25 checks
and failed four:

* equiv: 7 registers of the equalizer's multipliers (``u_eq.u_lane_*.im_lo[8]`` to ``[11]``) undecided.
  The patched synthesis had built those multipliers in another form than release 1.0's, whose cells the
  ECO keeps. Synthesis now follows the release's choices where the text is unchanged (commit
  ``7a84d82``: 315 of 360 operators), and equiv passed in 102 s (``so_eco1_equiv``).
* parasitics, power and drop: 251 nets without parasitics. The stage had named its new registers with
  plain brackets, where the database keeps the escaped names that it reads from the netlist, so the
  extracted parasitics did not fit them. New names are escaped now (commit ``d5f64ab``), and the three
  checks passed (``so_eco1_slack2``, setup +11.9 ps).
* record: no recorded figures for ``fde_rx_eco1`` yet.

``so_eco1_rec``, the next whole run, passed 28 checks and failed clocks: the clock pin of the new register
``u_wu.snr_write_even`` had 62.0 ps of slew at TT (limit 60 ps). The register stood some 78 um from the
only leaf buffer of its siblings' gate, where no release register stands further than 40.7 um from its
leaf. Each new register now takes the nearest leaf buffer of its siblings' nets and moves to within 40 um
of it before legalization (commit ``c2f2407``): clocks passed, setup +12.9 ps, hold +13.3 ps
(``so_t10``, slack and clocks only).

eco1-closure
------------

``signoff run signoff/fde_rx_eco1.toml -j 8 --record`` on the ECO layout of commit ``c2f2407``, with
``make eco1-checks``, ``make eco1-check-views`` and ``make eco1-picture`` beside it::

   PASS  equiv        6 of 6 items passed, 308 s
   PASS  frozen       7 of 7 items passed, 213 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  clocks       22 of 22 items passed, 582 s
   PASS  drc          3 of 3 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 1504 s
   PASS  goals        19 of 19 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde_rx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_scan: pass, 8 chains shifted and compared
   check_x: pass, no control output unknown after reset
   check_clocks: pass
   check_vt: pass
   RESULT layout views: pass
   Boundary times compared: 2416, within 2 ps or 2%
   RESULT timing views: pass

The four-state reset check ran on the patched RTL and on its synthesized netlist. The view check's
tables are ``runs/eco1_views_check.rst``, and the picture is ``doc/eco1_layout.png``. Release 1.0's
figures are those of run ``release-1.0``; the cell counts are sign-off's frozen check against release
1.0's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``eco1-closure``
   * - Cells added, removed, resized, moved
     -
     - 2,205 (2,081 gates, 124 registers), 590, 3, 0
   * - Nets rerouted
     -
     - 4,458
   * - Synthesized cells
     - 58,606
     - 59,789
   * - Cell area
     - 10,610 um2
     - 10,804 um2
   * - Setup at SS, func and shift
     - +35.8 ps, +4,913 ps
     - +12.9 ps, +4,913 ps
   * - Hold at FF, func and shift
     - +15.0 ps, +13.5 ps
     - +13.8 ps, +13.3 ps
   * - Static drop, power
     - 2.34%, 63.6 mW
     - 2.34%, 64.1 mW
   * - DRC violations
     - 0
     - 0
   * - Wire length
     - 344,258 um
     - 362,441 um
   * - Line and branch coverage, mutants caught
     - 99.9%, 97.7%, 100%
     - 99.87%, 97.73%, 100% (30 of 30, 20 of 20 in control logic)

The worst path through the new logic is the worst path of the layout, into the clipped error register
of a phase detector on the decided-symbol branch. It runs through the release's multiplier cells, the new
limit's gates and two gates that repair rebuilt (``remap``)::

   Startpoint: u_pl.g_lane[1].u_slicer.coarse_q[6]$_DFF_P_
   Endpoint: u_pl.g_lane[1].u_detector.error[12]$_SDFF_PP0_
        0.9146 ^ _103543_/Y (AO32x1_ASAP7_75t_L)
        0.9275 v _103544_/Y (INVx1_ASAP7_75t_L)
        0.9527 v rebuffer15309/Y (BUFx3_ASAP7_75t_L)
        1.0090 v eco1_103318/Y (OA331x2_ASAP7_75t_L)
        1.0313 ^ remap15429/Y (NAND2x1_ASAP7_75t_L)
        1.0435 v remap15431/Y (AOI21x1_ASAP7_75t_L)
        1.0716 v eco1_103343/Y (OR2x2_ASAP7_75t_L)
        1.0717 v u_pl.g_lane[1].u_detector.error[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                 1.0846   data required time
                 0.0129   slack (MET)

Not run on this layout: ``make equivalence-bad``, ``make paths`` and ``make checks-bad``, whose records
come from release 1.0's layouts.

release-1.1
-----------

Release 1.1. On a fresh clone of commit ``31346b1`` with an empty build folder, at 8 threads, two commands
ran one after the other: ``make signoff`` (66 minutes) and ``signoff run signoff/fde_rx_eco1.toml --release
-j 8`` (27 minutes). Both passed. The sign-off's lock had no copy of the locked limits beside the clone
during ``make signoff``, so lock was not applicable in both of its sign-off runs; the copy was put beside
the clone before the ``--release`` run, whose lock check passed. ``make check-release-def`` found release
1.0's final DEF with the hash of run ``release-1.0``, and the ECO's final DEF came out byte for byte as in
run ``eco1-closure``.

``make signoff``::

   SIGNOFF PASS fde_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   check_scan: pass, 8 chains shifted and compared
   check_x: pass, no control output unknown after reset
   check_clocks: pass
   check_vt: pass
   Boundary times compared: 2416, within 2 ps or 2%
   check_hash: pass, equal to runs/release_1_0_def.sha256
   SIGNOFF PASS fde_rx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_scan: pass, 8 chains shifted and compared
   check_clocks: pass
   check_vt: pass
   check_x: pass, no control output unknown after reset
   check_x: pass, no control output unknown after reset
   Boundary times compared: 2416, within 2 ps or 2%

``signoff run signoff/fde_rx_eco1.toml --release``, whose report gives ``release: true`` and no check left
out::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fde_rx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those of run ``eco1-closure`` (setup at SS +12.9 ps, hold at FF +13.3 ps, 59,789
synthesized cells, 2,205 cells added and 590 removed, drop 2.34%, 64.1 mW), and its record check found
every figure of ``runs/signoff.csv`` again. The four checks that do not apply: the kit has no antenna
rules, no view is rebuilt, no macro is a hardened block, and the configuration lists no planted fault.


Speed grade 1250
----------------

The grade's runs are made on commits that hold ``g1250/`` and the grade's
constraints. ``make check-release-def`` and ``make check-eco1-def`` passed
on the build folder after the grade's targets were added. No layout stage of
release 1.0 or ECO 1 ran again, only their GDS merges.

g1250-trial
~~~~~~~~~~~

Release 1.1's RTL (the copy with ECO 1's patch) synthesized and laid out at
a core period of 800 ps with the release's flow and settings unchanged, RVT
and LVT only, on commit ``fa0abf6``: ``make g1250-final g1250-gds``, then
``signoff run signoff/fde_rx_1250.toml --only timing`` on the final layout
and ``make g1250-paths`` with that run's parasitics. Every stage took under
20 s at 8 threads (``build/g1250/fde_rx/reports/stage_times.txt``), and the
GDS merge 49 s.

Synthesis gave 60,564 cells with a worst slack of -313.9 ps by ideal clocks
and fan-out wires, before any repair. Placement and its repair left +12.1 ps
on clk_core by ideal clocks, and the layout tool's own timing after routing
and extraction gave +13.1 ps setup at SS and +12.4 ps hold at FF. The
sign-off's timing group passed::

   PASS  slack        36 of 36 items passed, 212 s
   PASS  clocks       22 of 22 items passed, 503 s
   figures: period_ns=0.8 setup_slack_ns=0.023161 hold_slack_ns=0.01237 timed_endpoints=51142

The worst paths by class, from ``build/g1250/paths/func_SS.txt`` and
``func_FF.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Cells, cell and wire delay
     - Path
   * - clk_core
     - +22.6 ps
     - 21, 638.5 ps, 8.5 ps
     - ``u_eq.weight_odd[10]`` to ``u_eq.u_lane_odd.re_hi[19]``
   * - clk_half
     - +67.9 ps
     - 40, 1314.4 ps, 13.7 ps
     - ``u_wu.u_bin_even.rot_re[14]`` to ``u_wu.u_bin_even.dev3_im[9]``
   * - clk_qtr (core to quarter)
     - +87.8 ps
     - 12, 487.1 ps, 5.8 ps
     - ``u_ring.u_regs.snr_hysteresis[1]`` to ``u_hp.u_far_end.reach_up[12]``
   * - clk_core to clk_half (multicycle)
     - +114.6 ps
     - 31, 1237.9 ps, 8.6 ps
     - ``u_wu.hold_phase[0]`` to ``u_wu.u_bin_even.u_rom.cos[10]``
   * - clk_qtr to clk_core
     - +134.4 ps
     - 8, 452.8 ps, 22.3 ps
     - ``u_hp.u_decode.check_crc_ok`` to ``u_hp.prof_word[29]``
   * - clk_half to clk_core
     - +213.4 ps
     - 8, 391.7 ps, 5.0 ps
     - ``u_wu.stage_beat[16][7]`` to ``u_eq.shadow_scale[2]``
   * - Hold at FF, macro write data
     - +12.4 ps
     - 1, 17.6 ps, 14.3 ps
     - ``u_wu.u_bin_even.weight[4]`` to ``u_eq.u_wgt_even_b.u_macro/wd_in[4]``

Near-critical endpoints at SS::

   near  SS func  clk_core  630 endpoints under 80.0 ps, 18935 gates in their cones: u_pl 352 (worst 25.6 ps),
         u_dm 142 (worst 25.7 ps), u_eq 122 (worst 22.6 ps), u_wu 14 (worst 36.9 ps)
   near  SS func  clk_half  212 endpoints under 160.0 ps, 14282 gates in their cones: u_wu 212 (worst 67.9 ps)
   near  SS func  clk_qtr   31 endpoints under 320.0 ps, 320 gates in their cones: u_hp 31 (worst 87.8 ps)

The near-critical endpoints are multiplier and accumulator stages, limited
by logic depth. No path is limited by wire, by a macro pin or by a crossing.
The grade therefore needed no change of flow, threshold mix or RTL, and the
specification's section Speed grade 1250 takes this layout as the grade's.
The project's checks (``make g1250-checks``) and the view check (``make
g1250-check-views``) passed on it: floorplan and scan settings, eight chains
shifted with no mismatch, no control output unknown after reset on the RTL
and the netlist, skew 40.8 ps, insertion 281.1 ps (clk_core, SS), edge
alignment 27.7 ps (SS) and 21.0 ps (FF) at 755 crossing registers, 0% SLVT,
and 2,416 boundary times within 2 ps or 2%.

g1250-full-1
~~~~~~~~~~~~

The whole sign-off on the trial's layout, with the configuration as it stood
before its planted faults were listed (``signoff run
signoff/fde_rx_1250.toml``, 27 minutes). 29 checks passed. record failed
because ``runs/signoff.csv`` had no row for the grade yet, and faults was not
applicable because none was listed::

   PASS  ir           2 of 2 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1568 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_symbols_per_cycle=2 synth_cells=60556 cell_area_um2=10892 wire_length_um=3.4778e+05
            power_mw=71.388 setup_slack_ns=0.023161 hold_slack_ns=0.01237
   SIGNOFF FAIL fde_rx_1250 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The drop was 2.59% on VDD and 2.43% on VSS. A separate run of the faults
check (``--only faults``) caught all seven planted faults of the grade.

g1250-closure
~~~~~~~~~~~~~

The whole sign-off of the grade on the trial's layout, with its seven
planted faults listed, on commit ``491fea3``: ``signoff run
signoff/fde_rx_1250.toml --record -j 8`` (30 minutes). It passed and wrote
the grade's rows of ``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  rtl          7 of 7 items passed, 1430 s
   PASS  faults       7 of 7 items passed, 301 s
   SIGNOFF PASS fde_rx_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

The layout is the one that ``g1250-trial`` made, and the project's checks of
that run stand for it. The SLVT what-if of the specification's closure plan
(``make g1250-slvt-whatif``) ran on it with this run's parasitics::

   whatif SS func  before   setup clk_core    22.6 ps, 630 endpoints under 80 ps, worst hold   41.6 ps
   whatif: 3311 cells swapped to SLVT, 4.5% of 73364, 0 without a twin kept
   whatif SS func  swapped  setup clk_core    36.6 ps, 117 endpoints under 80 ps, worst hold   41.6 ps
   whatif FF func  swapped  setup clk_core   274.8 ps, 0 endpoints under 80 ps, worst hold   12.4 ps
   whatif FF shift swapped  setup clk_core  5522.8 ps, 0 endpoints under 1000 ps, worst hold   12.4 ps

Release 1.1's figures for the comparison come from run ``so_eco1_ref``:
``signoff run signoff/fde_rx_eco1.toml --only
slack,power,ir,routing,drc,placement,size,parasitics,corners`` on ECO 1's
final layout, whose DEF hashes as in run ``release-1.1``. Its figures equal
those recorded for ``eco1-closure`` (setup +12.9 ps, hold +13.3 ps, 64.1 mW,
362,441 um of wire). The clock figures of both layouts come from ``make
check-clocks`` on their final layouts (``eco1-checks`` and ``g1250-checks``).
The table was written by ``scripts/compare_layouts.py`` from those reports
and the two final DEFs, and is copied unchanged::

   python3 scripts/compare_layouts.py --labels ... \
     --reports build/so_eco1_ref/report.json build/signoff/fde_rx_1250/report.json \
     --clocks build/eco1/checks/clocks/clock_report.txt build/g1250/checks/clocks/clock_report.txt \
     --defs build/eco1/fde_rx/final/fde_rx.def build/g1250/fde_rx/final/fde_rx.def

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``so_eco1_ref``)
     - Grade (``g1250-closure``)
   * - Core clock period
     - 888.9 ps
     - 800.0 ps
   * - Synthesized cells
     - 59,789
     - 60,556
   * - Placed cells
     - 72,532
     - 73,364
   * - RVT, LVT, SLVT cells
     - 55,014, 17,518, 0
     - 49,792, 23,572, 0
   * - SLVT share
     - 0.0%
     - 0.0%
   * - SLVT cells by unit
     - none
     - none
   * - Cell area
     - 10,804 um2
     - 10,892 um2
   * - Utilization of the core
     - 62.5%
     - 62.9%
   * - Hold buffers
     - 8,755
     - 8,529
   * - Setup, func, SS
     - +12.9 ps
     - +23.2 ps
   * - Hold, func, SS
     - +40.4 ps
     - +41.6 ps
   * - Setup, func, TT
     - +276.9 ps
     - +241.5 ps
   * - Hold, func, TT
     - +25.1 ps
     - +28.1 ps
   * - Setup, func, FF
     - +316.7 ps
     - +275.3 ps
   * - Hold, func, FF
     - +13.8 ps
     - +12.4 ps
   * - Setup, shift, SS
     - +4913.2 ps
     - +4921.9 ps
   * - Hold, shift, SS
     - +40.4 ps
     - +41.6 ps
   * - Setup, shift, TT
     - +4943.1 ps
     - +4948.7 ps
   * - Hold, shift, TT
     - +25.6 ps
     - +28.1 ps
   * - Setup, shift, FF
     - +4956.1 ps
     - +4960.8 ps
   * - Hold, shift, FF
     - +13.3 ps
     - +12.4 ps
   * - Skew, clk_core, clk_half, clk_qtr, SS
     - 41.0, 19.2, 5.2 ps
     - 40.8, 10.3, 4.0 ps
   * - Insertion, clk_core, clk_half, clk_qtr, SS
     - 280.8, 261.2, 256.1 ps
     - 281.1, 261.2, 262.2 ps
   * - Edge alignment, clk_half, clk_qtr, SS
     - 37.6, 11.8 ps
     - 27.7, 10.0 ps
   * - Skew, clk_core, clk_half, clk_qtr, FF
     - 25.5, 16.0, 5.1 ps
     - 26.6, 10.4, 4.0 ps
   * - Insertion, clk_core, clk_half, clk_qtr, FF
     - 164.3, 159.4, 153.1 ps
     - 165.0, 151.8, 151.6 ps
   * - Edge alignment, clk_half, clk_qtr, FF
     - 16.4, 11.6 ps
     - 21.0, 8.4 ps
   * - Power on the workload, TT
     - 64.1 mW
     - 71.4 mW
   * - Internal, switching, leakage, macros included
     - 37.5, 7.48, 1.06 mW
     - 42.1, 8.25, 1.06 mW
   * - Macros
     - 43.3 mW
     - 48.0 mW
   * - Static drop, worst rail
     - 2.34%
     - 2.59%
   * - Wire length
     - 362,441 um
     - 347,776 um
   * - DRC violations judged
     - 0
     - 0

Hold buffers are the cells that hold repair named ``hold*``. The power is at
TT on the sign-off workload, and the macros' part, which is the largest,
comes from their typical view and the fakeram figures of each configuration's
limits. The standard cells leak 0.03 mW of the 1.06 mW.

The worst path of each clock, from ``make g1250-paths`` with this run's
parasitics (the layout tool's timer, 0.6 ps more pessimistic than the
sign-off on clk_core):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack
     - Path
     - Limited by
   * - clk_core
     - +22.6 ps
     - ``u_eq.weight_odd[10]`` to ``u_eq.u_lane_odd.re_hi[19]``
     - The equalizer lane's weight multiply: 21 cells, 638.5 ps of cell
       delay and 8.5 ps of wire, with a fan-out of 25 on the weight's
       decoded bit
   * - clk_half
     - +67.9 ps
     - ``u_wu.u_bin_even.rot_re[14]`` to ``u_wu.u_bin_even.dev3_im[9]``
     - The weight unit's deviation from the estimate: 40 cells, 1314.4 ps
       of cell delay
   * - clk_qtr
     - +87.8 ps
     - ``u_ring.u_regs.snr_hysteresis[1]`` (clk_core) to
       ``u_hp.u_far_end.reach_up[12]``
     - An add and compare in one core period, with clk_qtr's 96 ps of
       uncertainty
   * - clk_ring
     - +4443.3 ps
     - ``u_ring.u_node.ring_out_data[7]`` to the port
     - The 50% output budget
   * - Hold, every clock
     - +12.4 ps at FF
     - ``u_wu.u_bin_even.weight[4]`` to the write data of
       ``u_eq.u_wgt_even_b``
     - The fakeram's hold time, from its typical view

The layout picture and the picture of the cells by flavour are
``doc/g1250_layout.png`` and ``doc/g1250_vt.png``, drawn by ``make
g1250-pictures`` from this layout. The grade has no SLVT cell, so the second
marks only its 23,572 LVT cells.

Not run on this layout: ``make checks-bad``, ``make equivalence-bad`` and
``make check-views-bad``, whose records come from release 1.0's layouts.
``make g1250-check-lef-bad`` ran and failed its moved pin and widened
outline as expected.
