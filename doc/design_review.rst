Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases was worked through
the plan later, a third through the change of release 1.1, a fourth
through the speed grade 1250, later ones through release 1.3, the
grade's second layout, ECO 3 and the third layout, each against the
requirements and that change alone. The last set holds the faults that
releases 1.7 to 1.9 repair.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``), model runs by their script.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Blocks are 256 cycles, so every pilot starts on the same clk_half
       phase, and a holding register that loads on one phase catches the same
       bins in every frame. Half the bins never get a weight.
     - high
     - The pair is chosen by bin index against the pilot's position in the
       pilot field, registered when it arrives, and copied into the holding
       register only at a clk_half edge.
     - RTL assertions on the holding register in every bench run; the unit
       bench of the frequency path checks that every estimate address is
       written once per frame.
   * - R2
     - With half the bins refreshed per frame, one bank held bins from pilots
       a frame apart, 5 degrees apart at 3.4 kHz of offset: an echo at
       -27 dB, too strong for 256-QAM.
     - high
     - Two pilot blocks per frame refresh all bins. Every pilot observation
       is rotated back by the phase loop's NCO phase at its last block,
       extrapolated by ``pl_freq`` over the blocks in flight, and turned by
       the quarter turn nearest the stored estimate.
     - Bench run ``test=cfo`` and the model run ``model/check_cfo.py``.
   * - R3
     - Two stages per product and rounding in a third made the phase loop
       10 or 11 cycles against the bound of 9.
     - high
     - The profile gain moves after the derotator, the slicer reads the
       unrounded product, and the loop is 2+1+1+1+2 = 7 cycles.
     - Bench figure ``loop_latency_cycles`` (bound 9).
   * - R4
     - A multicycle of 4 on the header buffer was false in three of four
       divider phases, because the stream sets where the header ends.
     - high
     - No exception. The frozen buffer is copied at the first quarter-rate
       edge and timed as one core period.
     - Bench run ``test=latency`` (four start phases, header latency each),
       and the timing report with no exception on that path.
   * - R5
     - The descriptor carried a profile that had not been decoded yet, so
       the first data blocks of a changed profile were demapped wrongly.
     - high
     - The descriptor carries type, bank and SNR scale only. The profile
       binds on the ``tsym`` side at the first data block after the header.
     - Bench run ``test=workload`` (profile change every frame, LLRs of the
       first data block compared with the model).
   * - R6
     - ``prof_phase`` on clk_core could not meet the profile report's budget
       of 45% of the quarter-rate period.
     - high
     - Superseded by case S5 below: ``prof_phase`` is a clk_core register
       with a core-period budget, and ``prof_data`` keeps the quarter-rate
       budget.
     - Sign-off port budgets on ``prof_*`` in func mode.
   * - R7
     - Rows under 14 um beside a macro get no taps, so a hold buffer in a
       6 um channel had its nearest tap 90 um away.
     - high
     - The floorplan script places taps in every channel row.
     - Early sign-off tap rule on the placed layout, and the floorplan check.
   * - R8
     - The first outline gave 44.5% utilization, and the clock entry fell on
       a macro.
     - medium
     - The core width comes from the synthesized area at 53% and 1.6:1. The
       clock pins sit east of the macro row.
     - The floorplan check of utilization and pin sides.
   * - R9
     - A toggle handshake replayed or invented transfers across separate
       resets, and a round trip outlasted the 32-cycle reset.
     - high
     - Four-phase level handshake idle at 0, the reset rules of the ring
       section, and a 64-cycle minimum core reset.
     - Bench run ``test=ring``.
   * - R10
     - A core reset alone left credits and descriptors out of step with the
       neighbours.
     - high
     - ``eqbin`` idle and ``tsym`` dropped for the longest round trip after a
       core reset, traffic from the next ``fbin_sof``, credits from zero.
     - Bench run ``test=core_reset``.
   * - R11
     - A pilot defined in the frequency domain lost the guard interval, so
       echoes put an error of -27 dB on every estimate.
     - high
     - The pilot is a Chu sequence whose tail is the UW.
     - Bench run ``test=multipath`` and the model run
       ``model/check_multipath.py``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Pilot observations rotated only by the advance since the previous
       field leave frames a frame's drift apart, and the second pilot block
       gets the first one's rotation. At 100 kHz, bins 4k+2 and 4k+3 stay
       8.2 degrees from bins 4k and 4k+1.
     - high
     - Each pilot block is rotated by the loop's own phase, extrapolated
       from its last block by 512 symbols of ``pl_freq`` for every block in
       flight, so pilot B gets one block more than pilot A. The plain
       advance of 512 symbols per block was tried first: it drifted, and
       failed the 20 kHz offset run with 6 symbol errors.
     - Bench run ``test=cfo``, model run ``model/check_cfo.py``.
   * - S2
     - A 90-degree slip of the phase loop is permanent, because every QAM
       constellation maps onto itself and the pilots are referred to the old
       phase.
     - high
     - On pilot blocks and on every UW, the phase detector compares with the
       known Chu symbols over the full circle.
     - Bench run ``test=slip`` and the model run ``model/check_slip.py``
       (errors only in the block of the jump). The closed-loop reference
       alone left 348, 667 and 644 errors in the three frames after the
       jump, so each observation is also turned by the quarter turn nearest
       the stored estimate before smoothing.
   * - S3
     - A core reset during an outstanding ring access deadlocked the
       handshake.
     - high
     - The ring node drops its request on a core reset, answers with the
       error status, and waits for the acknowledge low and the reset's end.
     - Bench run ``test=ring``.
   * - S4
     - Initial LLR credits were lost when the decoder left reset before the
       block.
     - medium
     - The decoder waits at least 8 core cycles after ``rst_core_n`` rises
       before the first credit.
     - Bench run ``test=core_reset`` at exactly that wait.
   * - S5
     - A clk_qtr ``prof_phase`` could reach a core-clocked receiver at any of
       four core edges, so the receiver could not find the quarter-rate
       edge.
     - medium
     - ``prof_phase`` is a clk_core register, high in the core cycle before
       each clk_qtr edge.
     - Bench run ``test=workload`` (port check of ``prof_phase``) and
       sign-off port budgets.

