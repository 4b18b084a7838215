Reference model and test cases
------------------------------

The top-level reference model (``model/fde_rx.py``) steps the whole block one
core cycle at a time from the unit models: ``FrequencyPath`` for the
equalizer and weight unit, ``PhaseLoop``, ``Demapper`` and ``HeaderProfile``.
Around it, ``model/frames.py`` builds the transmitted frames,
``model/channel.py`` passes them through the channel and the front end, and
``model/transform.py`` stands in for the transform engine in both directions.
``model/gen_cases.py`` runs the model on each scenario and writes the expected
streams that the top-level testbench replays and checks. You need only
python3 and numpy.

Composition
~~~~~~~~~~~

Cycle 0 is the first line of ``fbin.hex``, and the testbench drives line
``n`` in cycle ``n``. For a block whose first beat is at ``fbin`` in cycle
``s``, the model:

* takes ``pl_freq``, ``pl_ref`` and ``pl_blocks`` from the phase loop in
  cycle ``s + FREQ_SAMPLE_OFFSET`` (1) and runs ``FrequencyPath.block`` with
  them,
* places the block's 256 ``eqbin`` beats from cycle ``s + L_EQ`` and writes
  its descriptor in that cycle,
* computes the block's ``tsym`` beats from its own ``eqbin`` beats and returns
  them from cycle ``s + L_EQ + R``.

``PhaseLoop.step`` and ``Demapper.step`` run every cycle. The 32 ``hdr_bits``
beats of a header are collected into 128 bits and decoded by
``HeaderProfile.decode_frame``. A header with a good CRC gives a
``prof_load`` 3 to 6 cycles after the cycle of ``hdr_last``, as the header
unit does. ``FdeRx`` takes the divider count in the cycle of schedule line 0
(``divider_phase``, 0 to 3) and places each ``prof_load`` from it, which is
the only place where the model uses the divider. The expected ``eqbin``,
``llr`` and profile report streams are compared in order, not by cycle.

