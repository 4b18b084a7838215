Gallarate-FDE integration
=========================

``fde_rx`` is a hard block in ASAP7: the receive equalizer and demapper of one
carrier, with its eight fakeram macros inside. The die is 194.616 um by
122.310 um, signals and clocks are routed on M1 to M7, and the block's supply
pins are the M8 and M9 straps of its mesh. You place it with its long edge to
the north and route your top level to its pins on M5. This guide tells you
what is handed over, how to connect and time the block, and which figures are
estimates.

Views
-----

``make views`` writes every view into ``build/fde_rx/views/`` from the
routed layout. It needs the final database, so it builds the flow first where
that has not been done. ``make check-views`` then reads the views as your top
level will (see Hand-off check below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - What it is for
   * - ``fde_rx.gds``
     - Layout with the standard-cell layouts merged in, on the platform's
       layer map, with a label on every pin. The fakeram cells are empty, as
       the kit ships no layout for them.
     - The chip's GDS merge and its DRC and LVS
   * - ``fde_rx.lef``
     - Abstract: the outline, the 308 signal pins on M5, the M8 and M9 supply
       straps, and every layer in use blocked over the die
     - Floorplanning, placing and routing the top level
   * - ``fde_rx_SS.lib``
     - Timing model at SS (0.63 V, 100 C)
     - Setup at the top level
   * - ``fde_rx_FF.lib``
     - Timing model at FF (0.77 V, 0 C)
     - Hold at the top level
   * - ``fde_rx.v``
     - Final netlist, without taps and fill
     - Flat timing and gate-level simulation at the top level
   * - ``fde_rx_SS.spef``, ``fde_rx_FF.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so both files hold the same extraction.
     - Flat timing with the netlist
   * - ``fde_rx_func.sdc``, ``fde_rx_shift.sdc``
     - The constraints of each mode as read on the routed block, with the port
       budgets resolved against its clock tree
     - Flat timing with the netlist, and the budgets that the block was
       closed to
   * - ``fde_rx_pins.tsv``
     - Every signal pin with its edge, its place in the edge's order from west
       to east, its direction, layer and centre
     - Planning the top level's buses and checking its pin assignment

Release 1.1
~~~~~~~~~~~

Release 1.1 is a functional ECO on release 1.0's routed layout. ``make
views`` writes its views into ``build/eco1/fde_rx/views/`` beside release
1.0's, and ``make eco1-check-views`` reads them as ``make check-views``
reads release 1.0's. What changes for the top level, from run
``eco1-closure`` (``runs/eco1_views_check.rst``):

- Pins and outline: none. The LEF and the pin table are byte for byte
  release 1.0's, and no port, pin, layer, macro or supply strap moved.
- Clocks and modes: none. The functional SDC is byte for byte release 1.0's.
  The shift SDC differs only in the register that anchors each port budget
  to the clock tree (``-reference_pin``), and not in any delay.
- Timing models: new values on the same arcs. The worst slack of each port
  group moved by -16.4 ps to +6.0 ps against release 1.0's views. The
  largest change is the hold slack of the ``tsym`` inputs at SS in the
  functional mode, from 68.98 ps to 52.57 ps. In the functional mode at FF
  the largest change is -1.8 ps (hold of the scan inputs). The models agree
  with the flat ECO block within 2 ps or 2% on all 2,416 boundary times.
- Netlist, SPEF and GDS: new, from the ECO's layout, with the same outline
  and pins.
- Power: 64.1 mW in the sign-off workload, against 63.6 mW, and a static
  drop of 2.34% on each rail, as in release 1.0.

Speed grade 1250
~~~~~~~~~~~~~~~~

The 1250 MHz grade is release 1.1's function with ``clk_core`` at 800 ps,
laid out anew from its own netlist on release 1.0's outline. ``make
g1250-views`` writes its views into ``build/g1250/fde_rx/views/``, and
``make g1250-check-views`` reads them as ``make check-views`` reads release
1.0's. What changes for the top level, from run ``g1250-closure``:

- Pins and outline: none. The LEF is byte for byte release 1.0's, which
  ``make g1250-check-lef`` checks pin by pin, and the pin table is the same.
  The supply straps and the macro places are unchanged.
- Clocks: ``clk_core`` at 800 ps with a setup uncertainty of 24 ps, so the
  divided clocks inside run at 1600 and 3200 ps (48 and 96 ps). ``clk_ring``
  and scan shift stay at 10 ns. The hand-off SDC of each mode is
  ``fde_rx_func.sdc`` and ``fde_rx_shift.sdc`` in the grade's views folder.
- Port budgets: the same shares of the period, so fewer ps. Your top level
  must deliver the engine's inputs and take its outputs within 320 ps
  (40%), the decoder's within 400 ps (50%), ``prof_phase`` within 360 ps and
  the profile report within 1440 ps (45% of four core periods). The ring and
  scan shift budgets do not change.
- Timing models: new values on the same arcs. The models agree with the flat
  grade block within 2 ps or 2% on all 2,416 boundary times. Against release
  1.1's models, at SS:

  .. list-table::
     :header-rows: 1

     * - Port group
       - Time
       - Release 1.1
       - Grade
     * - ``fbin``
       - setup, hold
       - -44.0 ps, 119.6 ps
       - -15.1 ps, 90.0 ps
     * - ``tsym``
       - setup, hold
       - -48.0 ps, 122.7 ps
       - -12.3 ps, 91.8 ps
     * - ``eqbin``
       - clock to output, max and min
       - 371.8 ps, 318.0 ps
       - 352.0 ps, 299.2 ps
     * - ``llr``
       - clock to output, max and min
       - 381.9 ps, 329.0 ps
       - 365.4 ps, 314.3 ps
     * - ``prof``
       - clock to output, max and min
       - 495.2 ps, 409.1 ps
       - 507.5 ps, 416.1 ps
     * - ``ring``
       - setup, hold
       - 69.1 ps, -20.3 ps
       - 71.0 ps, -23.0 ps

  The times are the model columns of ``comparison.rst`` in each layout's
  ``check_views`` folder (release 1.1's from ``make eco1-check-views``). The
  engine and decoder inputs need 26 to 36 ps more setup time and about 30 ps
  less hold time than in release 1.1, so time them again at both corners.
- Netlist, SPEF and GDS: new, from the grade's layout, with the same outline
  and pins.
- Power: 71.4 mW on the sign-off workload at TT, against 64.1 mW, because
  the same work is done at a faster clock. The static drop is 2.59% on VDD
  and 2.43% on VSS with the same supply points, against 2.34%. The block
  takes 18.1 mV of the 21 mV that 3% allows, so your grid keeps 2.9 mV
  instead of the 4.6 mV of release 1.1. Both figures are estimates, because
  the macros' power comes from their typical view and the fakeram figures of
  the grade's limits (3.334 mW for the 256x64, 2.223 mW for the others,
  scaled by the clock ratio).
- Scan chains: the same eight chains, ports, clocks and shift constraints,
  with the same 12,463 flip-flops, but in the grade's own order, because the
  grade is placed and stitched anew. Make the test patterns from the grade's
  netlist, whose chains ``make g1250-checks`` traces and shifts, and never
  from release 1.0's or 1.1's. ``fde_rx_scan_chains.tsv`` in the grade's
  views folder gives each chain's length, clock and end flip-flops.

Speed grade 1250, second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second layout of the grade is release 1.3's function at 800 ps, laid
out anew with spare-cell clusters on release 1.0's outline. ``make
g1250b-views`` writes its views into ``build/g1250b/fde_rx/views/``, and
``make g1250b-check-views`` reads them as ``make check-views`` reads release
1.0's. Against release 1.2, the first layout of the grade, from run
``g1250b-closure``:

- Pins, outline, clocks, modes and port budgets: none change. ``make
  g1250b-check-lef`` finds the outline and the 310 pins as in release 1.0,
  and the hand-off SDC of each mode is the grade's.
- Timing models: new values on the same arcs, within 2 ps or 2% of the flat
  block on all 2,416 boundary times. The first port of each group at SS:

  .. list-table::
     :header-rows: 1

     * - Port
       - Time
       - Release 1.2
       - Second layout
     * - ``fbin_data[0]``
       - setup, hold
       - -15.1 ps, 90.0 ps
       - +12.4 ps, 81.8 ps
     * - ``tsym_data[0]``
       - setup, hold
       - -12.3 ps, 91.8 ps
       - -2.4 ps, 86.5 ps
     * - ``llr_credit``
       - setup, hold
       - -26.6 ps, 97.3 ps
       - -59.4 ps, 136.6 ps
     * - ``eqbin_data[0]``
       - clock to output, max and min
       - 352.0 ps, 299.2 ps
       - 374.7 ps, 319.1 ps
     * - ``llr_data[0]``
       - clock to output, max and min
       - 365.4 ps, 314.3 ps
       - 381.8 ps, 327.5 ps
     * - ``prof_data[0]``
       - clock to output, max and min
       - 507.5 ps, 416.1 ps
       - 502.7 ps, 430.6 ps
     * - ``scan_in[0]``
       - setup, hold
       - -4.8 ps, 100.4 ps
       - -52.1 ps, 145.8 ps

  The times are the model columns of ``comparison.rst`` in each layout's
  ``check_views`` folder. The engine's inputs need up to 28 ps more setup
  and the outputs arrive up to 23 ps later, while ``llr_credit`` and the
  scan inputs need up to 45 ps more hold, so time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The netlist holds 96 spare clusters of 18
  cells (``spare_*``), with every input tied low by the cluster's own tie
  cells and every output open. ``fde_rx_spares.tsv`` in the views folder
  gives each cluster's place. A metal-only change uses them as the
  specification's section Speed grade 1250, second layout, Spare cells
  says.
- Scan chains: the same eight chains, ports, clocks and shift constraints,
  with release 1.3's 12,535 flip-flops in this layout's own order. The 192
  spare flip-flops are on no chain. Make the test patterns from this
  layout's netlist and ``fde_rx_scan_chains.tsv`` in its views folder.
- Power: 71.5 mW on the sign-off workload at TT, against 71.4 mW. The static
  drop is 2.77% on the worst rail with the same supply points, against
  2.59%, so the block takes 19.4 mV of the 21 mV that 3% allows and your
  grid keeps 1.6 mV instead of 2.9 mV. Both are estimates, for the macro
  reasons given above.

Speed grade 1250, ninth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ninth layout of the grade is release 1.11's function with ECO 9's
repairs, laid out anew with the fourth layout's settings, constraints and
power grid, and is released as 1.12. ``make g1250i-views`` writes its views
into ``build/g1250i/fde_rx/views/``, and ``make g1250i-check-views`` reads
them as ``make check-views`` reads release 1.0's. Against release 1.11, from
run ``release-1.12``:

- Supply pins, signal pins, outline, clocks and both modes' constraints:
  none change. The LEF has release 1.0's outline and 310 pins in their
  order, and the M8 and M9 supply pins are release 1.6's.
- Drop: the block takes 1.02% on VDD (7.2 mV) and 1.16% on VSS (8.1 mV)
  at 70.7 mW, so your grid and bumps keep 13.8 mV of VDD's 21 mV and
  12.9 mV of VSS's, with release 1.0's feed points.
- Timing models: new values on the same arcs, within 0.60 ps of the
  flat block on all 2,416 boundary times. Time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The 96 spare clusters are all free, in this
  layout's own places (``fde_rx_spares.tsv`` in the views folder).
- Scan chains: the same eight chains, ports and clocks, in this layout's own
  order. Make the test patterns from this layout's netlist and
  ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: at the reset loop setting and a carrier offset of
  up to 10 kHz of either sign, with one to six data blocks and round trips
  of 256 to 1024 cycles, every frame from frame 1 carries a good header and
  no symbol error in the model's runs, where release 1.11 gave 256-QAM
  frames bit errors under good headers. Through a two-path channel whose
  second path is the stronger, frame 1's check refresh no longer
  re-acquires without a jump. A jump that fills only the quarter count at
  an ``S`` of 116 to 119 is no longer re-acquired on that count. The streams
  of ``workload_p1`` change, and ``FRAME_SNR`` reads 0x82A0 after it. No
  register or status bit changes.

Speed grade 1250, eighth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eighth layout of the grade is release 1.10's function with ECO 8's
repairs, laid out anew with the fourth layout's settings, constraints and
power grid, and is released as 1.11. ``make g1250h-views`` writes its views
into ``build/g1250h/fde_rx/views/``, and ``make g1250h-check-views`` reads
them as ``make check-views`` reads release 1.0's. Against release 1.10, from
run ``g1250h-closure``:

- Supply pins, signal pins, outline, clocks and both modes' constraints:
  none change. The LEF has release 1.0's outline and 310 pins in their
  order, and the M8 and M9 supply pins are release 1.6's.
- Drop: the block takes 1.02% on VDD (7.1 mV) and 1.18% on VSS (8.2 mV)
  at 70.8 mW, so your grid and bumps keep 13.9 mV of VDD's 21 mV and
  12.8 mV of VSS's, with release 1.0's feed points.
- Timing models: new values on the same arcs, within 0.56 ps of the flat
  block on all 2,416 boundary times. Time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The 96 spare clusters are all free, in this
  layout's own places (``fde_rx_spares.tsv`` in the views folder).
- Scan chains: the same eight chains, ports and clocks, in this layout's own
  order. Make the test patterns from this layout's netlist and
  ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: after a quarter turn of either sign a few symbols
  into frame 0's pilot A through a multipath channel, frame 1 is
  re-acquired and frame 5 and every later frame carry no symbol error and a
  good header, where release 1.10 could lose every later frame. After a
  slip outside the pilots at the reset loop setting, the frames after the
  slip's carry no symbol error in the model's slips. No register or status
  bit changes.

Speed grade 1250, seventh layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seventh layout of the grade is release 1.9's function with ECO 7's
repair, laid out anew with the fourth layout's settings, constraints and
power grid, and is released as 1.10. ``make g1250g-views`` writes its views
into ``build/g1250g/fde_rx/views/``, and ``make g1250g-check-views`` reads
them as ``make check-views`` reads release 1.0's. Against release 1.9, from
run ``g1250g-closure``:

- Supply pins, signal pins, outline, clocks and both modes' constraints:
  none change. The LEF has release 1.0's outline and 310 pins in their
  order, and the M8 and M9 supply pins are release 1.6's.
- Drop: the block takes 0.94% on VDD (6.6 mV) and 1.08% on VSS (7.6 mV)
  at 70.7 mW, so your grid and bumps keep 14.4 mV of VDD's 21 mV and
  13.4 mV of VSS's, with release 1.0's feed points.
- Timing models: new values on the same arcs, within 0.52 ps of the flat
  block on all 2,416 boundary times. Time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The 96 spare clusters are all free, in this
  layout's own places (``fde_rx_spares.tsv`` in the views folder).
- Scan chains: the same eight chains, ports and clocks, in this layout's own
  order. Make the test patterns from this layout's netlist and
  ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: after a quarter or half turn a few symbols into
  frame 0's pilot A on a flat channel, frame 1 is re-acquired and frame 5
  and every later frame carry no symbol error and a good header. Release
  1.9 could miss the jump for good, so that every later header failed until
  a core reset. Through a multipath channel at a low check SNR some quarter
  turns are still missed (specification, section Release 1.10, Open
  points). No register or status bit changes.

Speed grade 1250, sixth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth layout of the grade is release 1.8's function with ECO 6's repair,
laid out anew with the fourth layout's settings, constraints and power grid,
and is released as 1.9. ``make g1250f-views`` writes its views into
``build/g1250f/fde_rx/views/``, and ``make g1250f-check-views`` reads them
as ``make check-views`` reads release 1.0's. Against release 1.8, from run
``g1250f-closure``:

- Supply pins, signal pins, outline, clocks and both modes' constraints:
  none change. The LEF has release 1.0's outline and 310 pins in their
  order, and the M8 and M9 supply pins are release 1.6's.
- Drop: the block takes 1.00% on VDD (7.0 mV) and 1.09% on VSS (7.6 mV)
  at 70.4 mW, so your grid and bumps keep 14.0 mV of VDD's 21 mV and
  13.4 mV of VSS's, with release 1.0's feed points.
- Timing models: new values on the same arcs, within 0.66 ps of the flat
  block on all 2,416 boundary times. Time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The 96 spare clusters are all free, in this
  layout's own places (``fde_rx_spares.tsv`` in the views folder).
- Scan chains: the same eight chains, ports and clocks, in this layout's own
  order. Make the test patterns from this layout's netlist and
  ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: after a jump in frame 0's pilots that is
  re-acquired, frame 5 and every later frame carry no symbol error at any
  round trip of the transform engine from 256 to 1024 cycles. Release 1.8
  could keep symbol errors in frame 5 and later with three data blocks a
  frame at round trips of 512 to 704 cycles and with one at 1024. No
  register or status bit changes. The specification's section
  Release 1.9 gives the rule.

Speed grade 1250, fifth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth layout of the grade is release 1.7's function with ECO 5's repair,
laid out anew with the fourth layout's settings, constraints and power grid,
and is released as 1.8. ``make g1250e-views`` writes its views into
``build/g1250e/fde_rx/views/``, and ``make g1250e-check-views`` reads them
as ``make check-views`` reads release 1.0's. Against release 1.7, from run
``g1250e-closure``:

- Supply pins, signal pins, outline, clocks and both modes' constraints:
  none change. The LEF has release 1.0's outline and 310 pins in their
  order, and the M8 and M9 supply pins are release 1.6's.
- Drop: the block takes 0.99% on VDD (6.9 mV) and 1.11% on VSS (7.8 mV)
  at 70.7 mW, so your grid and bumps keep 14.1 mV of VDD's 21 mV and
  13.2 mV of VSS's, with release 1.0's feed points.
- Timing models: new values on the same arcs, within 0.87 ps of the flat
  block on all 2,416 boundary times. Time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The 96 spare clusters are all free, in this
  layout's own places (``fde_rx_spares.tsv`` in the views folder).
- Scan chains: the same eight chains, ports and clocks, in this layout's own
  order. Make the test patterns from this layout's netlist and
  ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: after a slip of a quarter or half turn outside the
  pilots, the frame after the slip's carries no symbol error, where release
  1.7 could leave one or a few. A refresh that keeps its estimates counts
  in ``STS_WU`` as any other, and its bins enter ``FRAME_SNR`` with their
  previous mean SNR. The specification's section Release 1.8 gives the
  rule.

Speed grade 1250, fourth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth layout of the grade is release 1.6's function with ECO 4's
repairs, laid out anew with the third layout's settings and power grid, and
is released as 1.7. ``make g1250d-views`` writes its views into
``build/g1250d/fde_rx/views/``, and ``make g1250d-check-views`` reads them
as ``make check-views`` reads release 1.0's. Against release 1.6, from run
``g1250d-closure``:

- Supply pins, signal pins, outline and clocks: none change. The LEF has
  release 1.0's outline and 310 pins in their order, and the M8 and M9
  supply pins are release 1.6's.
- Shift mode: the hand-off shift SDC no longer holds ``scan_en`` at 1. It
  gives ``scan_en`` the scan ports' 40% budget on both clk_core and
  clk_ring, so time it at the top level as an input of both shift clocks.
  The functional SDC is the grade's.
- Drop: the block takes 0.94% on VDD (6.56 mV) and 1.08% on VSS (7.54 mV)
  at 70.5 mW, so your grid and bumps keep 14.4 mV of VDD's 21 mV and
  13.5 mV of VSS's, with release 1.0's feed points.
- Timing models: new values on the same arcs, within 0.76 ps of the flat
  block on all 2,416 boundary times. The models are written from the
  functional constraints and have no ``scan_en`` arcs. Time the boundary
  again at both corners.
- Netlist, SPEF and GDS: new. The 96 spare clusters are all free, in this
  layout's own places (``fde_rx_spares.tsv`` in the views folder).
- Scan chains: the same eight chains, ports and clocks, with 12,548
  flip-flops in this layout's own order. Make the test patterns from this
  layout's netlist and ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: every LLR of a data block of scale 0 is 0. After
  a jump in frame 0's pilots the block can re-acquire twice, which sends
  one more frame as zero LLRs and fails one more header. A frame 0 in a
  QAM profile after a core reset no longer spoils the frames after it. The
  specification's section Release 1.7 gives the rules and the cases that
  stay open.

Speed grade 1250, third layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third layout of the grade is release 1.5's function, synthesized anew
and laid out with a power grid for a static drop of at most 2.0% on each
rail, and is released as 1.6. ``make g1250c-views`` writes its views into
``build/g1250c/fde_rx/views/``, and ``make g1250c-check-views`` reads them
as ``make check-views`` reads release 1.0's. Against release 1.5, from run
``g1250c-closure``:

- Supply pins: the M9 pins stay as they are, 2 um wide at x = 9.08 um
  (VDD) and 4.08 um (VSS) plus multiples of 10 um, and the feed points
  stay on them. The M8 pins change: each rail now has 20 M8 straps, 2 um
  wide and the core's full width, with VSS centred at y = 3.08 um and VDD
  at 6.08 um plus multiples of 6 um (release 1.5 had 12 of each, every
  10 um). Every M8 and M9 pin lies inside the core. ``make
  g1250c-check-lef`` lists the supply pins and checks that each of release
  1.0's M9 pins lies inside one of this layout's.
- Signal pins, outline, clocks, modes and port budgets: none change. The
  LEF has release 1.0's outline and 310 pins in their order, and the
  hand-off SDC of each mode is the grade's.
- Drop: the block takes 0.93% on VDD (6.5 mV) and 1.08% on VSS (7.6 mV) at
  71.6 mW, so your grid and bumps keep 14.5 mV of VDD's 21 mV and 13.4 mV
  of VSS's, instead of 1.6 mV and 6.3 mV with release 1.5. The figure
  assumes release 1.0's feed points, each a 2 um square on its M9 strap.
- Timing models: new values on the same arcs, within 0.60 ps of the flat
  block on all 2,416 boundary times. Time the boundary again at both
  corners.
- Netlist, SPEF and GDS: new. The netlist holds release 1.4's 96 spare
  clusters, all free, in this layout's own places (``fde_rx_spares.tsv``
  in the views folder). ECO 3's fix is ordinary logic here.
