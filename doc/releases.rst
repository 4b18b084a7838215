Gallarate-FDE releases
======================

``fde_rx`` has thirteen releases. Releases 1.0, 1.1 and 1.3 run at 1.125
GHz, and releases 1.2 and 1.4 to 1.12 at 1.25 GHz. Releases 1.2, 1.4 and
1.6 to 1.12 are the nine layouts of the 1250 MHz speed grade, and release
1.6 is the first whose block takes at most 2.0% of the supply in static
drop. Releases 1.1 and 1.3 are functional ECOs, each on the routed database
of the 1.125 GHz release before it, release 1.5 is a metal-only ECO on
release 1.4's final layout, release 1.7 repairs faults of release 1.6's
function on a layout of its own, release 1.8 repairs the one that release
1.7 leaves open, release 1.9 repairs one that releases 1.7 and 1.8 meet only
at some round trips, release 1.10 repairs a jump just past the start of
frame 0's pilot A that releases 1.7 to 1.9 never re-acquire, and release
1.11 repairs the same jump through a multipath channel and a slip at the
reset loop setting, and release 1.12 repairs the pilots' references at the
reset loop setting with an offset and a re-acquisition without a jump
through a two-path channel. Every release stays buildable as it was. A release
is the commit that its release run was made on, because the repository
keeps no tags. Each release's figures against the specification's limits
are in the targets table of the README.

Release 1.12
------------

Release 1.12 is the ninth layout of the 1250 MHz grade: release 1.11's
function with ECO 9's two repairs, synthesized anew and laid out with the
fourth layout's settings, constraints, spare plan and power grid on release
1.0's die, signal pins and pin order (specification, section Release 1.12).
Its sign-off level is ``fde_rx_1250i``, with the grade's limits and release
1.6's drop goal. ECO 9 repairs the two faults of section Faults found after
release 1.11. The weight unit takes an average of the phase loop's
frequency, and the check refresh's quarter count re-acquires from an ``S``
of 120.

.. image:: g1250i_layout.png
   :alt: Routed ninth layout of the 1250 MHz grade
   :width: 409px

The routed layout, drawn by ``make g1250i-picture-final`` from run
``g1250i-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.11 (``g1250h-closure``)
     - Release 1.12 (``g1250i-closure``)
   * - Function
     - ECO 8's repairs on release 1.10's function
     - ECO 9's repairs on release 1.11's function
   * - Sign-off
     - SIGNOFF PASS, 20 of 20 planted faults caught
     - SIGNOFF PASS in run ``g1250i-closure`` (30 checks), 22 of 22
       planted faults caught, and with ``--release`` in run
       ``release-1.12`` (31 checks)
   * - Static drop, VDD and VSS
     - 1.02%, 1.18%
     - 1.02%, 1.16% (run ``release-1.12``)
   * - Setup at SS, hold at FF
     - +16.9 ps, +9.4 ps (shift mode; +9.6 ps in the functional)
     - +7.7 ps, +14.5 ps
   * - Power on the workload (TT)
     - 70.76 mW
     - 70.68 mW
   * - Synthesized cells, cell area
     - 61,370, 11,354 um2
     - 61,432, 11,310 um2
   * - RTL lines and branches covered, mutants caught
     - 100% of 1,734, 99.1% of 935, 100% (30 of 30, control 20 of 20)
     - 100% of 1,739, 99.3% of 938, 100% (30 of 30, control 20 of 20),
       run ``release-1.12``

Release 1.12 is commit ``10b16e1``, and it is not signed off, because the
run of ``make signoff`` on a clean checkout of it was stopped after
5 hours, before every level had run. Nine of its 13 levels had
passed, the ninth layout's with ``--release`` among them, and none had
failed (run records, section release-1.12). The last release that is
signed off is release 1.10.

What stays open in release 1.12:

- ``make signoff`` has not passed every level in one run on a clean
  checkout of the release commit. On this machine the run takes longer
  than the 5 hours it was given (run records, section release-1.12).
- The average's time constant and the quarter count's limit of 120 rest on
  the model (specification, section Release 1.12, Open points).
- A jump that fills only the quarter count at an ``S`` of 116 to 119 is no
  longer re-acquired on it. None of the model's jump groups has one.
- The other points of release 1.11 below, but for the late slip at -6.15
  kHz, which release 1.12 leaves free of symbol errors.

Faults found after release 1.11
-------------------------------

These faults were found on release 1.11 at the ports and in the model.
Release 1.12 repairs both (section Release 1.12). Each stays open in the
earlier releases that the table marks, which stay as released. The model's
figures come from run record ``model-1.12``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Open in
   * - At the reset loop setting and a carrier offset near 10 kHz, with a
       round trip of about 912 to 992 cycles, the two pilots of a frame are
       referred to phases several degrees apart and 256-QAM frames carry
       bit errors frame after frame, with good headers. The weight unit
       extrapolates the integrator's kicks at the start of each bank and
       each pilot over the blocks in flight.
     - 1.0 to 1.11. Of the 1,188 runs of ``check_offset.py`` release 1.11
       fails 42 and release 1.0 3.
   * - Through a two-path channel whose second path is the stronger, noise
       alone can fill frame 1's quarter count at an ``S`` of 116 or more,
       the block re-acquires without a jump and a frame's data are lost.
     - 1.3 to 1.11. Releases before 1.3 do not re-acquire. Release 1.11
       re-acquires in 2 of the 1,602 runs of ``check_pilot_counts.py
       --two-path``.

Release 1.11
------------

Release 1.11 is the eighth layout of the 1250 MHz grade: release 1.10's
function with ECO 8's two repairs, synthesized anew and laid out with the
fourth layout's settings, constraints, spare plan and power grid on release
1.0's die, signal pins and pin order (specification, section Release 1.11).
Its sign-off level is ``fde_rx_1250h``, with the grade's limits and release
1.6's drop goal. ECO 8 repairs the two faults of section Faults found after
release 1.10. Frame 1's check re-acquires when one pilot's observations
alone fill the half count while the other pilot is clean, and the phase
loop's pull flag waits out the integrator's kick and hands the weight unit
the frequency from before the pull.

.. image:: g1250h_layout.png
   :alt: Routed eighth layout of the 1250 MHz grade
   :width: 409px

The routed layout, drawn by ``make g1250h-picture-final`` from run
``g1250h-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.10 (``g1250g-closure``)
     - Release 1.11 (``g1250h-closure``)
   * - Function
     - ECO 7's repair on release 1.9's function
     - ECO 8's repairs on release 1.10's function
   * - Sign-off
     - SIGNOFF PASS, 18 of 18 planted faults caught
     - SIGNOFF PASS, 20 of 20 planted faults caught
   * - Static drop, VDD and VSS
     - 0.94%, 1.08%
     - 1.02%, 1.18%
   * - Setup at SS, hold at FF
     - +20.9 ps, +12.9 ps (shift mode; +16.1 ps in the functional)
     - +16.9 ps, +9.4 ps (shift mode; +9.6 ps in the functional)
   * - Power on the workload (TT)
     - 70.72 mW
     - 70.76 mW
   * - Synthesized cells, cell area
     - 60,955, 11,316 um2
     - 61,370, 11,354 um2
   * - RTL lines and branches covered, mutants caught
     - 100% of 1,717, 99.1% of 925, 100% (30 of 30, control 20 of 20)
     - 100% of 1,734, 99.1% of 935, 100% (30 of 30, control 20 of 20)

Release 1.11 is commit ``0e2f0af``, and it is not signed off, because
``make signoff`` has not run on a clean checkout of it. In run
``release-1.11``, on a clean checkout with an empty build and the locked
files beside it:

- The eighth layout rebuilt byte for byte as in run ``g1250h-closure``, and
  release 1.0's final DEF, the reference of its frozen check, as released.