The weight unit model writes a frame's SNR summary when it runs pilot B,
about 300 cycles before the RTL does, when pilot B's last pair leaves the
weight unit's 16 clk_half stages, and the header unit takes every summary
written before ``hdr_last``, in order. The model therefore refuses a schedule
in which a header ends less than 384 cycles after a pilot B starts
(``SUMMARY_WINDOW``), which keeps about 80 cycles beyond the pipeline's
figure. That figure comes from the pipeline's depth, not from a measurement.
Frames of 3 data blocks stay clear of the window for every ``R``, and frames
of one data block at ``R`` up to about 520 and from about 920. A receiver
made with ``strict_summary=False`` runs such a schedule and counts the
reports that may differ from the RTL's. The summaries feed only the far-end
field of the report, so its symbols and LLRs stay exact, and
``check_reacquire.py`` runs its short frames that way. ``R`` may be 256 to
1024 cycles (768 up to release 1.8's model).

After a core reset the equalizer ignores every ``fbin`` beat for 1024 core
cycles, and the testbench may start a case in any cycle from the reset on.
Every case therefore starts with 1100 idle lines, so its first ``fbin_sof``
comes after that window and its first ``tsym`` beat after the 1024-cycle
``tsym`` hold. The model refuses a schedule whose first block has no
``fbin_sof`` or starts before line 1100 (``FIRST_SOF_LINE``). Frame 0 of every
case only fills the weights and the profile, because its own header meets the
zero weights of a reset bank. Its header therefore fails the CRC, and its data
blocks are demapped with the reset profile (QPSK).

Transmitter and channel
~~~~~~~~~~~~~~~~~~~~~~~

Each frame is pilot A, pilot B (both the Chu sequence of the specification),
the header block and ``D`` data blocks. The header block carries random QPSK
filler in symbols 0 to 383 and the header from ``encode_header`` (profile
index, frame number as the sequence number) in symbols 384 to 447. Data
blocks carry random bits mapped by the Gray labels of the specification. The
last 64 symbols of every block are the UW.

The blocks are sent as one continuous symbol stream, preceded by one UW, so
every block sees a circular channel. Idle cycles between blocks on ``fbin``
are a matter of delivery only and take no air time, as the weight unit's
phase reference and the phase loop's NCO both assume. The channel applies, in
this order:

.. list-table::
   :header-rows: 1

   * - Effect
     - Model
   * - Multipath
     - Main tap at delay 0 and echoes at distinct random delays 1 to 63 with
       random phase, the whole response scaled to unit power. Or two paths
       (``second_path``): the second at a given delay and a given level
       against the first, of random phase, which may be the stronger
   * - Carrier
     - Random start phase, a frequency offset at 2.25 GBd, Wiener phase noise
       of the given linewidth, and phase jumps at given symbols
   * - Noise
     - Complex white Gaussian noise at the given SNR per symbol
   * - Front end
     - Scale of 256, so that a unity channel gives pilot bins of magnitude
       256 at ``fbin``

Transform engine
~~~~~~~~~~~~~~~~

The forward transform is the unitary 512-point DFT of each received block.
The inverse is the unitary inverse DFT of the block's 512 ``eqbin`` values.
Both are computed in double precision and then rounded to the nearest
integer, with halves away from zero, and clipped to the two's complement range
of the port: -2048 to 2047 for ``fbin`` and -8192 to 8191 for ``tsym``.

Case files
~~~~~~~~~~

Each case is a folder under ``tests/cases/``. Every file is read with
``$readmemh`` or line by line, and its first line is the comment
``// generated by model/gen_cases.py``, or ``// generated by
model/case_status.py`` for ``status.hex``.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``params.hex``
     - Eight 32-bit words: lines of ``fbin.hex``, ``R``, lines of
       ``eqbin.hex``, ``tsym.hex``, ``llr.hex`` and ``prof.hex``, initial
       credits (64), and flags (bit 0 set when every block from the first
       ``fbin_sof`` on follows the previous one directly)
   * - ``fbin.hex``
     - One line per cycle: ``{valid, sof, sob, data[47:0]}``
   * - ``eqbin.hex``
     - Expected beats in order: ``{sob, data[55:0]}``
   * - ``tsym.hex``
     - Beats to return, block by block: ``{sob, data[55:0]}``
   * - ``llr.hex``
     - Expected words in order: ``{sof, data[79:0]}``
   * - ``prof.hex``
     - Expected profile reports in order: ``data[15:0]``
   * - ``ring.hex``
     - Register writes before traffic: ``{address[15:0], data[31:0]}``
   * - ``status.hex``
     - Only in ``workload_p1``: ``HP_STATUS``, ``HEADER_COUNT`` and
       ``FRAME_SNR`` after the case's last frame, one 32-bit register a line.
       ``model/case_status.py`` runs the case in each of the model's releases
       and writes the file only where all give the same three registers
       (verification, section Status registers after a case)

Every case up to release 1.6 writes ``CFG_PL`` = 0x0030 (kp shift 0, ki
shift 6) and keeps the reset profile table. The weight unit extrapolates the
loop's phase by ``pl_freq`` over the blocks in flight, so ``pl_freq`` must
stay quiet, and it must not take a large kick when the loop pulls a slip back
on a UW. With ki shift 3 (``CFG_PL`` = 0x0018), ``python3 model/check_slip.py
--variants --cfg-pl 0x18`` leaves up to 352 symbol errors in the frame after
the slip.

A case that release 1.7 or 1.8 adds may name its own ``cfg_pl`` and profile
table entries, and its ``ring.hex`` then writes them, with the profiles last.
Its folder also holds ``sent.json``, with the sent frames and the demand that
the port judge holds the ports to (verification, sections Release 1.7 and
Release 1.8). Release 1.8's streams are in ``tests/cases/eco5``, which the
testbench of release 1.8 reads before ``tests/cases/eco4``, release 1.9's
in ``tests/cases/eco6``, which the testbench of release 1.9 reads first, and
release 1.10's in ``tests/cases/eco7``, which the testbench of release 1.10
reads first, release 1.11's in ``tests/cases/eco8``, which the testbench
of release 1.11 reads first, and release 1.12's in ``tests/cases/eco9``,
which the testbench of release 1.12 reads first. A run of the model may give each block its own
round trip (``round_trip_draw``), which no case may do, because the
testbench takes one round trip for a case.

Cases
~~~~~

Every case below has 3 data blocks per frame, so a frame is 1536 cycles.
The modulation list includes frame 0.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames and modulation
     - Channel
     - R
     - Cycles
     - Purpose
   * - ``short``
     - 3: QPSK, 16, 64-QAM, with 100 idle cycles before frame 2 and 0 to 7
       idle cycles between other blocks
     - SNR 38 dB, 5 kHz
     - 600
     - 5858
     - Directed tests (resets, credits, divider phases, latencies)
   * - ``workload``
     - 9: QPSK, then QPSK, 16, 64, 256-QAM twice, back to back
     - SNR 42 dB, 5 kHz, 300 Hz linewidth, 2 echoes at -25 dB
     - 768
     - 14935
     - Throughput, activity for power, profile change every frame
   * - ``workload_p1``
     - As ``workload``, with line 0 at divider count 1
     - As ``workload``
     - 768
     - 14935
     - Profile change every frame in the other clk_half phase
   * - ``cfo``
     - 9: QPSK, then 8 at 256-QAM
     - SNR 44 dB, 10 kHz, 300 Hz linewidth
     - 768
     - 14935
     - Carrier offset and phase drift across bank swaps
   * - ``cfo_p1``
     - As ``cfo``, with line 0 at divider count 1
     - As ``cfo``
     - 768
     - 14935
     - Carrier offset in the other clk_half phase
   * - ``multipath``
     - 5: QPSK, then 4 at 256-QAM
     - SNR 40 dB, 5 kHz, 10 echoes at -20 dB within 63 symbols
     - 768
     - 8791
     - Estimate error with a channel inside the guard
   * - ``slip``
     - 6: QPSK, then 5 at 64-QAM
     - SNR 38 dB, 5 kHz, 90-degree jump at symbol 100 of frame 3, block 4
     - 768
     - 10327
     - Recovery from a phase slip
   * - ``badcrc``
     - 5: QPSK, 16, 64, 64, 256-QAM, frame 3 header with one CRC bit
       inverted
     - SNR 38 dB, 5 kHz
     - 768
     - 8791
     - Previous profile kept after a bad header

Release 1.1 adds four cases in ``tests/cases/eco1/``, each in the ``slip``
case's frames (QPSK, then 5 at 256-QAM, SNR 44 dB, 5 kHz, R 768, 10327
cycles) except the control:

.. list-table::
   :header-rows: 1

   * - Case
     - Jump
     - Purpose
   * - ``pilot_b_jump``
     - 90 degrees at symbol 200 of pilot B of frame 3 (seed 22)
     - The defect of release 1.0 (12 symbol errors in frame 4)
   * - ``pilot_b_last``
     - 180 degrees at symbol 511 of pilot B of frame 3, the last beat
     - A jump across the refresh end and the bank swap
   * - ``both_pilots``
     - 90 degrees at symbol 300 of pilot A and -90 degrees at symbol 150 of
       pilot B of frame 3
     - Rejections in both pilots of one frame
   * - ``qam256_cfo``
     - None. As ``cfo`` at 20 kHz, frames QPSK, QPSK, then 4 at 256-QAM
     - No rejection at the largest offset that 256-QAM takes

The same folder holds the release 1.1 streams of ``slip``, the only case of
release 1.0 whose streams change. Every other case keeps its folder.

Every case is generated with line 0 at divider count 0 except ``workload_p1``
and ``cfo_p1``, whose ``params.hex`` gives count 1 in its ninth word. Their
expected streams equal those of ``workload`` and ``cfo`` word for word, as the
specification's section Clocks states, and are kept as cases of their own so
that each is generated from the model with its own divider phase.

In ``badcrc`` the header of frame 3 names 64-QAM but its data blocks are sent
in the previous frame's 64-QAM, so the LLRs of that frame are right only if
the previous profile stays in effect. Its report shows the CRC bit clear and
profile 2.

To regenerate the cases, run::

    python3 model/gen_cases.py --release 1.0
    python3 model/gen_cases.py

The first writes every case of release 1.0 into ``tests/cases/``. The second
runs the model of release 1.1 on every case. It writes the new cases and
each case whose streams differ from release 1.0 into ``tests/cases/eco1/``,
and it names the cases that it keeps. Both print each case's stream lengths
and, for every frame after frame 0, the worst block MER at the demapper input
and the symbol errors, with the observations that the weight unit rejected,
and exit with 1 if a frame without a jump, other than the frame of a jump,
has a symbol error. Each takes about 10 seconds.

Model-level results
~~~~~~~~~~~~~~~~~~~