- Scan chains: the same eight chains, ports, clocks and shift constraints,
  with 12,535 flip-flops in this layout's own order. Make the test
  patterns from this layout's netlist and ``fde_rx_scan_chains.tsv``.
- Behaviour at the ports: release 1.5's.

ECO 3
~~~~~

ECO 3 is a metal-only change of release 1.4, the second layout of the
1250 MHz grade, and is released as 1.5. ``make eco3-views`` writes its
views into ``build/eco3/fde_rx/views/``, and ``make eco3-check-views`` reads
them as ``make check-views`` reads release 1.0's. What changes for the top
level against release 1.4, from run ``eco3-closure``:

- GDS: only metal and via layers. ``make eco3-masks`` found V1 to V5 and M2
  to M6 different and every other layer equal, so the ten masks of those
  layers are remade and the base layers stay as taped out. The per-layer
  table is ``build/eco3/checks/masks/layers.tsv``.
- Netlist: six spare cells of cluster ``spare_34`` are joined to the
  function (``fde_rx_spares_used.tsv`` in the views folder), and two inputs
  of one equalizer select move to them. No instance is added or removed.
- SPEF: new, for the 15 nets with new wires and their neighbours.
- Timing models: every table value lies within 0.07 ps (SS) and 0.03 ps
  (FF) of release 1.4's, on the same arcs, and the models agree with the
  flat ECO block within 2 ps or 2% on all 2,416 boundary times. The fix's
  paths stay inside the block. The hand-off SDC of each mode is byte for
  byte release 1.4's.