- ``signoff run signoff/fde_rx_1250h.toml --release``: SIGNOFF PASS, 31
  checks (28 minutes), with nothing open (``signoff/pending`` is absent),
  and 20 of 20 planted faults caught.
- The eighth layout's project checks passed, each bad case failing as it
  must.
- The hand-off views (``make g1250h-views``, in
  ``build/g1250h/fde_rx/views/``), and what changes in them for the top
  level (integration guide, section Speed grade 1250, eighth layout).

What stays open in release 1.11:

- ``make signoff`` has not run on a clean checkout of ``0e2f0af``, so the
  release is not signed off, and the last release that is signed off is
  release 1.10.
- The condition of one pilot and the flag's wait rest on the model: the
  2,442 check refreshes without a jump and the group of pilot A, and the
  slips of the wider set (specification, section Release 1.11, Open
  points).
- A carrier whose frequency moves by 64 LSB (about 8.6 kHz) during a pull
  keeps the flag up for its whole wait of 1,023 beats.
- One slip of a further draw of 2,000 at the reset loop setting and -6.15
  kHz leaves 1 symbol error two frames later, as release 1.10 does. It is
  a run of the first fault of section Faults found after release 1.11.
- Both faults of section Faults found after release 1.11.
- The other points of release 1.10 below: the observation floor of faded
  bins rests on the model's QPSK fading runs, the round trips were swept
  with one place of the jump, 202 of 207 QPSK jumps near the ends of frame
  0's pilots are clean from frame 5, and the points of release 1.8.

The review of the faults and what covers each are in the design review,
section Release 1.7 review, rows H10 and H11.

Release 1.10
------------

Release 1.10 is the seventh layout of the 1250 MHz grade: release 1.9's
function with ECO 7's repair, synthesized anew and laid out with the fourth
layout's settings, constraints, spare plan and power grid on release 1.0's
die, signal pins and pin order (specification, section Release 1.10). Its
sign-off level is ``fde_rx_1250g``, with the grade's limits and release
1.6's drop goal. ECO 7 repairs the recovery after a quarter or half turn a
few symbols into frame 0's pilot A (section Fault found after release 1.9):
the check refresh's floor of faded bins takes only the bins whose
observation is small as well as their estimate.

.. image:: g1250g_layout.png
   :alt: Routed seventh layout of the 1250 MHz grade
   :width: 409px

The routed layout, drawn by ``make g1250g-picture-final`` from run
``g1250g-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9 (``g1250f-closure``)
     - Release 1.10 (``g1250g-closure``)
   * - Function
     - ECO 6's repair on release 1.8's function
     - ECO 7's repair on release 1.9's function
   * - Sign-off
     - SIGNOFF PASS, 17 of 17 planted faults caught
     - SIGNOFF PASS, 18 of 18 planted faults caught
   * - Static drop, VDD and VSS
     - 1.00%, 1.09%
     - 0.94%, 1.08%
   * - Setup at SS, hold at FF
     - +25.5 ps, +15.9 ps
     - +20.9 ps, +12.9 ps (shift mode; +16.1 ps in the functional)
   * - Power on the workload (TT)
     - 70.40 mW
     - 70.72 mW
   * - Synthesized cells, cell area
     - 61,859, 11,270 um2
     - 60,955, 11,316 um2
   * - RTL lines and branches covered, mutants caught
     - 100% of 1,717, 99.1% of 925, 100% (30 of 30, control 20 of 20)
     - 100% of 1,717, 99.1% of 925, 100% (30 of 30, control 20 of 20)

Release 1.10 is commit ``45d8f9b``, signed off in run ``release-1.10``. On
a clean checkout with an empty build and the locked files beside it:

- ``make signoff`` (258 minutes, builds one after the other, then the
  sign-off runs in three lanes): the lock comparison passed, all eleven
  levels gave SIGNOFF PASS in that one run, and every final DEF hashed as
  recorded, releases 1.0 to 1.9 as released and the seventh layout as in
  run ``g1250g-closure``. Every project check passed on every layout.
- ``signoff run signoff/fde_rx_1250g.toml --release`` on the same checkout:
  SIGNOFF PASS, 31 checks (44 minutes), with nothing open
  (``signoff/pending`` is absent), and 18 of 18 planted faults caught.
- The hand-off views (``make g1250g-views``, in
  ``build/g1250g/fde_rx/views/``), and what changes in them for the top
  level (integration guide, section Speed grade 1250, seventh layout).

What stays open in release 1.10:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- Nine quarter turns a few symbols into frame 0's pilot A through the
  multipath case's channel at 10 kHz are never re-acquired in the model,
  and twenty minus quarter turns there, which the group took only from
  release 1.11. Their check frame's ``S`` lies under the limits of both
  outlier counts and their spread under 12, and release 1.3 misses eight
  of the nine too (specification, section Release 1.10, Open points).
- The observation floor of faded bins rests on the model's QPSK fading runs
  and the jumps into pilot A.
- The round trips were swept in the model with one to six data blocks,
  one place of the jump, no offset and 256-QAM, and while the loop coasts
  its phase does not advance (section Release 1.9).
- Of the jumps near the ends of frame 0's pilots that the model reports
  and does not judge, 202 of 207 QPSK runs at 18 dB are clean from frame 5.
- The other points of release 1.8 below: the pull flag rests on the model,
  a slip under a quarter turn is not flagged, no top-level case reaches the
  full-counts condition, the shift mode has no hold check between clk_core
  and clk_ring captures, the Liberty model has no ``scan_en`` arcs, no
  top-level DRC was run with the transform engine abutted, and power and
  drop are estimates.

The review of the fault and what covers it are in the design review,
section Release 1.7 review, row H9.

Release 1.9
-----------

Release 1.9 is the sixth layout of the 1250 MHz grade: release 1.8's
function with ECO 6's repair, synthesized anew and laid out with the fourth
layout's settings, constraints, spare plan and power grid on release 1.0's
die, signal pins and pin order (specification, section Release 1.9). Its
sign-off level is ``fde_rx_1250f``, with the grade's limits and release
1.6's drop goal. ECO 6 repairs the recovery after a jump in frame 0's
pilots at every round trip of the interface (fault 3 of section Faults found
after release 1.6): while the first refreshes after a re-acquisition take
their reference, the phase loop hands the weight unit a coasting phase and
starts the first block of the new weights at it.

.. image:: g1250f_layout.png
   :alt: Routed sixth layout of the 1250 MHz grade
   :width: 409px

The routed layout, drawn by ``make g1250f-picture-final`` from run
``g1250f-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (``g1250e-closure``)
     - Release 1.9 (``g1250f-closure``)
   * - Function
     - ECO 5's repair on release 1.7's function
     - ECO 6's repair on release 1.8's function
   * - Sign-off
     - 29 checks passed and faults failed on the name of one bench run,
       which the bench cuts at 100 characters, 15 of 16 planted faults
       caught (16 of 16 with the name corrected, ``--only faults``)
     - SIGNOFF PASS, 17 of 17 planted faults caught
   * - Static drop, VDD and VSS
     - 0.99%, 1.11%
     - 1.00%, 1.09%
   * - Setup at SS, hold at FF
     - +29.6 ps, +14.5 ps
     - +25.5 ps, +15.9 ps
   * - Power on the workload (TT)
     - 70.69 mW
     - 70.40 mW
   * - Synthesized cells, cell area
     - 61,781, 11,218 um2
     - 61,859, 11,270 um2
   * - RTL lines and branches covered, mutants caught
     - 100% of 1,694, 99.1% of 903, 100% (30 of 30, control 20 of 20)
     - 100% of 1,717, 99.1% of 925, 100% (30 of 30, control 20 of 20)

Release 1.9 is commit ``c5e57a4``, signed off in run ``release-1.9``. On a
clean checkout with an empty build and the locked files beside it:

- ``make signoff`` (250 minutes, builds one after the other, then the
  sign-off runs in three lanes): the lock comparison passed, eight of the
  ten levels gave SIGNOFF PASS, and every final DEF hashed as recorded,
  releases 1.0 to 1.8 as released and the sixth layout as in run
  ``g1250f-closure``. The fifth layout's faults and release 1.3's DRC failed
  on writes to a full disk, and both levels gave SIGNOFF PASS when run
  again in the same checkout with their own targets (``make
  g1250e-signoff``, ``make eco2-signoff``). Every project check passed on
  every layout.
- ``signoff run signoff/fde_rx_1250f.toml --release`` on the same checkout:
  SIGNOFF PASS, 31 checks, with nothing open (``signoff/pending`` is
  absent), and 17 of 17 planted faults caught.
- The hand-off views (``make g1250f-views``, in
  ``build/g1250f/fde_rx/views/``), and what changes in them for the top
  level (integration guide, section Speed grade 1250, sixth layout).

What stays open in release 1.9:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- A quarter or half turn a few symbols into frame 0's pilot A can leave the
  block without a good header until a core reset (section Fault found after
  release 1.9), which release 1.10 repairs.
- The round trips were swept in the model with one to six data blocks,
  one place of the jump, no offset and 256-QAM. The other groups of the
  re-acquisition check keep their round trips (specification, section
  Release 1.9, Open points).
- While the loop coasts its phase does not advance, so a carrier offset
  turns the frames up to the check frame as release 1.3's drop of the
  integrator does.
- No single run of ``make signoff`` passed every level on release 1.9's
  commit. Two levels failed on a full disk and passed when run again in the
  same checkout.
- Of the jumps near the ends of frame 0's pilots that the model reports
  and does not judge, 201 of 207 QPSK runs at 18 dB are clean from frame 5,
  as in release 1.8.
- The other points of release 1.8 below: the pull flag rests on the model,
  a slip under a quarter turn is not flagged, no top-level case reaches the
  full-counts condition, the shift mode has no hold check between clk_core
  and clk_ring captures, the Liberty model has no ``scan_en`` arcs, no
  top-level DRC was run with the transform engine abutted, and power and
  drop are estimates.

The review of the fault and what covers it are in the design review,
section Release 1.7 review, row H6.

Release 1.8
-----------

Release 1.8 is the fifth layout of the 1250 MHz grade: release 1.7's
function with ECO 5's repair, synthesized anew and laid out with the fourth
layout's settings, constraints, spare plan and power grid on release 1.0's
die, signal pins and pin order (specification, section Release 1.8). Its
sign-off level is ``fde_rx_1250e``, with the grade's limits and release
1.6's drop goal. ECO 5 repairs the slip outside the pilots (section Faults
found after release 1.6): the phase loop flags the pull of a slip on known
symbols, and a pilot refreshed under the flag keeps its estimates.

.. image:: g1250e_layout.png
   :alt: Routed fifth layout of the 1250 MHz grade
   :width: 409px

The routed layout, drawn by ``make g1250e-picture-final`` from run
``g1250e-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (``g1250d-closure``)
     - Release 1.8 (``g1250e-closure``)
   * - Function
     - ECO 4's repairs on release 1.6's function
     - ECO 5's repair on release 1.7's function
   * - Sign-off
     - 29 checks passed and crossings failed on three reset entries of the
       functional mode alone, 15 of 15 planted faults caught
     - 29 checks passed and faults failed on the name of one bench run,
       which the bench cuts at 100 characters, 15 of 16 planted faults
       caught (16 of 16 with the name corrected, ``--only faults``)
   * - Static drop, VDD and VSS
     - 0.94%, 1.08%
     - 0.99%, 1.11%
   * - Setup at SS, hold at FF
     - +29.1 ps, +12.3 ps
     - +29.6 ps, +14.5 ps
   * - Power on the workload (TT)
     - 70.52 mW
     - 70.69 mW
   * - Synthesized cells, cell area
     - 60,831, 11,224 um2
     - 61,781, 11,218 um2
   * - RTL lines and branches covered, mutants caught
     - 100%, 99.1%, 100% (30 of 30, control 20 of 20)
     - 100% of 1,694, 99.1% of 903, 100% (30 of 30, control 20 of 20)

Release 1.8 is commit ``1497345``, signed off in run ``release-1.8``. On a
clean checkout with an empty build and the locked files beside it:

- ``signoff run signoff/fde_rx_1250e.toml --release``: SIGNOFF PASS, 31
  checks (35 minutes), with nothing open (``signoff/pending`` is absent),
  and 16 of 16 planted faults caught.
- The fifth layout's project checks (``g1250e-checks``, its views, the LEF
  against release 1.0's) passed, and its final DEF and release 1.0's hashed
  as recorded.
- The hand-off views (``make g1250e-views``, in
  ``build/g1250e/fde_rx/views/``), and what changes in them for the top
  level (integration guide, section Speed grade 1250, fifth layout).

What stays open in release 1.8:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- A quarter or half turn a few symbols into frame 0's pilot A can leave the
  block without a good header until a core reset (section Fault found after
  release 1.9), which release 1.10 repairs.
- The recovery after a jump in frame 0's pilots misses its bound of frame
  5 with three data blocks a frame at round trips of 512 to 704 cycles and
  with one at 1024 (fault 3 of section Faults found after release 1.6),
  which release 1.9 repairs.
- The pull flag's test and hold rest on the model's slips and jumps alone,
  and a slip of less than a quarter turn is not flagged (specification,
  section Release 1.8, Open points).
- Of the jumps near the ends of frame 0's pilots that the model reports
  and does not judge, 201 of 207 QPSK runs at 18 dB are clean from frame 5
  (release 1.7: 202).
- ``make signoff`` was not run whole on release 1.8's commit. Its release
  run signed off the fifth layout alone, and the eight earlier levels, whose
  RTL, constraints and layouts release 1.8 leaves as they are, were last
  run whole in run ``release-1.7``. CI ran their lock, design and bench
  checks on the release commit.
- The other points of release 1.7 below, except the slip outside the
  pilots and the restart at 10 kHz with one data block, which release 1.8
  leaves clean. No top-level case reaches the full-counts condition, the
  floor of faded bins rests on the model, the shift mode has no hold check
  between clk_core and clk_ring captures, the Liberty model has no
  ``scan_en`` arcs, no top-level DRC was run with the transform engine
  abutted, and power and drop are estimates.

The review of the fault and what covers it are in the design review,
section Release 1.7 review, row H5.

Release 1.7
-----------

Release 1.7 is the fourth layout of the 1250 MHz grade: release 1.6's
function with ECO 4's repairs, synthesized anew and laid out with the third
layout's settings, spare plan and power grid on release 1.0's die, signal
pins and pin order (specification, section Release 1.7). Its sign-off level
is ``fde_rx_1250d``, with the grade's limits and release 1.6's drop goal.
ECO 4 holds the phase loop on the first bank's data blocks after a core
reset and on data payload until the next good header, leaves faded bins out
of the check refresh's counts, re-acquires on full outlier counts from an
SNR of 64 and again when the SNR falls below half that of the last
re-acquisition, and zeroes every LLR of a block of scale 0. Its shift mode
times ``scan_en``. It repairs every fault of section Faults found after
release 1.6 except the slip outside the pilots.

.. image:: g1250d_layout.png
   :alt: Routed fourth layout of the 1250 MHz grade
   :width: 409px