Release 1.1 review
------------------

The cases were worked through the reference model of release 1.1 (the
specification's section Release 1.1 and the unit documents' sections Outlier
observations and Loop filter and NCO frequency). Figures are those of the
model runs named in the last column, after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A quarter turn inside pilot B of frame 0, the first refresh after a
       core reset, stays in the estimates until the next core reset: about
       1,340 symbol errors in every later frame at 256-QAM, in release 1.0
       as well. The first refresh has no estimate to test against, the
       quarter turn then keeps both phases, and ``S`` falls until the test
       is off. The unit document claimed that the count rule bounds it.
     - high
     - None in this ECO: a test of the first refresh needs a comparison
       between neighbouring bins, a new datapath. The claim is removed, and
       the release notes list the case as open.
     - ``model/check_jumps.py`` (printed, not judged)
   * - E2
     - ``S`` also falls with a common phase error of the pilot field. At 20
       kHz (``qam256_cfo``, seed 31) the unsettled integrator puts ``S`` of
       frame 2 below 96, so frame 3 is not tested, and a quarter turn in pilot B of frame 3 leaves 5 errors in frame 4,
       as in release 1.0.
     - medium
     - None: ``S`` is what keeps the test off at a low SNR. Listed in the
       hazard table.
     - ``model/check_jumps.py`` (printed, not judged)
   * - E3
     - A phase step of 16 or 17 degrees just before the pilots gives a
       common deviation at the threshold, so one field is partly rejected:
       4 and 25 errors in frame 4 (release 1.0: 1 and 6).
     - medium
     - None: the decision is made bin by bin before the field is complete.
       Steps below 16 and from 18 degrees recover, and quadrant slips are
       the case of the change. Listed in the hazard table.
     - ``model/check_jumps.py`` (printed, not judged)
   * - E4
     - The 60 jumps recover at the case settings only: with ``cfg_wu``
       0x8000 51 recover, with 0x8001 56, with ``cfg_pl`` 0x20 58 and 0x28
       59.
     - medium
     - None: every setting recovers from more jumps than in release 1.0
       (0 to 52). Listed in the hazard table.
     - ``model/check_slip.py --variants --qam256 --cfg-wu`` and ``--cfg-pl``
   * - E5
     - Single rejections of faded bins (one echo at -1 dB, the frequency
       path's ``base`` case) counted as rejecting refreshes, so the third
       refresh was not tested and a quarter turn in pilot A of frame 4 left
       468 errors in frame 5.
     - medium
     - The threshold adds 2 for the rounding of the coarse values, and a
       refresh counts as rejecting only from 12 rejections. Now 52 rejected
       and no error after frame 4, and no false alarm in either fading
       channel.
     - ``model/check_jumps.py`` (judged)
   * - E6
     - The unit models of release 1.1 change the expected streams of every
       phase loop and frequency path unit case, which the frozen unit tests
       generate from the model at each run.
     - low
     - The unit models default to release 1.0, and only the case generators
       and model checks select release 1.1 (``--release``).
     - Frequency path and phase loop unit tests on the frozen RTL
   * - E7
     - The integrator limit also clips noise at a low SNR, which changes
       the integrator's pull-in.
     - low
     - None. QPSK at 10 dB and 20 kHz stood at 163 LSB after six frames
       (149 for the offset), against 62 in release 1.0.
     - ``model/check_jumps.py`` (printed)
   * - E8
     - A gain step of +2 dB of the front end ends one frame later than in
       release 1.0 (last error in frame 7 instead of 6).
     - medium
     - None: the count rule takes a real change in one refresh late by
       design. Listed in the hazard table.
     - ``model/check_jumps.py`` (printed, not judged)
   * - E9
     - The document left open when ``S`` and the counts are read and
       written, in which stage an observation is rejected, and what a reset
       in mid-refresh does. A pilot A right after a pilot B took in the
       model a latest SNR that the RTL cannot have yet.
     - low
     - The unit document states each, and a refresh takes ``S`` and the
       counts as they stood at the last beat of the block before it, in
       the model and the RTL.
     - Bench and unit runs of release 1.1, and the frequency path unit case
       ``stress`` (a frame cut after pilot B)
   * - E10
     - Several figures of the change were off (the largest loop error of a
       half turn, the mixed-bin bound after smoothing, the rejection counts,
       the file lines of the changed words).
     - low
     - Corrected from the runs named in the specification.
     - ``model/check_slip.py``, ``model/check_jumps.py``

Speed grade 1250 review
-----------------------

The cases were worked through the specification's section Speed grade 1250
against the requirements alone, on the trial's layout and its sign-off runs
(``g1250-trial`` and ``g1250-full-1``), with timing sessions of the trial's
netlist and parasitics where a case needed a figure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The section listed the scan chains among what stays as in release
       1.1. The grade is stitched anew, so its chains hold 1,754 or 1,755
       flip-flops with other end flip-flops (release 1.1: 1,781, 1,771,
       1,782 and 1,737), and patterns made for a release would not shift
       through it.
     - high
     - The specification and the integration guide say that the chains are
       the grade's own, and ``make g1250-views`` hands over each chain's
       length, clock and end flip-flops.
     - ``make g1250-checks`` (the grade's chains traced and shifted), run
       ``g1250-closure``
   * - G2
     - The drop rises from 2.34% to 2.59% (18.1 mV), so the top level's grid
       keeps 2.9 mV of the 3% instead of 4.6 mV. The section did not say so,
       nor that power and drop are estimates (48 mW of macro power from a
       typical view, no glitch power).
     - high
     - Both shares and the estimate are stated in the specification and the
       integration guide. The limit of 3% is met.
     - Sign-off ``ir`` and ``power`` in run ``g1250-closure``
   * - G3
     - The SLVT fallback was placed "by timing repair" on three units, but
       the flow's flavour setting also feeds synthesis, and repair takes no
       instance list, so nothing would confine the swap.
     - high
     - The fallback is written as a layout step that swaps a list of gates,
       with SLVT barred from synthesis and flip-flops kept. It is not built,
       because the grade needs no SLVT.
     - ``make g1250-slvt-whatif``: 3,311 gates (4.5%) raise clk_core setup
       from +22.6 to +36.6 ps
   * - G4
     - Hold after an SLVT swap was not given, and swapping launch flip-flops
       would cut the scan-in hold of their chain neighbours (to +6.0 ps in
       the review's timing session).
     - low
     - Flip-flops stay out of the swap, and the section gives the hold after
       it.
     - ``make g1250-slvt-whatif``: hold at FF stays at +12.4 ps in func and
       shift
   * - G5
     - The clock-latency fix was costed as hold on the paths that the
       delayed registers launch. It costs hold on the paths into them and
       setup on the paths that they launch.
     - low
     - Corrected in the section.
     - None, the fix is not built
   * - G6
     - A second demapper stage helps only the product registers, not the
       folds, the equalizer or the phase loop, and it needs an RTL patch and
       a demapper latency of 10 cycles.
     - low
     - The section says so.
     - None, the fix is not built
   * - G7
     - The worst-path table came from the layout tool's timer, not from the
       sign-off, and left out the ports, the clock skew on the worst path,
       the weak holding register and that macro figures are estimates.
     - low
     - The table names its source and its offset from the sign-off, and has
       the ports, the skew, the holding register and the estimate.
     - ``make g1250-paths``, sign-off ``slack`` in run ``g1250-closure``
   * - G8
     - The rule that every multicycle rests on the ratio missed the layout's
       multicycle on ``scan_en``, which follows the core period, and no edge
       alignment figure was quoted.
     - low
     - The section names the ``scan_en`` exception (12 core periods at
       800 ps) and quotes the alignment. That exception of the layout flow
       was the only timing of ``scan_en`` until release 1.7, whose shift
       mode times it (row H7).
     - ``make g1250-checks``: 27.7 ps at SS and 21.0 ps at FF, against 80 ps
   * - G9
     - The ring crossing's reason counted the synchronized request's
       arrival, not the loading edge.
     - low
     - Reworded to count the loading edge. The bound is unchanged.
     - Bench ``test=ring`` at 0.8 ns
   * - G10
     - The core reset's minimum length was not derived again for 800 ps, and
       the reset delay limits stood under a column that claims a clock
       reference, with ``rst_ring_n``'s missing.
     - low
     - The section derives 52.5 cycles against the 64 that stay, and lists
       both reset limits and the ring bound in a table of their own.
     - Bench ``test=core_reset`` at 0.8 ns
   * - G11
     - The section gave the release's latency derivation, not the grade's
       measurement, which counts to the report one cycle later (11 to 14
       cycles, recorded as 14).
     - low
     - The section quotes the grade's bench and says where each figure
       ends.
     - Bench ``test=latency`` at 0.8 ns in run ``g1250-closure``
   * - G12
     - That releases 1.0 and 1.1 still rebuild byte for byte rested only on
       hashing their old DEFs, after the Makefile, views script and checks
       had changed.
     - low
     - Release 1.2's run rebuilds both from a clean checkout and checks both
       hashes.
     - ``make check-release-def`` and ``make check-eco1-def`` in run
       ``release-1.2``
   * - G13
     - The section did not say whether the grade is signed off.
     - low
     - The section's Results say so, with the run.
     - Run ``g1250-closure``

Release 1.3 review
------------------

The cases were worked through the specification's section Release 1.3
against the requirements alone, with about 1,300 runs of the reference
model of release 1.3 as the section first stood. The model has no reset of
the weight unit in mid-run and no cut frames, so the reset, bank and cut
frame cases were worked from the text. Figures in the last two columns are
those of ``model/check_reacquire.py`` after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flat QPSK far below its operating point, without a jump, spread its
       quarter turns by 43 to 131 at 3 to 5 dB and 20 to 30 at 7 dB. It
       re-acquired in every second frame, sent those frames as zero LLRs,
       kept the bank scale at ``snr_init``, and the far-end report asked
       for 64-QAM at 6 dB.
     - high
     - The spread counts only from a latest SNR of 64. Each outlier count
       also has its own limit of ``S``, set from noise runs through a fading
       channel, where the first rule counted half-threshold outliers up to
       14 at ``S`` near 100.
     - ``model/check_reacquire.py`` (judged): 0 re-acquisitions in 110 runs
       without a jump, QPSK at 3 to 12 dB among them
   * - R2
     - Jumps within a few symbols of a pilot's end turned too few bins for
       the spread and mixed too few for the outlier count. 48 of 207 jumps
       at 256-QAM still had errors after frame 4, some in every frame, and
       the judged grid stepped over these places.
     - high
     - A tighter spread of 12 from ``S`` = 96, and a count of observations
       beyond the quarter threshold from 116. Now 194 of 207 at 256-QAM
       and 207 of 207 at 64-QAM, and the 13 left decay to at most 7 errors
       a frame. QPSK at 18 dB keeps 19 of 207, below the limits of ``S``.
     - ``model/check_reacquire.py`` (reported, not judged), and the
       specification's hazard table
   * - R3
     - The frame after a re-acquisition is demapped with the profile of the
       last good header. With a profile change in every frame (``workload``)
       a jump in frame 1 left 999 errors in frame 2, against the bound of
       frame 2 that the section gave.
     - medium
     - The section states the profile and the failed CRC in the report, and
       the bound for jumps in frame 1 is frame 3.
     - ``model/check_reacquire.py`` (judged), with eight runs of the
       ``workload`` case
   * - R4
     - The reset values of the new state were not given, and a hold of the
       loop figures that survived a reset would give pilot B figures from
       before it.
     - medium
     - The section gives a reset table. Every new control register is reset
       by ``rst_core`` or ``rst_half``.
     - Bench ``test=core_reset`` of release 1.3, which cuts ``first_pilot_b``
       in its check refresh, between the decision and the swap that it
       cancels, and inside the new first refresh, then plays it to the end.
       A hold of the loop figures kept over a reset cannot be seen at the
       ports, because the held figures are 0 after a reset as well
   * - R5
     - A frame cut after pilot A, a frame without data blocks and a frame
       without a header were not defined.
     - medium
     - The section states what each does.
     - Cases ``first_cut_a`` and ``check_cut_b``. A frame without data
       blocks or without a header has no case
   * - R6
     - Release 1.1's count of rejecting refreshes and the new count of
       refreshes were both called the pilot's count.
     - low
     - The new one is the refresh age.
     - Specification, section Release 1.3
   * - R7
     - The loop's clear is keyed on scale 0, which a valid bank carries with
       ``snr_init`` 0 or a frame SNR of 0. Streams then differ from release
       1.1's (580 errors in frame 3 against 267 with ``cfg_wu`` 0x0002).
       Which of the clear and an open loop wins was not stated.
     - low
     - The section states both. The case is listed as not covered.
     - Specification's hazard table
   * - R8
     - Phase steps of 20 to 45 degrees inside frame 0's pilots are not
       re-acquired, and QPSK at 18 dB and 80 kHz re-acquired once without a
       jump.
     - low
     - The phase steps are listed as not covered. With the final rule,
       QPSK at 18 dB and 80 kHz (``qam256_cfo`` frames, seeds 13, 31 and
       32) does not re-acquire.
     - Specification's hazard table, and a model run of the three seeds
   * - R9
     - "The state after a core reset" could be read as selecting bank A
       again.
     - low
     - The section says that the active bank stays selected and that the
       descriptor names it.
     - Bench cases of release 1.3, whose descriptors are checked against
       the model

Second layout review
--------------------

The cases were worked through the specification's section Speed grade 1250,
second layout, as it first stood, against the requirements alone, with the
kit's Liberty and LEF and the platform's wire values for the figures.
These cases held: the cluster count, cells and area, the 16 um grid and its
reach, the cell count (62,937 of 100,000 allowed), the utilization, the
drop (the spares never switch and leak about 17 uW at SS), the SLVT share,
open spare outputs in the four-state check and tied spares off the chains,
and ECO 2's path at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reach was derived for an x2 driver alone, with its delay slope
       misquoted. An x1 driver loses about 30 ps over the 34 um detour, and
       the spliced gate costs 45 to 65 ps on top, more than the worst slack
       of +24.8 ps, so "without timing cost" did not hold.
     - high
     - The section derives the reach for an x1 driver, as the distance at
       which the wire costs no more than the spliced gate, and states that a
       fix needs about 60 ps of setup slack and that fixes on the endpoints
       within 80 ps need new base layers.
     - ``make g1250b-spare-whatif``: a select spliced 16.0 um from its
       register cost 57.5 ps (run ``g1250b-closure``)
   * - S2
     - The loop filter's sum and limit, the likely place of a fix for phase
       steps of 20 to 45 degrees, keep too little slack for a spliced
       gate, and nothing else can be changed in metal.
     - high
     - The section states that a change of that cone needs new base layers,
       and that the clusters near the phase loop serve its control logic.
     - ``make g1250b-spare-whatif``: a select 1 um from the integrator's
       worst register took its slack from +10.2 to -22.2 ps
   * - S3
     - The checks seemed to run before the spares existed, so CI's
       equivalence, constraint and floorplan checks would not see them.
     - medium
     - The section states that CI's flow runs through detailed placement,
       after the spares, and how equivalence treats the spare flip-flops.
     - ``make g1250b-equivalence`` (equivalent with the 1,728 spares
       placed) and ``make g1250b-check`` in CI
   * - S4
     - A spare flip-flop clocked from the nearest leaf may sit behind a
       clock gate whose enable is low in reset, and the scan flip-flop has
       no reset, so a new flag could stay unknown after reset.
     - medium
     - The section asks for an ungated leaf and a reset term from the
       spare gates, and gives the distance to the ungated leaves.
     - ``make g1250b-spare-whatif`` (182 ungated clk_core leaves, at most
       67 um from a cluster). The four-state check and the bench on an ECO
       netlist, when an ECO uses the spares
   * - S5
     - A blanket two-period multicycle into a new clk_half flip-flop hides a
       source that changes every core cycle.
     - medium
     - The section allows the multicycle only from registers that change
       once per clk_half period, with their reason written by name.
     - The crossing report and the multicycle assertions on an ECO
       netlist, when an ECO uses the spares
   * - S6
     - Hold at FF of a new scan link or data path can be repaired in metal
       only with the two spare buffers of a cluster.
     - medium
     - The section asks for a scan neighbour on the same leaf, states the
       29 ps of the two buffers and asks for hold at FF in both modes
       before the ECO is taken.
     - ``make g1250b-spare-whatif``: a spare flip-flop taken onto an
       ungated clk_half leaf behind a chain neighbour on that leaf held
       +27.9 ps on its data, +26.8 ps on its scan input and +11.2 ps on its
       successor's scan input at FF in both modes, on placement estimates.
       Sign-off's hold and the scan shift check on an ECO database, when an
       ECO uses the spares
   * - S7
     - The QN-only scan flip-flop inverts every bit behind it, which the
       section did not say.
     - low
     - The section states it, and that the chain length in the chain
       report sets the inversion.
     - The scan shift check, which traced the inversions of ECO 1's and
       ECO 2's longer chains
   * - S8
     - The trial's hold row gave the repair margin of 20 ps as the limit of
       a slack of +16 ps.
     - low
     - The row gives the cause: repair holds 20 ps on estimates after
       global routing, and routing and extraction take about 4 ps.
     - The stage logs of run ``g1250b-trial``

ECO 3 review
------------

The cases were worked through the specification's section ECO 3,
metal-only fix of release 1.4, as it first stood, against the requirements
alone, with both final netlists, the Liberty functions of the cells, the
model and timing sessions of both layouts. These cases held: the logic of
the six gates against the RTL patch (QN polarity and the select included),
the claim that the phase loop cannot tell the two kinds of bank apart (the
descriptor queue holds ten bits), the stability of ``frame_snr`` at the
load in either clk_half phase, the constraints of the new paths, a core
reset before, during and after the refresh end of a bank whose frame SNR is
0, the status register and the far-end report, and the use of no spare
flip-flop. The ECO netlist differs from release 1.4's in exactly seven
cells, the six spares and the select.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The slack table took the first path group's path through each pin,
       not the worst, so five hold figures were too high. The scan links
       from the QN nets (34.8 to 37.2 ps) and the far-end report's
       register behind ``frame_snr[7]`` (28.9 ps) bind.
     - medium
     - The reach script takes the least slack over all groups and names
       the endpoint, and the table was timed again.
     - ``make eco3-reach`` with the parasitics of run ``release-1.4``
   * - M2
     - The section gave no figure after the ECO and cited a results
       section that did not exist.
     - medium
     - The section has a Results subsection with the slack of every
       rerouted net before and after, and the run records hold the
       comparison with release 1.4.
     - ``make eco3-reach-after`` with the parasitics of run
       ``eco3-closure``, and that run's sign-off
   * - M3
     - "Hold can only improve" was false. ``frame_snr[0]``'s net loses its
       33 um branch to the select and is routed again, and its hold to
       ``u_hp.u_far_end.history[0][0]`` falls from 64.7 to 53.3 ps at FF.
     - medium
     - The claim was replaced by the timed figures of every rerouted net,
       in both modes.
     - ``make eco3-reach-after`` (least hold through a touched net 31.1 ps,
       func and shift), sign-off's hold in both modes at FF
   * - M4
     - The 60 ps yardstick was set against a path that the fix is not on.
       The fix is three levels and 33.2 um long, and cost 98 ps on the
       select's path (450.0 to 351.8 ps). The cluster nearest the middle
       is pulled away by the one select, where ``spare_46`` or ``spare_33``
       would have kept every joined cell closer.
     - low
     - The section states the fix's length and measured cost. The rule of
       the cluster nearest the middle is kept, because every path keeps
       over 300 ps.
     - ``make eco3-reach`` and ``make eco3-reach-after``
   * - M5
     - "A frame SNR of 0 near 0 dB" was loose. The frame SNR is the mean of
       each bin's SNR over eight refreshes, so one bad frame between good
       ones never brings it to 0. It is 0 at a first refresh with
       ``snr_init`` of 0, and after several refreshes near 0 dB.
     - low
     - The specification and the interface say so. A top-level case with
       a measured frame SNR of 0 was tried and not made, because the
       frames that bring it to 0 leave hundreds of symbol errors in both
       functions, which hide the integrator's loss.
     - The unit case ``snr_zero`` of the weight unit (frame SNR 0 at the
       first refresh after a core reset and after a re-acquisition). No
       top-level case of a measured frame SNR of 0
   * - M6
     - The LLR change was overstated. Scale 1 raises the exponent by one,
       and where the exponent is clamped at its floor (256-QAM with an
       ``llr_shift`` of 3 or more) the LLRs do not change.
     - low
     - The specification and the interface state the step and the clamp.
     - ``make eco3-scale-one`` (``model/check_scale_one.py
       --simulate``): the model, the RTL's gain rule and the RTL demapper
       in the simulator agree on all 32 profiles at scales 0 and 1. Where
       the exponent is not clamped, scale 1 raises it by one (gain 4.2 to
       4.7% higher, at most 1 LSB per LLR). It is clamped in nine
       profiles, not only 256-QAM's: 256-QAM with ``llr_shift`` of 3 or
       more, 64-QAM with 5 or more and 16-QAM with 7, and there every LLR
       is 0 at both scales. The wording of the specification and the
       interface was corrected to match.
   * - M7
     - The section did not say what the case leaves. With ``snr_init`` of
       0, release 1.4 clears the integrator at frame 1's first data block
       (8,236 LSB), ECO 3 at frame 0's (still 0), and frames 2 to 4 keep
       symbol errors in both, because the low SNR history shrinks the
       weights.
     - low
     - The Results subsection gives the restart and the symbol errors per
       frame.
     - Bench run ``test=cfo +then=qam256_cfo,snr_init_0``, the model's
       ``--release eco3``
   * - M8
     - No top-level case combines ``snr_init`` of 0 with a re-acquisition
       or with a core reset in mid-traffic.
     - low
     - None. The unit cases cover the restart's edges.
     - ``tests/unit/restart`` (``after_reset``, ``reacquire``,
       ``zero_banks``) and the unit case ``snr_zero``. Not covered at the
       top level
   * - M9
     - The section said that every cluster holds the six kinds of gate.
       The fix uses six gates of four kinds, every ``NAND2x1``, ``NOR2x1``,
       ``OR2x2`` and ``AO22x1`` of ``spare_34``.
     - low
     - The section says so, and the Results list what the cluster has
       left.
     - ``reports/spares_used.tsv`` of the ECO stage

Third layout review
-------------------

The cases were worked through the specification's section Speed grade
1250, third layout, as it first stood, against the requirements alone,
with release 1.5's and the third layout's databases, sign-off's results of
both, the router's drop analysis, the grid what-ifs, the global routes and
the kit's technology LEF and design rule manual. These cases held: the
budget's arithmetic (14.0 and 11.2 mV), the feed points against the straps,
the spare clusters against the new landings (none sits on one, the nearest
is 0.97 um away), and the via arrays of the new M8 crossings (V8 and V7
arrays meet the minimum-cut rule, and neighbouring M8 straps are exactly
1.000 um apart, the rule's minimum).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 4 um M9 straps break the kit's maximum M9 width of 2 um (the
       design rule manual applies M8's rules to M9). The flow's DRC deck
       names the rule but removes every shape up to 4 um before it
       checks, so sign-off's DRC passed all 38 straps.
     - high
     - M9 stays at release 1.5's 2 um, and the mesh is reinforced by M8
       alone. The grid check fails on any M8 or M9 strap wider than 2 um.
     - ``make g1250c-check-grid`` on the closure layout (pass) and on the
       first layout (38 findings on M9 width); sign-off's drop of the
       2 um grid in runs ``grid-variants`` and ``g1250c-closure``
   * - G2
     - The first grid's M9 offset moved every strap centre 1 um west, so
       each feed square touched its strap's edge, and the LEF check failed
       on the supply pins.
     - high
     - The release's offset is kept. The LEF check compares signal pins
       exactly and asks each of release 1.0's M9 supply pins to lie inside
       one of the layout's.
     - ``make g1250c-check-lef`` and ``g1250c-check-lef-bad`` (a narrowed
       M9 pin must fail)
   * - G3
     - The stage split scales the router's proportions to sign-off's drop
       with one factor per pin, and that factor ranges from 1.39 to 1.68
       over release 1.5's VDD pins, so the split of each stage is the
       router's, not sign-off's. The rail stage's 7.0 mV at the worst pin
       may be overstated.
     - medium
     - The specification says how the split is made and what it is worth,
       and the grid was chosen by sign-off's own drop on built layouts.
     - Run ``grid-variants``: rail ends alone leave 2.32%, the denser M8
       takes it to 1.08%
   * - G4
     - The calibration factors between the router and sign-off (1.46 and
       0.90 on release 1.5) do not carry over to a new grid, so an aim on
       the router's scale bounds nothing.
     - medium
     - The router only ranks grids. Each candidate grid was laid out and
       judged by sign-off's power and drop checks.
     - Runs ``grid-variants`` and ``g1250c-closure``
   * - G5
     - The top M8 strap of the first grid reached y = 122.08 um, 0.23 um
       from the north edge where the transform engine abuts, and it is a
       pin in the LEF.
     - medium
     - The M8 offset of 2 um keeps every M8 strap inside the core (top
       strap 119.08 to 121.08 um), as the M9 straps are.
     - The closure layout's DEF. No top-level DRC was run
   * - G6
     - Sign-off models each feed point as a square as wide as its strap,
       so the 4 um M9 straps also widened the feed squares, which lowered
       the VSS figure.
     - low
     - With 2 um M9 straps the feed squares are release 1.5's. The
       integration notes state the landing that the figure assumes.
     - Integration notes, Speed grade 1250, third layout
   * - G7
     - The track cost was read against release 1.4's global route, which
       has another netlist. With the placement held fixed, the new grid
       costs 1,566 first-pass overflow tracks against 1,517, and one more
       pass, with no overflow left.
     - low
     - None needed. The closure layout's global route ends with 1 track of
       overflow on 1 edge, as release 1.4's does.
     - Run ``g1250c-trial``
   * - G8
     - The router's drop on the placed layout (4.83%) comes from clock
       gates that drive every register of their domain before the tree
       exists, so CI's figure cannot be compared with sign-off's.
     - low
     - The run records say so. CI reports the figure and does not judge
       it.
     - ``make g1250c-drop`` in CI
   * - G9
     - The rail-end straps lie 0.3 to 1.0 um from the macro edges, not 0.1
       to 0.8 um.
     - low
     - The specification gives the measured distances.
     - ``make g1250c-check-grid`` (every channel edge within 2.7 um)

Release 1.7 review
------------------

The cases below were found on release 1.6's RTL at the ports and worked
through the model of release 1.6's function (release ``eco3`` of
``model/gen_cases.py``) before the change of release 1.7. Each row's case
of ECO 4 (``tests/cases/eco4``) fails the port judge on release 1.6's RTL
(``make eco4-cases-bad``) and passes it on release 1.7's (``make
eco4-cases``), unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A half or quarter turn at symbols 300 to 450 of frame 0's pilot B,
       with five or six data blocks a frame, is not re-acquired (26 of 48
       such jumps in the model). Frame 0's data blocks, equalized with the
       mixed first bank, move the decision-directed loop, and frame 1's
       check refresh sees a low SNR that no condition takes. The same cause
       shows in pilot A.
     - high
     - The loop takes no error from any beat of the first bank's data
       blocks after a core reset. A spread of 12 or more with both outlier
       counts full re-acquires from an SNR of 64.
     - ``model/check_first_frame.py`` (0 of 48), cases ``pilot_b_held``,
       ``pilot_a_held`` and ``pilot_a_end``
   * - H2
     - The check refresh re-acquires without a jump through one echo at
       -1 dB at 22 to 28 dB (33 of 240 fading runs in the model). Noise in
       faded bins, whose estimate size is small, passes the outlier
       thresholds and sets their quarter turns.
     - high
     - A bin whose coarse estimate size is below 24 counts as turn 0 and as
       no outlier in a check refresh. From release 1.10 only where its
       observation is below 40 too: row H9.
     - ``model/check_reacquire.py`` (0 of 240), case ``echo_quiet``, fault
       ``faded_bins_counted``
   * - H3
     - After a re-acquired jump in frame 0, symbol errors last past frame 4
       with one or three data blocks a frame (6 of 192 in the model). The
       check frame's header, equalized with the failed bank, still moves the
       loop when the new first refreshes take its phase, and the next check
       sees a common rotation at a low SNR.
     - medium
     - A check refresh re-acquires again when its SNR falls below half that
       of the last re-acquisition.
     - ``model/check_reacquire.py`` (192 of 192, one data block at a round
       trip of 500 cycles and three at 768), cases ``one_block_jump`` and
       ``three_block_jump``. Other round trips: row H8
   * - H4
     - After a core reset, a frame 0 in a QAM profile is sliced as QPSK,
       and its errors kick the integrator into frame 1's pilot reference
       (17 of 112 restarts in the model).
     - high
     - The loop takes no error from data payload from a block of scale 0,
       a core reset included, to the next good header.
     - ``model/check_first_frame.py`` (0 of 112), cases ``frame_0_qam256``,
       ``frame_0_qam256_long`` and ``frame_0_qam64``, fault
       ``loop_runs_on_first_bank``
   * - H5
     - A carrier slip outside the pilots can leave bit errors one or two
       frames later (2 of 192 random slips in the model). The slip's pull-in
       kicks the integrator, and the weight unit extrapolates the kick into
       the next frame's pilot references.
     - low
     - None in release 1.7. Release 1.8 flags the loop's pull of a slip,
       and a pilot sampled under the flag keeps its estimates
       (specification, section Release 1.8). At the reset loop setting the
       flag ends too early until release 1.11: row H11.
     - Release 1.7: ``model/check_reacquire.py`` fails its slips (190 of
       192), and case ``slip_uw`` is a listed miss. Release 1.8:
       ``check_reacquire.py --release 1.8`` (192 of 192, and 3,000 of 3,000
       on a second draw), cases ``slip_uw``, ``slip_header_three`` and
       ``slip_header_filler`` (``make eco5-cases``, and ``make
       eco5-cases-bad`` on release 1.7's copy), fault
       ``pull_never_flagged``
   * - H6
     - A data block of scale 0 gives nonzero LLRs (label bit 1 at -2 for
       16-QAM and -1 for 64-QAM).
     - low
     - The demapper takes the exponent's floor for a block of scale 0, at
       which every LLR rounds to 0.
     - Cases ``zero_scale_llr`` and ``zero_scale_llr_64``, the demapper's
       ``scale_zero`` vectors (``make eco4-units``, and ``make
       eco4-units-bad`` on release 1.6's demapper), fault
       ``scale_zero_llr_nonzero``
   * - H7
     - No sign-off mode times ``scan_en``, whose shift mode holds it at 1.
     - medium
     - Release 1.7's shift mode times it as an input with the 40% port
       budget on both shift clocks, and the flow bounds and repairs it to
       the same checks.
     - Sign-off's timing in the shift mode; on release 1.6's layout, hold
       +33.0 ps at FF over 12,599 endpoints, and -69.0 ps with the port's
       minimum delay at -100 ps
   * - H8
     - Row H3's fault at other round trips, found at the ports of release
       1.8: after a re-acquired jump in frame 0, symbol errors last past
       frame 4 with three data blocks a frame at round trips of 512 to 704
       cycles and with one at 1024 (releases 1.7 and 1.8), and in the model
       also with two, four and five at other round trips. The first
       refreshes are referred to the loop's phase while the loop still takes
       its error from blocks that the failed bank equalized, so the first
       block of the new weights meets the loop at another phase. The model
       refused round trips above 768 cycles, so no check reached it.
     - medium
     - None in releases 1.7 and 1.8. Release 1.9's phase loop coasts from
       the write of a block of scale 0 to the first block of the new
       weights: the weight unit takes the coasting phase and no frequency,
       and that block starts at the coasting phase (specification, section
       Release 1.9). The model and the testbench take every round trip from
       256 to 1024 cycles.
     - ``check_reacquire.py --release 1.9`` (3,328 of 3,328 over round trips
       of 256 to 1024 cycles, with one to six data blocks), and ``--only
       short`` at release 1.8, which must fail (3,163 of 3,328, ``make
       eco6-model-bad``),
       cases ``jump_one_block_1024`` and ``jump_three_blocks_640`` (``make
       eco6-cases``, and ``make eco6-cases-bad`` on release 1.8's copy),
       fault ``loop_never_coasts``
   * - H9
     - Row H2's floor at a jump a few symbols into frame 0's pilot A, found
       at the ports of release 1.9: a quarter or half turn at symbols 14 to
       18 of that pilot is never re-acquired, and every later header fails
       until a core reset. The jump mixes the two phases in the first
       refresh, a few bins' parts nearly cancel, and the floor counts those
       small estimates as turn 0 and as no outlier, so frame 1's check
       falls just short of its limits. The model's jump places stepped over
       symbols 13 to 29.
     - high
     - None in releases 1.7 to 1.9. Release 1.10 counts a bin as faded only
       where its observation is small as well, below 40 (specification,
       section Release 1.10). Nine quarter turns through the multipath
       case's channel at 10 kHz stay late, at a check SNR under the counts'
       limits; release 1.3 misses eight of them too. They are listed
       misses of release 1.10, and release 1.11 re-acquires them: row H10.
     - ``check_reacquire.py --release 1.10 --only pilot-a`` (336 of 336
       flat, 103 of 112 through multipath with the 9 listed misses), and at
       release 1.9, which must fail (``make eco7-model-bad``),
       ``check_faded.py`` (0 of 1,764 fading runs re-acquire), cases
       ``quarter_a16_qam64`` and ``quarter_a16_qam256`` (``make
       eco7-cases``, and ``make eco7-cases-bad`` on release 1.9's copy),
       fault ``faded_observation_ignored``
   * - H10
     - Row H9's jump through a multipath channel, found at the ports of
       release 1.10: a quarter turn of either sign at symbols 13 to 22 of
       frame 0's pilot A, through the multipath case's channel at 10 kHz, is
       never re-acquired, and every later frame is lost until a core reset.
       After the minus quarter turns the headers come back good while 900 to
       2,300 of each frame's 10,752 bits are wrong. The mixed bins fill both
       summed counts from pilot A alone, but at a check ``S`` of 93 to 106
       and a spread under 12 no condition holds. The model's group of pilot
       A took no minus quarter turn, and its nine quarter turns were listed
       misses.
     - high
     - None in releases 1.3 to 1.10. Release 1.11 re-acquires from ``S`` =
       64 when one pilot's check has 12 observations beyond the half
       threshold and the other fewer than 8 beyond the quarter threshold
       (specification, section Release 1.11).
     - ``check_reacquire.py --release 1.11 --only pilot-a`` (672 of 672,
       minus quarter turns included, no listed miss), and at release 1.10,
       which must fail (``make eco8-model-bad``), ``check_pilot_counts.py``
       (no check without a jump meets the condition in 2,442), case
       ``quarter_a13_multipath`` (``make eco8-cases``, and ``make
       eco8-cases-bad`` on release 1.10's copy), fault
       ``one_pilot_never_taken``
   * - H11
     - Row H5's slip at the reset loop setting, found at the ports of
       release 1.10: after a slip outside the pilots with ``CFG_PL`` at
       0x0009, a frame after the slip's carries bit errors (in the model, 9,
       2 and 11 of 48 noise draws of three settings). The integrator's kick
       outlasts the pull flag's 255 beats, and the next pilot's capture is
       extrapolated with it, 12 to 17 degrees off. The model's slips took
       one or three data blocks at two round trips.
     - medium
     - None in releases 1.8 to 1.10. Release 1.11's flag waits, for up to
       1,023 beats, until the integrator is back within 64 LSB of its value
       before the pull, and while the flag is up the weight unit takes that
       value as ``pl_freq`` (specification, section Release 1.11).
     - ``check_reacquire.py --release 1.11`` with its wider slips (528 of
       528: cases A to C with 48 noise draws each, and 384 draws with one to
       six data blocks, round trips of 256 to 1024 cycles and offsets up to
       6.5 kHz), and ``--only wide-slips`` at release 1.10, which must fail
       (``make eco8-model-bad``), case ``slip_reset_loop`` (``make
       eco8-cases``, and ``make eco8-cases-bad`` on release 1.10's copy),
       fault ``pull_hold_not_extended``
   * - H12
     - Found at the ports of release 1.11: at the reset loop setting and
       about 10 kHz, with a round trip of 912 to 992 cycles, the two pilots
       of a frame are referred to phases up to 10 degrees apart and 256-QAM
       frames carry bit errors frame after frame with good headers. The
       integrator kicks at the first data block of every bank and at the
       start of every pilot, and the weight unit extrapolates the kick over
       up to four blocks. The model's runs at the reset gains took no offset
       near 10 kHz at those round trips.
     - high
     - None in releases 1.0 to 1.11. Release 1.12's weight unit takes an
       average of the loop's frequency over about a block (specification,
       section Release 1.12).
     - ``check_offset.py --release 1.12`` (1,188 of 1,188), and at release
       1.11, which must fail (``make eco9-model-bad``), case
       ``reset_loop_offset`` (``make eco9-cases``, and ``make eco9-cases-bad``
       on release 1.11's copy), fault ``frequency_not_averaged``, and case
       ``slip_reset_loop_12`` with fault ``pull_hold_not_extended`` for row
       H11's wait
   * - H13
     - Row H2's re-acquisition without a jump through a two-path channel,
       found at the ports of release 1.11: with the second path 2 to 2.8 dB
       stronger than the first, noise alone fills frame 1's quarter count at an ``S`` of 116 or
       117, and the block re-acquires without a jump and loses a frame. The
       noise figures behind the limit came from echoes weaker than the first
       path.
     - medium
     - None in releases 1.3 to 1.11. Release 1.12's quarter count
       re-acquires from ``S`` = 120 (specification, section Release 1.12).
     - ``check_pilot_counts.py --two-path`` at release 1.12 (none of 1,602
       runs re-acquires) and at release 1.11, which must fail (``make
       eco9-model-bad``), the two-path fading runs of ``check_reacquire.py``
       (0 of 482 re-acquire), case ``two_path_quarter`` (``make eco9-cases``,
       and ``make eco9-cases-bad`` on release 1.11's copy), fault
       ``quarter_limit_116``, and case ``two_path_floor`` with fault
       ``faded_bins_counted`` for the floor of faded bins