- Behaviour at the ports: a bank of weights whose frame SNR is 0 carries
  LLR scale 1 (interface, section LLRs out), and the phase loop keeps its
  frequency estimate across it.

What does not change: the LEF, the pins and their order, the outline
(``make eco3-check-lef`` finds release 1.0's outline and 310 pins), the
clocks, modes and hand-off SDC of each mode, the scan chains and their
order (``fde_rx_scan_chains.tsv``), the clock tree, the power grid and the
drop. Release 1.3, at 1.125 GHz and without spares, keeps the scale-0 case.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a functional ECO on release 1.1's routed layout, at
1.125 GHz. ``make views`` writes its views into ``build/eco2/fde_rx/views/``,
and ``make eco2-check-views`` reads them as ``make check-views`` reads release
1.0's. What changes for the top level, from run ``eco2-closure``:

- Pins and outline: none. The LEF and the pin table are byte for byte
  release 1.1's, and no port, pin, layer, macro or supply strap moved.
- Clocks and modes: none. The functional SDC gains one register of the
  weight unit (``u_wu.hold_check``) in the list of the pilot holding
  register's two-cycle paths into clk_half, which stay inside the block. The
  shift SDC differs only in the register that anchors each port budget to
  the clock tree (``-reference_pin``), and not in any delay.
- Timing models: new values on the same arcs. They agree with the flat ECO
  block within 0.82 ps at SS and 0.47 ps at FF on all 2,416 boundary times.
- Netlist, SPEF and GDS: new, from the ECO's layout, with the same outline
  and pins.
- Power and drop: 64.2 mW in the sign-off workload, against 64.1 mW, and a static
  drop of 2.35% on VDD and 1.72% on VSS (2.34% on each in release 1.1).
- Behaviour at the ports: after a carrier jump inside the pilots of the
  first frame after a core reset (or of the second), the block sends one
  frame of zero LLRs and, in the frame after it, fails that frame's header,
  whose report shows the failed CRC (specification, section Release 1.3).
  Your decoder can treat the zero LLRs as erasures. Nothing else changes at
  the ports.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session with only its own corner loaded,
so the FF model holds the FF clock-to-output times and not the SS ones. The
models hold the functional mode: the divided clocks are made inside the
block, so every arc counts from ``clk_core`` or ``clk_ring``. When you use
them:

* Propagate your clocks. The model gives the block's insertion delay as
  clock tree path arcs on ``clk_core`` and ``clk_ring``, which only a
  propagated clock reads.
* Apply your on-chip variation derate to the models too. The block was
  closed with 5% (early 0.95, late 1.05), and the models' delay arcs hold no
  derate. With the same derate at the top, the models gave the flat block's
  times within 2 ps (Hand-off check below); without it, every
  clock-to-output time read 5% short.
* Give each carrier's ``clk_core`` and ``clk_ring`` pins a driver of their
  own, a ``BUFx4`` or stronger. The block was closed with one ``BUFx4`` on
  each clock pin, and its port budgets count from the clock arrival that
  this gives (Port budgets with the models below).
* Time ``prof_valid`` and ``prof_data`` over four ``clk_core`` periods,
  with hold at the launch edge. They change only on clk_qtr edges, and
  clk_qtr is ``clk_core`` divided by 4 with its edges on ``clk_core``
  edges. ``prof_phase`` is a ``clk_core`` output and takes one period.

What the models leave out:

* No driving cell. The models were written from constraints without one,
  because its delay would otherwise be counted into every arc. Your top-level
  SDC gives the drivers.
* Typical macro timing. The fakeram macros have a typical view only, so
  every path into or out of a macro is timed with the typical tables and a
  10% derate of its own, at SS and at FF alike (Estimates below).
* The divided clocks' own uncertainty. Inside the block, a register on
  clk_half or clk_qtr gets 3% of its own period as setup uncertainty (53.4
  ps and 106.7 ps). The model's arcs count from ``clk_core``, so at the top
  such a register gets ``clk_core``'s 26.7 ps. On the final layout, only
  ``scan_in[0]`` and ``scan_in[1]`` (clk_half) and ``scan_in[3]``
  (clk_qtr) reach such registers from a port, so in the functional mode the
  top reads the scan inputs' setup slack 66 ps (SS) and 77 ps (FF) higher
  than the flat block does (run ``views-carrier-clocks``). The scan inputs
  are used only in shift, at 10 ns, where the divider gates are held open.
* The shift mode. Its scan paths are those of the functional mode's model,
  but the clock gates are then held open. Time shift mode flat if your
  test flow needs more than the scan port budgets.

Port budgets with the models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hand-off SDC counts each port budget from the clock arrival at a
reference register inside the block, which the models do not show. To check
the budgets with a model, move each one to the block's clock pin. Add the
late arrival at the reference register to an input's latest time and the
early arrival to its earliest, and subtract the early arrival from an
output's latest time and the late arrival from its earliest. On the final
layout, with a ``BUFx4`` on each clock pin, the arrivals are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference register
     - SS late, early
     - FF late, early
   * - Functional
     - ``clk_core``
     - ``u_pl.dm_scale[2]$_SDFFE_PP0P_``
     - 250.1 ps, 213.3 ps
     - 147.2 ps, 127.0 ps
   * - Functional
     - ``clk_qtr``
     - ``u_hp.u_decode.check_crc_ok$_SDFFE_PP0P_``
     - 252.2 ps, 215.5 ps
     - 149.5 ps, 128.9 ps
   * - Shift
     - ``clk_core``
     - ``u_wu.u_bin_even.weight[15]$_DFF_P_``
     - 244.2 ps, 206.2 ps
     - 146.0 ps, 124.8 ps
   * - Both
     - ``clk_ring``
     - ``u_ring.u_ack_sync.first$_DFF_P_``
     - 71.7 ps, 59.2 ps
     - 41.8 ps, 35.1 ps

Moved that way in run ``views-carrier-clocks`` (Hand-off check below), every
input read the flat block's setup and hold slack within 0.4 ps, apart from
the scan inputs' functional setup above. Every output read lower, setup by
7.4 to 21.3 ps and hold by 6.6 to 20.6 ps at SS, and by 4.0 to 12.4 ps and
3.2 to 12.0 ps at FF. The difference is the clock reconvergence pessimism.
The register that launches an output and the reference register share the
clock tree down to their last common buffer, and the flat block removes the
5% derate spread on that shared part. At your level the reference arrival is
a fixed time, so nothing is removed and the outputs read pessimistic. The
flat block removes nothing on the input side, so the inputs agree.

Each clock pin needs a driver of its own because the moved budgets are
fixed times. Run ``release-1.0`` checked the models with one ``BUFx4`` on
the clock pins of both carriers, and read every input's setup 2.7 to 9.4 ps
higher than the flat block's, which is optimistic, and its hold 3.8 to
12.0 ps lower. In the path reports of run ``views-carrier-clocks`` on that
top, the shared driver delayed the clk_core edge at each carrier by 3.6 ps
(early) and 5.4 ps (late) at SS, with a slew of 24 to 28 ps in place of 17
to 19 ps, and the clk_ring edge by 6.6 and 8.5 ps. The block's registers
moved with their clock, but the budgets did not.

Hand-off check
~~~~~~~~~~~~~~

``make check-views`` reads the views as a top level does and fails on any
difference. ``make check-views-bad`` shows it failing on views with one pin
moved to M4, an outline 4.6 um narrower and one setup arc 20 ps longer.

* Layout: KLayout reads ``fde_rx.lef`` with the kit's technology LEF, and
  ``fde_rx.gds`` on the kit's layer map. Each must have the die's outline,
  a label on every pin of the final database on that pin's layer, and a pin
  shape equal to each pin box, the supply straps included.
* Models: a top level instantiates ``fde_rx`` twice, one per carrier, from
  the LEF and a timing model, with the test pins and scan enable shared.
  Each carrier's clock pins have top-level ports of their own, so that each
  gets the SDC's driving cell alone, as in the flat block. The top measures
  the setup, hold and clock-to-output times of every one of the 308 ports
  with zero port delays, and a session of the flat routed block measures
  the same at the same corner. Each must agree within 2 ps or 2%.
* Modes: the top reads each mode's SDC, moves its port budgets to its own
  ports with the reference arrivals that the flat block gives (Port budgets
  with the models above), and reports the worst setup and hold slack of each
  port group of each carrier. Every one must be positive, and the carriers
  must agree.

In run ``views-carrier-clocks``, on the final layout and views of run
``release-1.0``, both views had the die's outline and all 308 signal pins on
M5, with the supply pins on M8 and M9, and the models' 2,416 times agreed
with the flat block's within 0.82 ps at SS and 0.47 ps at FF. Every port
group's slack at the top was positive in both modes at both corners. The
run record of the hand-off view check holds the tables, with the top's slack
of each group beside the flat block's.

Pin order
---------

All 308 signal pins are on M5. The north edge holds the four wide interfaces
from west to east in data-flow order, each bus from bit 0 at its west end with
its control bits ahead of bit 0, at a pitch of 0.720 um and with 2 um between
groups:

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins in order
   * - ``fbin``
     - ``fbin_valid``, ``fbin_sob``, ``fbin_sof``, ``fbin_data[0]`` to ``[47]``
   * - ``eqbin``
     - ``eqbin_valid``, ``eqbin_sob``, ``eqbin_data[0]`` to ``[55]``
   * - ``tsym``
     - ``tsym_valid``, ``tsym_sob``, ``tsym_data[0]`` to ``[55]``
   * - ``llr``
     - ``llr_credit``, ``llr_valid``, ``llr_sof``, ``llr_data[0]`` to ``[79]``

The south edge holds 58 pins at a pitch of 1.008 um, east of the macro row
from x = 131.0 um: ``clk_core``, ``clk_ring``, the profile report
(``prof_valid``, ``prof_phase``, ``prof_data[0]`` to ``[15]``), the ring
(``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``,
``ring_out_data[0]`` to ``[7]``), then ``rst_core_n``, ``rst_ring_n``,
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]`` and ``scan_out[0]`` to
``[7]``. ``fde_rx_pins.tsv`` gives the exact places. The interface
specification (section Pin order) defines the order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS, FF
     - Notes
   * - ``clk_core``
     - 888.889 ps
     - 279 ps, 164 ps
     - The scan clock of 10 ns in shift mode
   * - ``clk_half``
     - 1777.778 ps
     - 256 ps, 157 ps
     - Made inside the block by a clock gate at the root of the clk_core tree
   * - ``clk_qtr``
     - 3555.556 ps
     - 256 ps, 153 ps
     - As clk_half
   * - ``clk_ring``
     - 10 ns
     - 73 ps, 43 ps
     - Asynchronous to the others