The routed layout, drawn by ``make g1250d-picture-final`` from run
``g1250d-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``g1250c-closure``)
     - Release 1.7 (``g1250d-closure``)
   * - Function
     - Release 1.5's
     - ECO 4's repairs on release 1.6's function
   * - Sign-off
     - SIGNOFF PASS, 12 of 12 planted faults caught
     - 29 checks passed and crossings failed on three reset entries of the
       functional mode alone, which now name both modes (crossings 10 of 10
       on its own), 15 of 15 planted faults caught
   * - ``scan_en`` in the shift mode
     - not timed
     - timed at SS, TT and FF
   * - Static drop, VDD and VSS
     - 0.93%, 1.08%
     - 0.94%, 1.08%
   * - Setup at SS, hold at FF
     - +23.6 ps, +16.9 ps
     - +29.1 ps, +12.3 ps
   * - Power on the workload (TT)
     - 71.65 mW
     - 70.52 mW
   * - Synthesized cells, cell area
     - 60,985, 11,193 um2
     - 60,831, 11,224 um2
   * - RTL lines and branches covered, mutants caught
     - 100%, 98.7%, 100%
     - 100%, 99.1%, 100% (30 of 30, control 20 of 20)

Release 1.7 is commit ``bbd181b``, made and signed off in run
``release-1.7``. On a clean checkout with an empty build and the locked
files beside it:

- ``make signoff`` (199 minutes, builds one after the other, then the
  sign-off runs in three lanes): the lock comparison passed, every one of
  the eight levels gave SIGNOFF PASS, and every final DEF hashed as
  recorded, releases 1.0 to 1.6 as released and the fourth layout as in run
  ``g1250d-closure``. Every project check passed on every layout.
- ``signoff run signoff/fde_rx_1250d.toml --release`` on the same checkout:
  SIGNOFF PASS, 31 checks (54 minutes), with nothing open (``signoff/pending`` is absent).
- The hand-off views (``make g1250d-views``, in
  ``build/g1250d/fde_rx/views/``), and what changes in them for the top
  level (integration guide, section Speed grade 1250, fourth layout).
- Commit ``9416875`` after the release changes only the make rule of
  ``eco4-ci``, which failed CI on ``bbd181b``.

What stays open in release 1.7:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- A quarter or half turn a few symbols into frame 0's pilot A can leave the
  block without a good header until a core reset (section Fault found after
  release 1.9), which release 1.10 repairs.
- ECO 4's repair of fault 3 holds only at the model's round trips, one data
  block a frame at 500 cycles and three at 768. With three data blocks at
  round trips of 512 to 704 cycles and with one at 1024 symbol errors last
  past frame 4 (section Faults found after release 1.6), which release 1.9
  repairs.
- The slip outside the pilots (section Faults found after release 1.6).
  ``model/check_reacquire.py`` leaves 2 of 192 random slips with one symbol
  error in the frame after the slip's, and the top-level case ``slip_uw``
  is a listed miss. The cause is known and not repaired.
- At 10 kHz with the reset loop gains, which the model reports and does not
  judge, one restart with a QPSK frame 0 and one data block a frame keeps
  150, 40 and 3 symbol errors in frames 4 to 6, where release 1.6 keeps
  none. Its cause was not traced.
- In ``first_pilot_b`` frame 3 keeps 3 symbol errors (release 1.6: none).
  The bound of frame 5 holds, and the specification's table lists the
  figure.
- No top-level case reaches the full-counts condition. Only the model's
  quarter turns at symbol 450 of pilot B at 10 kHz do.
- The floor of faded bins (24) and the full-counts condition rest on the
  model's sweeps alone.
- A capture between clk_core and clk_ring registers in the shift mode has
  only the one-period bound and no hold check, as before, and the Liberty
  model has no ``scan_en`` arcs.
- No top-level DRC was run with the transform engine abutted, no
  metal-only ECO was tried on this layout, and power and drop are estimates,
  as in release 1.6.

The review of the faults and what covers each are in the design review,
section Release 1.7 review.

Faults found after release 1.10
-------------------------------

These faults were found on release 1.10 at the ports and in the model.
Release 1.11 repairs both (section Release 1.11). Each stays open in the
earlier releases that the table marks, which stay as released. The model's
figures come from run record ``model-1.11``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Open in
   * - Through the multipath case's channel at 10 kHz, a quarter turn of
       either sign a few symbols into frame 0's pilot A is never
       re-acquired, and every later frame is lost until a core reset. After
       a minus quarter turn the headers come back good while the data carry
       bit errors. Frame 1's check fills both summed counts from pilot A's
       mixed bins alone, but its ``S`` and spread lie under the limits of
       every condition.
     - 1.0 to 1.10. Releases 1.0 to 1.2 re-acquire no jump in frame 0 at
       all, and their model misses all 168 runs of the group through that
       channel. In the model releases 1.3 to 1.6 miss 36 of them, 1.7 to 1.9
       51 and 1.10 29.
   * - After a carrier slip outside the pilots at the reset loop setting, a
       later pilot refresh takes the loop's overshoot and a frame after the
       slip's carries bit errors. The integrator's kick outlasts the pull
       flag's 255 beats, and the weight unit extrapolates the pilot's
       reference with it.
     - 1.0 to 1.10. Of the model's 528 slips of the wider set release 1.0
       leaves 313 late, releases 1.1 to 1.6 31, release 1.7 35 and releases
       1.8 to 1.10 25. Releases before 1.8 have no pull flag (design review,
       row H5).

Fault found after release 1.9
-----------------------------

This fault was found on release 1.9 at the ports and in the model. Release
1.10 repairs it (section Release 1.10). It stays open in the earlier
releases that the table marks, which stay as released.

.. list-table::
   :header-rows: 1

   * - Fault
     - Open in
   * - A quarter or half turn a few symbols into frame 0's pilot A (at the
       ports, symbols 14 to 18 on a flat channel in some draws, and half
       turns at symbols 13 to 17, 26, 27, 33 and 34 through the multipath
       case's channel) is never re-acquired: the floor of faded bins drops
       the bins that the jump mixed, frame 1's check falls short of its
       limits, and every later header fails until a core reset.
     - 1.7 to 1.9. Releases 1.3 to 1.6 have no floor of faded bins. Release
       1.3's model re-acquires every flat jump of the model's group at
       symbols 13 to 40 (run record ``model-1.10``); release 1.6's model
       was not run on it.

Faults found after release 1.6
------------------------------

These faults were found on release 1.6 at the ports and, for the first
four, in the model. Release 1.7 repairs every one of them except the slip
outside the pilots (section Release 1.7), which release 1.8 repairs (section
Release 1.8). Release 1.7's repair of the third holds only at some round
trips, and release 1.9 repairs it at every one (section Release 1.9). Each
stays open in the earlier releases that the table marks, which stay as
released.

