Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases was worked through
the plan later. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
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