Each check prints its figures and exits with 1 on a bad result. Every check
passes on the present unit models, and each was also run on a bad input,
given in the last column, and failed there.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Figures
     - Bad input and its result
   * - ``python3 model/check_scenario.py``
     - pass
     - Pilot bins of a unity channel within 0.63 LSB of 256 ``P[k]``, Gray
       labels and unit energy of every constellation, header symbols against
       the header unit's ``hdr_bits`` order, inverse transform within 1.01 LSB
       of the forward one, case files read back, first beat a frame start at
       line 1100
     - ``--scale 250``: pilot bins off by 6.5 LSB, fail. ``--first-line
       1096``: the model refuses the schedule, fail
   * - ``python3 model/check_cfo.py``
     - pass
     - 8 frames at 256-QAM, 10 kHz, 0 symbol errors, worst block MER
       35.5 dB
     - ``--no-reference`` (pilots not rotated): 53 symbol errors, fail
   * - ``python3 model/check_estimate.py``
     - pass
     - Estimate error with 10 echoes at -20 dB: -46.8 dB without noise and
       -38.9 dB at 40 dB SNR (worst frame), every bin written once per frame
     - ``--past-guard`` (echoes at 64 to 127): -23.9 dB, fail
   * - ``python3 model/check_profile.py``
     - pass
     - 7 profile changes, first data block of each with the new word count,
       ``llr_sof`` and 0 wrong LLR signs
     - ``--late-load`` (``prof_load`` 60 cycles after ``hdr_last``): old
       word counts and wrong signs, fail
   * - ``python3 model/check_slip.py --variants``
     - pass
     - 348 symbol errors in the block of the jump (frame 3), none in frames 4
       and 5. The jump moved to ten places of frame 3 (the first, 200th and
       last symbol of each pilot, four places in data blocks), as a quarter
       and a half turn, with three seeds: 60 of 60 recover within their
       frame
     - ``--no-turn`` (observations smoothed without the quarter turn): 670
       and 479 symbol errors in frames 4 and 5, fail. ``--cfg-pl 0x18``: up
       to 352 errors after the frame of the jump, fail
   * - ``python3 model/check_slip.py --variants --qam256``
     - pass
     - The same 60 jumps in the frames at 256-QAM and 44 dB: 60 of 60
       recover within their frame, 42 to 75 observations rejected in the
       pilot of a jump
     - ``--release 1.0``: 22 of 60, up to 12 symbol errors after a jump
       inside pilot B, fail
   * - ``python3 model/check_jumps.py``
     - pass
     - The hazards of the specification's section Release 1.1 that the test
       covers recover within their frame, ``pilot_b_jump`` gives the same
       streams in both clk_half phases, and no observation is rejected in
       53,760 without a jump (QPSK at 12 to 30 dB, 256-QAM at 10 to 20 kHz).
       It also prints the jumps that the test does not cover, unjudged
     - ``--release 1.0``: symbol errors after the frame of the jump in every
       covered hazard but one (the profile change), fail
   * - ``python3 model/check_phase.py``
     - pass
     - Equal ``eqbin``, ``tsym``, ``llr`` and report streams in every case
       for the four divider phases of line 0, each placing ``prof_load`` 3
       to 6 cycles after ``hdr_last``
     - ``--gated`` (``pl_freq`` loaded only at clk_half edges): the streams
       differ in four of the six cases, fail

The estimate bound is -35 dB. At 40 dB of channel SNR it keeps the MER at
the slicer above 33 dB, which 256-QAM needs for no symbol error in a few
thousand symbols. A pilot defined in the frequency domain, or echoes past the
guard, give about -24 dB.

The Chu pilot turns a carrier offset into an apparent delay of the channel,
so the offset alone puts an error on the estimate: -27.7 dB at 100 kHz
(pilot B then is 8.2 degrees from pilot A). At 100 kHz, 256-QAM can therefore
not be error free with a rotation of the estimate alone, and the ``cfo`` case
runs at 10 kHz. With ``--offset`` the same case gives these results:

.. list-table::
   :header-rows: 1

   * - Offset (kHz)
     - Symbol errors in 8 frames
     - Worst block MER (dB)
   * - 10
     - 0
     - 35.5
   * - 20
     - 0
     - 32.9
   * - 25
     - 1
     - 31.8
   * - 30
     - 3
     - 30.5
   * - 40
     - 14
     - 28.5

Above 20 kHz the MER falls below what 256-QAM needs. The offset turns the
Chu pilot's channel into an apparent delay, as above, and the slow
integrator of ``CFG_PL`` = 0x0030 (about five frames to settle) lets the
first fields be extrapolated with too low a ``pl_freq``. With ki shift 4
(``--offset 40e3 --cfg-pl 0x20``) the case has 10 symbol errors instead of
14.

Open points
~~~~~~~~~~~

A jump inside a pilot block of the first frame after a core reset is kept
in the estimates for good, because the first refresh has nothing to test
against and the quarter turn then holds both phases: about 1,340 symbol
errors in every later frame at 256-QAM, in release 1.0 and 1.1 alike, until
the next core reset. A jump in the same pilot in two or three frames in a
row leaves 1 and 38 symbol errors in the frame after the last one
(``model/check_jumps.py`` prints both).

No case of its own covers a core reset in mid-traffic. After such a reset you
can replay any case from its first line, and its expected streams hold as
they are, because every case starts from the reset state and its idle lines
cover the window after the reset. The core reset also returns the registers to their
reset values, so you must write ``ring.hex`` again before the replay.