.. list-table::
   :header-rows: 1

   * - Fault
     - Open in
   * - A jump of a quarter or half turn inside frame 0's pilots, with five or
       six data blocks a frame, is not re-acquired, and the link stays down
       until the next core reset. Frame 0's data blocks, equalized with the
       mixed first bank, move the decision-directed loop, so frame 1's check
       refresh sees a low SNR that no condition of the decision takes.
     - 1.3, 1.4, 1.5 and 1.6. Releases 1.0, 1.1 and 1.2 re-acquire no jump
       in frame 0 at all (design review, row E1).
   * - The check refresh re-acquires without a jump through a fading channel
       (one echo at -1 dB, 22 to 28 dB), because noise in faded bins passes
       the outlier thresholds and sets their quarter turns.
     - 1.3, 1.4, 1.5 and 1.6
   * - After a jump in frame 0 that is re-acquired, symbol errors last past
       frame 4 with frames of one or three data blocks. Releases 1.7 and 1.8
       meet the bound with one data block at a round trip of 500 cycles and
       with three at 768, and miss it with three at 512 to 704 cycles and
       with one at 1024.
     - 1.3 to 1.8
   * - After a core reset, a frame 0 in a QAM profile is sliced as QPSK, and
       its errors kick the loop's integrator into frame 1's pilot reference,
       so frames 1 to 7 carry bit errors or frame 1 is re-acquired.
     - 1.0 to 1.6
   * - A carrier slip outside the pilots can leave bit errors one or two
       frames after the frame of the slip (2 of 192 random slips in the
       model at release 1.6's function).
     - 1.0 to 1.7
   * - A data block of scale 0 gives nonzero LLRs (label bit 1 at -2 for
       16-QAM and -1 for 64-QAM), where the interface promises zero LLRs.
       Such blocks follow a re-acquisition (1.3 to 1.6) or a bank whose
       frame SNR is 0 (1.0 to 1.4).
     - 1.0 to 1.6
   * - No sign-off mode times ``scan_en``. The shift mode holds it at 1 and
       the functional modes at 0, so no setup or hold check covers it into
       the 12,599 scan enables and FIFO row gates' test enables. Release
       1.6's own layout meets release 1.7's shift mode (hold +33.0 ps at FF).
     - 1.0 to 1.6

Release 1.6
-----------

Release 1.6 is the third layout of the 1250 MHz grade: release 1.5's
function, synthesized anew from release 1.4's sources with ECO 3's patch,
laid out on release 1.0's die, signal pins and pin order with a power grid
for a static drop of at most 2.0% on each rail (specification, section
Speed grade 1250, third layout). Its sign-off level is ``fde_rx_1250c``,
with the grade's limits and the goal ``ir_drop_pct`` at most 2.0 at release
1.0's feed points. The grid keeps release 1.5's M9 straps and supply pins
under the feed points, puts M8 pairs every 6 um instead of every 10 um, and
adds M5 straps at the ends of the channel rails. ECO 3's fix is ordinary
logic here, and every spare cluster is free again.

.. image:: g1250c_layout.png
   :alt: Routed third layout of the 1250 MHz grade
   :width: 409px

.. image:: drop_1250c_vss.png
   :alt: Static VSS drop of releases 1.5 and 1.6 on one colour scale
   :width: 700px

The routed layout, drawn by ``make g1250c-picture-final``, and the static
drop on VSS, the new layout's worst rail, beside release 1.5's, drawn by
``make drop-picture DROP_PICTURE_NET=VSS``, both from run
``g1250c-closure``. The VDD picture is ``drop_1250c_vdd.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``eco3-closure``)
     - Release 1.6 (``g1250c-closure``)
   * - Function
     - ECO 3 on release 1.4's layout, six spares in use
     - The same function, synthesized anew, spares all free
   * - Sign-off
     - SIGNOFF PASS, 12 of 12 planted faults caught
     - SIGNOFF PASS, 12 of 12 planted faults caught
   * - Static drop, VDD and VSS
     - 2.77%, 2.10%
     - 0.93%, 1.08%
   * - What the top level keeps of 21 mV, worst rail
     - 1.6 mV
     - 13.4 mV
   * - Setup at SS, hold at FF
     - +18.7 ps, +15.4 ps
     - +23.6 ps, +16.9 ps
   * - Power on the workload (TT)
     - 71.5 mW
     - 71.65 mW
   * - Synthesized cells, cell area
     - 61,201 (release 1.4's), 11,166 um2
     - 60,985, 11,193 um2

Release 1.6 is commit ``68e3c38``, made in run ``release-1.6``, and signed
off in runs ``g1250c-closure`` and ``release-1.6``. On a clean checkout with
an empty build and the locked files beside it:

- ``make signoff`` (136 minutes, builds one after the other, then the
  sign-off runs in four lanes): the lock comparison passed. Releases 1.0 to
  1.5 rebuilt with their final DEFs hashing as released and signed off
  again, and the third layout rebuilt byte for byte as in run
  ``g1250c-closure``, with its grid, floorplan and spare, scan, four-state,
  clock, Vt, hand-off view and LEF checks passed. Its sign-off run was
  stopped by hand after 3 minutes, when the four lanes had 47.1 of the
  machine's 48.3 GB in use, so ``make signoff`` ended with exit 1 on that
  run alone. ``make signoff`` now runs three lanes, which has not been run
  whole.
- ``signoff run signoff/fde_rx_1250c.toml --release`` on the same checkout
  (32 minutes): SIGNOFF PASS, 31 checks, with nothing open
  (``signoff/pending`` is absent).
- The hand-off views (``make g1250c-views``, in
  ``build/g1250c/fde_rx/views/``), and what changes in them for the top
  level (integration guide, section Speed grade 1250, third layout).

What stays open in release 1.6:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- The function's open cases are release 1.5's (section Release 1.5), apart
  from the LLR check of scale 1, which now runs over every profile
  (``make eco3-scale-one``).
- Sign-off's goals check cannot catch a planted fault, and its own drop
  check judges the grade's 3%. The grid fault (M8 back to pairs every
  10 um) is therefore caught by the project's grid check, which stands in
  for the 2.0% goal. Sign-off's drop with that grid is 2.32% (run
  ``grid-variants``), so the goal would catch it too.
- The kit's DRC deck does not flag M8 or M9 straps wider than the 2 um that
  the kit allows. The grid check checks every supply strap's width.
- The router's own drop analysis does not reproduce sign-off's figure, and
  the factor between them moves with the grid, so it only ranks grids.
- No top-level DRC was run with the transform engine abutted. Every new M8
  supply pin lies inside the core.
- No metal-only ECO was tried on this layout. Its spare clusters stand on
  release 1.4's grid, and its timing margins are wider, so release 1.4's
  what-if should hold, but it was not run again.
- Power and drop are estimates, because the macros have a typical view
  only, and glitch power is left out.

The before-and-after table is in the run records, section g1250c-closure.
The review of the section and what covers each case are in the design
review, section Third layout review.

Release 1.5
-----------

Release 1.5 is ECO 3, a metal-only fix of release 1.4 (specification,
section ECO 3, metal-only fix of release 1.4). Release 1.4's base layers are
taken as taped out. A bank of weights whose frame SNR is 0 now carries
scale 1, so scale 0 marks only the banks equalized with no weights, and the
phase loop restarts only at the first bank of new weights after a core
reset or a re-acquisition. Its sign-off level is ``fde_rx_eco3``, at
1.25 GHz with the grade's limits. The RTL and testbench changes are patches
in ``eco/eco3/``, applied to a copy of release 1.4's sources, and the ECO
stage (``make eco3-layout``) joins six spare gates of one cluster to the
fix on release 1.4's final database, with no cell added, removed, resized
or moved. Release 1.3, at 1.125 GHz and without spares, keeps the case.

.. image:: eco3_layout.png
   :alt: ECO 3 around the fix, with the spares in use and the rerouted nets marked
   :width: 560px

The layout around the fix, with the six spares in use (green) and the 15
nets with new wires (yellow) marked, drawn by ``make eco3-picture`` from
ECO 3's final layout of run ``eco3-closure``. The counts are those of
sign-off's frozen check: 0 cells added, removed, resized or moved, and 15
nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``release-1.4``)
     - Release 1.5 (``eco3-closure``)
   * - Function
     - Release 1.3's, a bank of weights may carry scale 0
     - A bank of weights carries scale 1 or more
   * - Sign-off
     - SIGNOFF PASS, 10 of 10 planted faults caught
     - SIGNOFF PASS, 12 of 12 planted faults caught
   * - Cells changed, spares in use, nets rerouted
     - none
     - 0, 6, 15
   * - Masks that differ
     -
     - V1 to V5, M2 to M6
   * - Setup at SS, hold at FF
     - +18.7 ps, +15.4 ps
     - +18.7 ps, +15.4 ps
   * - Power on the workload (TT), static drop
     - 71.5 mW, 2.77%
     - 71.5 mW, 2.77%

Release 1.5 is commit ``3ad8f3b``, made in run ``release-1.5``, and signed
off in runs ``eco3-closure`` and ``release-1.5``:

- ``make signoff`` on a clean checkout of ``ec5c891`` with an empty build and
  the locked files beside it (226 minutes): the lock comparison passed, and
  releases 1.0 to 1.4 rebuilt with their final DEFs hashing as in their
  release runs and signed off again. ECO 3's layout rebuilt byte for byte as
  in run ``eco3-closure``, and its floorplan and spare, scan, four-state,
  clock, Vt, hand-off view, LEF, gate-level case and mask checks passed. Its
  sign-off failed on a reference netlist that no rule built, which commit
  ``428e904`` fixes.
- On the same checkout brought to ``3ad8f3b``, ``make eco3-synth`` and
  ``signoff run signoff/fde_rx_eco3.toml --release`` (40 minutes): SIGNOFF
  PASS, 31 checks, with nothing open (``signoff/pending`` is absent).
  ``make signoff`` was not run whole again on that commit.
- The hand-off views (``make eco3-views``, in ``build/eco3/fde_rx/views/``,
  with the list of spares in use), and what changes in them for the top
  level (integration guide, section ECO 3).

What stays open in release 1.5:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- The function's open cases are release 1.3's (section Release 1.3), apart
  from the scale-0 case that ECO 3 removes.
- The top-level case has few symbol errors of its own on release 1.4's
  function (2 in frame 5), because the weights of the first frames after
  ``snr_init`` of 0 are poor in both functions. It fails at the ports from
  frame 2 on. No top-level case has a measured frame SNR of 0, and none
  combines ``snr_init`` of 0 with a re-acquisition or a core reset in
  mid-traffic. The unit cases cover those edges.
- The LLR change of scale 1 against scale 0 was not checked over every
  profile in the model when release 1.5 was made. ``make eco3-scale-one``
  now checks it (design review, row M6).
- The fix used no spare flip-flop, so the rules for taking one into use are
  still covered only by the what-if of release 1.4.
- ``spare_34`` has no ``NAND2x1``, ``NOR2x1``, ``OR2x2`` or ``AO22x1`` left. A
  later fix near the weight unit's ``frame_snr`` starts from ``spare_46``.
- The drop is release 1.4's. Its cause is now known (a large clock leaf
  buffer at the unfed end of a channel rail, specification, section ECO 3,
  Results), and no fix was tried.

The before-and-after table is in the run records, section eco3-closure.
The review of the section and what covers each case are in the design
review, section ECO 3 review.

Release 1.4
-----------

Release 1.4 is the second layout of the 1250 MHz grade: release 1.3's
function with ``clk_core`` at 1.25 GHz, laid out anew on release 1.0's
die, pins and pin order, with 96 clusters of spare cells for metal-only
fixes (specification, section Speed grade 1250, second layout). Its
sign-off level is ``fde_rx_1250b``. It builds ECO 2's patched copy with
the grade's constraints and the release's flow, adds the spares after
global placement, and needs no RTL change and no SLVT cell. It removes
the open case of release 1.2, which carried release 1.1's function.

.. image:: g1250b_layout.png
   :alt: Second layout of the 1250 MHz grade by unit, with the spare clusters marked
   :width: 500px

The layout by unit, in the colours of release 1.0's picture, with each
spare cluster marked, drawn by ``make g1250b-pictures`` from the final
layout of run ``g1250b-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``so_1250_ref``)
     - Release 1.4 (``g1250b-closure``)
   * - Function
     - Release 1.1's
     - Release 1.3's
   * - Sign-off
     - SIGNOFF PASS, 7 of 7 planted faults caught
     - SIGNOFF PASS, 10 of 10 planted faults caught
   * - Synthesized cells, cell area, utilization
     - 60,556, 10,892 um2, 62.9%
     - 61,201, 11,166 um2, 64.1%
   * - Spare cells, hold buffers, SLVT share
     - 0, 8,529, 0%
     - 1,728, 8,579, 0%
   * - Setup at SS, hold at FF
     - +23.2 ps, +12.4 ps
     - +18.7 ps, +15.4 ps
   * - Power on the workload (TT), static drop
     - 71.4 mW, 2.59%
     - 71.5 mW, 2.77%

Release 1.4 is commit ``6a82b54``, the commit that run ``release-1.4`` was
made on. It is signed off in runs ``g1250b-closure`` and ``release-1.4``. On
a clean checkout with an empty build and the locked files beside it:

- ``make signoff`` (171 minutes): the lock comparison passed.
  Releases 1.0 to 1.3 rebuilt with their final DEFs hashing as in their
  release runs and signed off again. The second layout rebuilt byte for byte
  as in run ``g1250b-closure``, with SIGNOFF PASS for
  ``signoff/fde_rx_1250b.toml`` and its ten planted faults caught, and its
  floorplan and spare, scan, four-state, clock, Vt, hand-off view and LEF
  checks passed.
- ``signoff run signoff/fde_rx_1250b.toml --release`` (33 minutes):
  SIGNOFF PASS with nothing open (``signoff/pending`` is absent).
- The hand-off views (``make views``, in ``build/g1250b/fde_rx/views/``,
  with the spare list beside the chain report), and what changes in them for
  the top level (integration guide, section Speed grade 1250, second
  layout).

What stays open in release 1.4:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- The function's open cases are release 1.3's (section Release 1.3).
- The spares serve a fix of up to about 30 gates and 4 flip-flops in one
  place, on paths with about 60 ps of setup slack at SS. The loop filter's
  sum and limit, the other near-critical product cones (661 endpoints
  within 80 ps) and any change of ECO 1's or ECO 2's size need new base
  layers. No metal-only ECO was routed on the layout, so the cost of a fix
  rests on the what-if's placement estimates.
- The rules for taking a spare flip-flop into use (ungated leaf, reset
  term, multicycle, scan neighbour, hold) are written, and one case was
  timed, but no ECO netlist with spares in use has been through the
  four-state check, the crossing report or the bench.
- The drop is 2.77%, 1.3 mV deeper than release 1.2's in the same macro
  channel, and its cause was not looked into.

The before-and-after table, by mode and corner, is in the run records,
section g1250b-closure. The review of the section and what covers each case
are in the design review, section Second layout review.

Release 1.3
-----------

Release 1.3 is a second functional ECO, on release 1.1's routed database at
1.125 GHz, that removes release 1.1's one open case of high severity: a
carrier jump inside the pilots of the first frame after a core reset used to
leave both phases in the channel estimates until the next core reset
(specification, section Release 1.3). The refreshes of the next frame now
check the first ones, and where their quarter turns or outliers show a mixed
estimate, both pilots are refreshed anew in the frame after, with the
equalizer sending zero bins (and the demapper zero LLRs) until the new bank
is in. Its sign-off level is ``fde_rx_eco2``. The RTL and testbench changes
are patches in ``eco/eco2/``, applied after ECO 1's to a copy, and the ECO
stage (``make eco2-layout``) runs ECO 1's stage script on release 1.1's final
database with two caps on the clock leaves that new registers join.

.. image:: eco2_layout.png
   :alt: ECO 2 layout with changed cells marked
   :width: 560px

The ECO layout with the new gates (green), the new registers (yellow) and the
resized (cyan) and moved (magenta) release 1.1 cells marked, drawn by
``make eco2-picture`` from ECO 2's final layout, whose DEF hashes as in run
``release-1.3``. It counts 1,831 added gates, 108 registers, 8 resized and 1
moved cell, as sign-off's frozen check does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1``)
     - Release 1.3 (``eco2-closure``)
   * - Sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, 10 of 10 planted faults caught (not yet with
       ``--release``)
   * - Jumps in frame 0 free of symbol errors from frame 5, 288 on a grid of
       places (model)
     - 24 of 288
     - 288 of 288
   * - Failing case, symbol errors in frames 1 to 5 (model, 256-QAM)
     - 1,337, 1,334, 1,340, 1,341, 1,341
     - 1,336 (zero LLRs), 1,322, 0, 0, 0
   * - Re-acquisitions without a jump, 110 runs (model)
     -
     - 0
   * - Synthesized cells
     - 59,789
     - 59,485
   * - Cells added, removed, resized, moved by the ECO
     -
     - 1,939 (1,831 gates, 108 registers), 751, 8, 1
   * - Setup at SS, hold at FF
     - +12.9 ps, +13.3 ps
     - +7.6 ps, +10.6 ps
   * - Static drop, power
     - 2.34%, 64.1 mW
     - 2.35%, 64.2 mW
   * - Throughput, loop latency, longest header latency (bench)
     - 2.0, 7, 14 cycles
     - 2.0, 7, 14 cycles
   * - Line and branch coverage, mutants caught
     - 99.87%, 97.73%, 100%
     - 100%, 98.73%, 100%
   * - Planted faults caught
     - none listed
     - 10 of 10