Insertion is the latest arrival at a register or macro clock pin, from the
clock pin of the block, with the 5% late derate, on the extracted wires of
the final layout (run ``release-1.0`` in ``runs/runs.rst``, clock report
in ``runs/clock_report.txt``). Skew inside clk_core is 40 ps at SS and 25 ps
at FF, and the divided clocks' edges lie within 37 ps (SS) and 17 ps (FF) of
their clk_core partners at every crossing register, the macro pins included
(``make check-clocks`` on the same layout).

Drive both clocks with sharp edges: the block's own tree was built for an
input slew of a ``BUFx4``. The block needs no balancing of clk_half or
clk_qtr at the top, since both are made inside it. The timing models give the
clock latency of the block, and your top-level tree should reach the block's
clock pins that much earlier than your own registers that exchange data with
it.

Port budgets
------------

Every data port is registered inside the block, and its budget counts from
the block's mean clock arrival at its registers. The outside share of each
period is yours:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
   * - ``fbin``, ``tsym`` inputs, ``eqbin`` outputs
     - clk_core
     - 40%, 355.6 ps
   * - ``llr`` outputs and ``llr_credit``
     - clk_core
     - 50%, 444.4 ps
   * - ``prof_valid``, ``prof_data``
     - clk_qtr
     - 45%, 1600.0 ps
   * - ``prof_phase``
     - clk_core
     - 45%, 400.0 ps
   * - Ring ports
     - clk_ring
     - 50%, 5 ns
   * - Scan ports
     - clk_core or clk_ring
     - 40% (4 ns in shift mode)