The full before-and-after table is in the run records, section eco2-closure.
The review of the plan and what covers each case are in the design review,
section Release 1.3 review. The hand-off views and what changes in them for
the top level are in the integration guide, section Release 1.3.

Release 1.3 is commit ``433500c``, the commit that run ``release-1.3`` was
made on. It is signed off in runs ``eco2-closure`` and ``release-1.3``. On a
clean checkout with an empty build and the locked files beside it:

- ``make signoff``: the lock comparison passed. Release 1.0, ECO 1 and the
  grade rebuilt with their final DEFs hashing as in their release runs, and
  all three signed off again. ECO 2 rebuilt byte for byte as in run
  ``eco2-closure`` (``runs/release_1_3_def.sha256``), with SIGNOFF PASS for
  ``signoff/fde_rx_eco2.toml`` with 31 checks and its ten planted faults
  caught, and ECO 2's frozen exceptions, floorplan, scan, four-state, clock,
  Vt and hand-off view checks passed.
- ``signoff run signoff/fde_rx_eco2.toml --release``: SIGNOFF PASS with
  nothing open (``signoff/pending`` is absent).

What stays open in release 1.3:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- The 1250 MHz grade (release 1.2) still carries release 1.1's function,
  without the re-acquisition.
- Jumps within 12 symbols of either end of frame 0's pilots: 13 of 207 at
  256-QAM and 19 of 207 at QPSK at 18 dB still have symbol errors after
  frame 4 (at most 7 and 18 in a frame), as the smoothing removes the few
  mixed bins slowly (model, reported and not judged).
- Phase steps of 20 to 45 degrees inside frame 0's pilots are not
  re-acquired, as in release 1.1.
- A jump inside the check refresh (frame 1) costs that frame as zero LLRs,
  where release 1.1 left 16 to 25 symbol errors in it.
- The frame after a re-acquisition is demapped with the last good header's
  profile, so a profile change there costs that frame.
- Release 1.1's hazard rows E2 to E4, E7 and E8 are unchanged: 5 errors
  after a jump in frame 3 at 20 kHz (seed 31), 4 and 25 errors after phase
  steps of 16 and 17 degrees, 51 to 59 of 60 jumps at other ``cfg_wu`` and
  ``cfg_pl`` settings, the integrator's pull-in at a low SNR, and a gain step
  ending one frame later.
- A ``snr_init`` of 0 (``cfg_wu[15:8]``) makes the loop also clear its
  integrator without a re-acquisition, and the streams then differ from
  release 1.1's.
- No top-level bench case lies near a threshold of the decision. Unit cases
  at each limit and one step short of it (``make eco2-thresholds``, 14 cases,
  part of ``make ci``) catch 32 of 32 off-by-one edits of the limits
  (``make eco2-thresholds-bad``). Other ``cfg_wu`` settings and a check frame
  cut short have no threshold case.
- A frame without data blocks or without a header around a re-acquisition
  has no case, and no gate-level run covers the ECO's netlist.
- One release 1.1 cell was shifted by legalization (within the frozen
  check's exceptions), and 8 were resized by repair.

Speed grade 1250 (release 1.2)
------------------------------

The 1250 MHz grade is release 1.1's function with ``clk_core`` at 1.25 GHz,
``clk_half`` at 625 MHz and ``clk_qtr`` at 312.5 MHz, on release 1.0's die,
pins and pin order, so it drops into the same place at the top level
(specification, section Speed grade 1250). Its sign-off level is
``fde_rx_1250``. The grade builds the same RTL as release 1.1, with ECO 1's
patch and none of its own, and lays it out anew with the release's stage
scripts and settings. Only the constraints change, with the core period set
once at 800 ps. A trial with these settings met every sign-off check, so the
grade has no SLVT cell and no RTL or flow change (run ``g1250-trial``).

.. image:: g1250_layout.png
   :alt: Routed layout of the 1250 MHz grade
   :width: 409px

.. image:: g1250_vt.png
   :alt: Cells of the 1250 MHz grade by threshold flavour
   :width: 420px

The grade's routed layout, first, and its cells by flavour, with the LVT
cells marked and no SLVT cell, drawn by ``make g1250-pictures`` from the
final layout of run ``g1250-closure``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1``)
     - 1250 MHz grade (``g1250-closure``)
   * - Core clock
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 7 of 7 planted faults caught
   * - Synthesized cells, cell area, utilization
     - 59,789, 10,804 um2, 62.5%
     - 60,556, 10,892 um2, 62.9%
   * - Hold buffers, SLVT share
     - 8,755, 0%
     - 8,529, 0%
   * - Setup at SS, hold at FF
     - +12.9 ps, +13.3 ps
     - +23.2 ps, +12.4 ps
   * - Power on the workload (TT), static drop
     - 64.1 mW, 2.34%
     - 71.4 mW, 2.59%

Release 1.2 is commit ``155139d``, the commit that run ``release-1.2`` was
made on. It is signed off in runs ``g1250-closure`` and ``release-1.2``. On a
clean checkout with an empty build and the locked files beside it:

- ``make signoff``: the lock comparison passed. Release 1.0 and ECO 1 rebuilt
  with their final DEFs hashing as in their release runs, and both signed off
  again, so both stay buildable as they were. The grade rebuilt byte for byte
  as in run ``g1250-closure``, with SIGNOFF PASS for
  ``signoff/fde_rx_1250.toml`` with 31 checks and its seven planted faults
  caught, and the grade's floorplan, scan, four-state, clock, Vt, hand-off
  view and LEF checks passed.
- ``signoff run signoff/fde_rx_1250.toml --release``: SIGNOFF PASS with
  nothing open (``signoff/pending`` is absent).
- The grade's hand-off views (``make views``, in
  ``build/g1250/fde_rx/views/``), and what changes in them for the top level
  (integration guide, section Speed grade 1250).

The full before-and-after table, by mode and corner, is in the run records,
section g1250-closure. The review of the grade's plan and what covers each
case are in the design review, section Speed grade 1250 review.

What stays open in the grade, besides release 1.1's open items below, which
it carries unchanged:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- The drop. The block takes 2.59% (18.1 mV) of the 3%, so the top level's
  grid keeps 2.9 mV instead of the 4.6 mV of release 1.1. Power and drop are
  estimates, because the macros' 48 mW come from their typical view and the
  limits' scaled figures, and glitch power is left out.
- The scan chains are the grade's own, in another order than release 1.0's
  or 1.1's, so test patterns must be made again from the grade's netlist.
- ECO 1's two planted faults (swapped outlier limits, an integrator limit on
  positive errors only) are each caught by two bench runs only
  (``test=multipath`` with ``workload_jump``, and ``test=slip``).
- The SLVT fallback of the closure plan exists only as a timing what-if with
  cells swapped in place (``make g1250-slvt-whatif``), not as a layout step.
  The review's figure that SLVT launch flip-flops would cut scan-in hold to
  +6.0 ps came from its own timing session and was not rerun here.
- The margins are thinner than release 1.0's: +23.2 ps of setup at 800 ps
  against +35.8 ps at 889 ps, and +12.4 ps of hold at FF on a macro write
  pin whose hold time comes from a typical view.
- The sign-off's RTL comparison proves 36,855 of 37,968 compare points and
  checks the other 1,113, the demapper's products, over 20,000 random
  cycles.

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's routed database that makes
the receiver recover from a carrier phase jump of a quarter or a half turn
inside a pilot block (specification, section Release 1.1). The weight unit
rejects a pilot observation that lies far from its stored estimate, and the
phase loop's integrator takes each lane's known-symbol error clipped to 32.
The RTL and testbench changes are patches in ``eco/eco1/`` that make applies
to a copy, so ``rtl/`` and ``tb/`` stay as release 1.0 froze them. The ECO
stage (``make eco1-layout``) edits release 1.0's final database. It adds the
new cells and registers next to the logic that they join, stitches the
registers into the existing scan chains and clock leaves, repairs the new
logic, routes it and fills, without moving a macro, pin or release cell.

.. image:: eco1_layout.png
   :alt: ECO layout with changed cells marked
   :width: 560px

The ECO layout with the new gates (green), the new registers (yellow) and the
resized release cells (cyan) marked, drawn by ``make eco1-picture`` from the
final layout of run ``eco1-closure``, which run ``release-1.1`` rebuilt byte
for byte.

Release 1.1 is commit ``31346b1``, the commit that run ``release-1.1`` was
made on. Run ``release-1.1`` rebuilt release 1.0 and the ECO from a clean
checkout with the same final layouts. On a clean checkout with an empty
build:

- ``make signoff``: release 1.0 rebuilt with its final DEF hashing as in run
  ``release-1.0``, with SIGNOFF PASS for ``signoff/fde_rx.toml``. Then the
  ECO gave SIGNOFF PASS for ``signoff/fde_rx_eco1.toml``, with equivalence
  against the patched RTL's synthesized netlist and the RTL, release 1.0's
  ports, pins, pin order, outline, clock tree and placement frozen, and the
  size goals. The project's scan, four-state, clock, Vt and hand-off view
  checks passed on both layouts. The clone had no copy of the locked limits
  beside it in this step, so the lock check did not apply. It passed in the
  next.
- ``signoff run signoff/fde_rx_eco1.toml --release``: SIGNOFF PASS with 30
  checks and nothing open (``signoff/pending`` is absent).
- The hand-off views of release 1.1 (``make views``, in
  ``build/eco1/fde_rx/views/``), and what changed in them for the top level
  (integration guide, section Release 1.1).

The records are in the run records, sections ECO 1 closure and release-1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-1.0``)
     - Release 1.1 (``release-1.1``)
   * - Sign-off with ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (no planted faults listed)
   * - Jumps inside a pilot recovered within their frame, 256-QAM at 44 dB
       (model)
     - 22 of 60
     - 60 of 60
   * - Synthesized cells
     - 58,606
     - 59,789
   * - Cells added, removed, resized, moved by the ECO
     -
     - 2,205, 590, 3, 0
   * - Setup at SS, func
     - +35.8 ps
     - +12.9 ps
   * - Hold at FF, func and shift
     - +13.5 ps
     - +13.3 ps
   * - Static drop, power
     - 2.34%, 63.6 mW
     - 2.34%, 64.1 mW
   * - Throughput, loop latency, longest header latency (bench)
     - 2.0, 7, 14 cycles
     - 2.0, 7, 14 cycles
   * - Line and branch coverage, mutants caught
     - 99.9%, 97.7%, 100%
     - 99.87%, 97.73%, 100%
   * - Timing models against the flat block
     - within 0.82 ps
     - within 0.82 ps

What stays open in release 1.1:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- A jump inside frame 0's pilots after a core reset, already in release 1.0.
  With no earlier estimate there is nothing to test against, and about 1,340
  symbol errors per frame follow until the next reset (design review, row
  E1). Release 1.3 removes it.
- Design review rows E2 to E4, E7 and E8, each without a fix in this ECO.
  The SNR that sets the threshold also falls with a common phase error, so
  at 20 kHz a jump in pilot B of frame 3 leaves 5 errors, as in release 1.0.
  A phase step of 16 or 17 degrees is partly rejected and leaves 4 and 25
  errors. Other ``cfg_wu`` and ``cfg_pl`` settings recover from 51 to 59 of
  the 60 jumps. A +2 dB gain step ends one frame later, and the integrator
  limit changes the pull-in at a low SNR.
- No case rejects an observation at the half threshold, and none reaches two
  rejecting refreshes in a row, so the branch that holds that count is never
  taken (specification, section Verification, Not covered in release 1.1).
- The ECO's sign-off configuration lists no planted faults. Release 1.0's
  five fault patches change the frozen ``rtl/``, which the patched copy does
  not read, so its faults check does not apply, and no fault was planted in
  the patched copy.
- The synthesized cells grew by 2.0%, at the edge of the plan's estimate of
  about 2%, and the layout by 2.3%, since the ECO replaces the release's
  cells of each cone that synthesis built anew.

Release 1.0
-----------

Release 1.0 is commit ``f830034``, the commit that run ``release-1.0`` was
made on. The repository keeps no tags, so there is no ``v1.0`` tag, and that
commit is the release. Three clean rebuilds with ``make signoff`` reproduced
every recorded figure (runs ``clean-rebuild``, ``closure-signoff`` and
``release-1.0``).

What is signed off, in run ``release-1.0`` on a clean checkout with an empty
build:

- ``make signoff``: SIGNOFF PASS with 30 checks, the functional and shift
  modes at SS, TT and FF, with the design's 5 planted faults caught, and the
  project's scan, four-state, clock, Vt and hand-off view checks passed.
- ``signoff run signoff/fde_rx.toml --release``: SIGNOFF PASS, with nothing
  open (``signoff/pending`` is absent).
- ``make check-views-bad``: the hand-off view check failed its broken views.
- The hand-off views of ``make views``, which the integration guide
  describes.

What is open, each with its figure and reason:

- The faults of section Faults found after release 1.10 that the table
  marks for this release.
- The faults of section Faults found after release 1.11 that the table
  marks for this release.
- The faults of section Faults found after release 1.6 that the table
  marks for this release.
- A phase jump inside pilot B at 256-QAM. In the model's 256-QAM frames at
  44 dB SNR, a jump at symbol 200 of pilot B leaves 2, 4 and 12 symbol
  errors in the next frame for the three seeds, because it mixes both
  carrier phases into every bin of that pilot, which neither the phase loop
  nor the quarter-turn correction undoes. Every other place of the jump
  recovers within its frame (specification, section Reference model and test
  cases, Open points). Release 1.1 fixes it.
- No assertion checks that every estimate address is written once per frame
  (release 1.1 adds one).
- The three multicycles out of clk_half into the macros rest on their
  written reasons, tied to the 2:1 ratio (specification, section
  Verification, Not covered).
- Two mutants that sign-off drew in earlier runs change nothing that a port
  can show: the ring's core side leaving reset in its answer state, and a
  weight-unit pair queue entry keeping its valid bit over a reset. No bench
  run can catch them. In the release run's sample, 30 of 30 mutants were
  caught and 1 more was proved equivalent.
- Equivalence on broken netlists. ``make equivalence-bad`` refutes an
  inverted data input of the ``eqbin_valid`` register in about 2 minutes,
  but no broken data bit has been refuted (swapped ``eqbin_data`` bits ended
  with no answer after 13 minutes), and the target is not part of CI.
- Every macro figure is an estimate. The fakeram macros have a typical
  timing and power view only, so every path into or out of a macro is timed
  with the typical tables and a 10% derate of its own at SS and FF, and the
  macro power and drop figures come from the same view.
- The timing models leave out the driving cell, the macros' SS and FF
  timing and the divided clocks' own setup uncertainty, and they need the
  top's propagated clocks and 5% derate (integration guide, section Timing
  models).