Each output drives 4 fF at most (20 fF for ``llr``, 10 fF for the ring and
profile report), and each input is driven by a ``BUFx4`` or stronger. The
minimum input and output delays are 0 ps, so an input may change right at the
clock edge and an output holds at least until it, and any wire that you add
at the top level only helps hold.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous to every
clock. Each passes a two-flop synchronizer in its own domain, so you may
assert and release them at any time. Inside the block the reset pin is bounded
by a delay of 533 ps (``rst_core_n``) and 5 ns (``rst_ring_n``) to its
synchronizer, and its hold is not checked. Hold ``rst_core_n`` low for at
least 64 core cycles and ``rst_ring_n`` for at least 4 ring cycles. The LLR
input of the decoder must be reset with ``rst_core_n``. The decoder must
wait at least 8 core cycles after ``rst_core_n`` rises before its first
credit (interface specification, section LLRs out). Beats of the transform
engine are ignored for 1024 core cycles from the first cycle with
``rst_core`` low and then until the next ``fbin_sof``, so a frame that starts
1030 or more core cycles after the rise is always taken (section Bins in).

Test
----

Tie ``test_mode`` to 0 and ``scan_en`` to 0 in functional mode. For scan
shift, set both to 1 and run ``clk_core`` and ``clk_ring`` at 10 ns. Chains 0
to 6 shift on clk_core and chain 7 on clk_ring. Every scan flop inverts its
data (``SDFH`` has only ``QN``), so a chain of odd length inverts the pattern.
Chains 0 to 6 hold 1,736 or 1,737 flops each and chain 7 holds 181.

Change ``scan_en`` only between shifts, with the scan ports' 40% budget on
both shift clocks. Release 1.7 signs that off: its shift mode times
``scan_en`` into every scan flop and every FIFO row gate's test enable at
SS, TT and FF. In releases 1.0 to 1.6 no sign-off mode times ``scan_en``,
because their shift mode holds it at 1, so give it at least the same
margin at the top level. Release 1.6's layout meets release 1.7's shift mode
with 33.0 ps of hold slack at FF.

Power
-----

The block's supply pins are its M8 and M9 straps, each 2 um wide and running
the full width (M8) or height (M9) of the core. On M9 the VDD straps lie at
x = 9.08 um plus multiples of 10 um and the VSS straps at x = 4.08 um plus
multiples of 10 um. The static drop was checked with your top level feeding
every other strap of each rail (VDD at x = 9.08 um, VSS at x = 4.08 um, plus
multiples of 20 um) at two points, a quarter and three quarters of the way up
(y = 31.1 and 91.2 um). That is a bump pitch of 20 um across and 60 um along
the straps for each rail. The block's own drop is given below, and the rest
of the 3% limit is the top level's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power of the workload run, TT
     - 63.6 mW, 43.3 mW of it in the macros
   * - Static drop inside the block, worst rail
     - 2.34% (16.4 mV)
   * - Macro power assumed
     - The Liberty power of each fakeram (about 3.2 mW in the workload) plus
       3 mW for each fakeram_256x64 and 2 mW for each other fakeram

The figures come from run ``release-1.0`` (commit ``f830034``), and the
earlier runs ``signoff-final`` and ``closure-signoff`` gave the same. The
block uses 2.34% of the 3%
drop limit with these feed points, which leaves 0.66% (4.6 mV of the 0.7 V
supply) for the chip grid and bumps above it. The block's share holds only
for a bump pattern like the one above. A denser pattern lowers it, and a
sparser one, or feed points far from the straps' quarter points, raises it.
The macros draw two thirds of the current in the 42 um band along the south
edge, so sparser feed points raise the drop there first.

Estimates
---------

The fakeram macros have a typical Liberty view only. Every path into or out
of a macro is therefore an estimate at SS and FF, timed with the typical
tables and a 10% derate of its own, and so is the macro power. The timing
models carry these paths as they were timed. Hold inside the block is met
with 13.5 ps to spare at FF (run ``release-1.0``), so time the block flat at
your level, with its netlist and SPEF, before you sign off.
