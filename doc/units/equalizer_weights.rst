Equalizer and weight unit
-------------------------

The equalizer (``u_eq``, module ``fde_eq``) multiplies every bin by the
active MMSE weight of its bin and sends the result to the inverse transform.
The weight unit (``u_wu``, module ``fde_wu``) turns the two pilot blocks of
every frame into new weights for all 512 bins and writes them into the shadow
bank, which becomes the active bank at the first data block. Both units are
modelled bit for bit by ``model/frequency_path.py``, so every ``eqbin`` beat,
descriptor and SNR summary that you see at the ports can be checked against
the model.

``fde_eq`` runs on ``clk_core``. It holds the ``fbin`` and ``eqbin`` port
registers, the block position, the bank select, the four weight macros
(``u_wgt_even_a``, ``u_wgt_even_b``, ``u_wgt_odd_a``, ``u_wgt_odd_b``) and one
``eq_lane`` per lane. ``fde_wu`` captures the pilot pairs on ``clk_core`` and
computes the weights on ``clk_half``, two bins per half-rate cycle, in two
``wu_bin`` pipelines (one per lane). It holds the estimate macros
(``u_est_even``, ``u_est_odd``) and the SNR history macros (``u_snr_even``,
``u_snr_odd``).

Equalizer
~~~~~~~~~

A beat that is at the ``fbin`` ports in cycle ``t`` leaves at the ``eqbin``
ports in cycle ``t + L_EQ``, with ``L_EQ`` = 8.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - Beat at the ``fbin`` ports
   * - t+1
     - ``fbin`` port registers, block position and bank swap decided
   * - t+2
     - Position registers, read address to the active weight macros
   * - t+3
     - Macro read data, registered beside each macro
   * - t+4
     - Bank select, flight register to the lanes
   * - t+5, t+6
     - Complex product, two stages
   * - t+7
     - Rounding and saturation into the ``eqbin`` port registers
   * - t+8
     - Beat at the ``eqbin`` ports

For a bin ``x = xr + j xi`` (12-bit) and its weight ``w = wr + j wi`` (16-bit)
the lane gives, with ``>>`` an arithmetic shift and ``sat14`` a clip to -8192
and 8191,

.. math::

   y_r = \mathrm{sat14}((x_r w_r - x_i w_i + 256) \gg 9), \quad
   y_i = \mathrm{sat14}((x_r w_i + x_i w_r + 256) \gg 9).

A weight of 2048 is unity gain from the ``fbin`` scale (pilot magnitude 256)
to the ``eqbin`` scale (RMS 1024), as the specification's section Signal
scales asks.

Block position
~~~~~~~~~~~~~~

After a core reset the equalizer ignores every beat on the ``fbin`` ports
in the 1024 cycles (``ROUND_TRIP_MAX``) that begin with the first cycle in
which ``rst_core`` is low, the phase loop's window, and then until the first
beat with ``fbin_sof``. In that window the phase loop drops ``tsym`` blocks,
so a block that enters ``fbin`` after a reset can never come back while
``tsym`` still drops blocks, and the descriptor FIFO and the block counts of
both units stay in step (finding R10 of the design review). From then on it
counts beats within the block (``fbin_sob`` restarts the count at 0) and
blocks within the frame. The block index is 0 at ``fbin_sof`` and counts up at
every ``fbin_sob``, saturating at 3. Index 0 is pilot A, 1 pilot B, 2 the
header and 3 every data block, which is the ``block_type`` of the descriptor.

Bank swap
~~~~~~~~~

The weight unit reports the end of a refresh when the weights of the last
pair of pilot B have been written (refresh done). The bank swap follows this
rule:

* The shadow bank becomes the active bank at the first beat of a block with
  index 3 (a data block) if a refresh has been done since the last swap.
* The swap applies to every beat of that block and of the blocks after it,
  and the bank's SNR scale becomes active with it.
* A refresh done that arrives in the cycle in which a data block's first beat
  is in the ``fbin`` port registers is counted for the next data block.

The refresh of pilot B ends 38 or 39 cycles after its last beat was at the
``fbin`` ports, and the header block lies between pilot B and the first data
block. A swap therefore takes place at the first data block of every frame
that has both pilots, its header and a data block, and the new bank then
holds the weights from the pilots of the same frame. The bank select changes
only at the first beat of a block, so a macro is either read (active bank) or
written (shadow bank) and never both.

A swap never meets a refresh in progress in such frames. In a stream that
cut a frame short (a new ``fbin_sof`` before the header), the refresh of the
cut frame simply continues in the shadow bank, and the next frame's pilots
overwrite every address of it before the next swap. A weight write always
goes to the bank that is the shadow bank in the cycle of the write.

After a core reset the equalizer gives zero samples (``eqbin_data`` = 0,
with ``eqbin_valid`` and ``eqbin_sob`` as usual) until the first swap,
because the weight macros are not initialised and their contents must never
reach a port. Every block that enters after the first ``fbin_sof`` leaves
through ``eqbin``.

Descriptor
~~~~~~~~~~

``desc_write`` is a one-cycle pulse in the cycle in which a block's first
beat is at the ``eqbin`` ports, and ``desc_data`` holds the block's
descriptor in that cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 1:0
     - ``block_type``
     - Block index, 0 to 3
   * - 2
     - ``bank``
     - Active bank of the block (0 for bank a, 1 for bank b)
   * - 10:3
     - ``snr_scale``
     - SNR scale of the active bank (log2 SNR, Q4.4), 0 before the first swap

After a core reset bank a is active, so the first swap makes bank b active.

Weight unit
~~~~~~~~~~~

Pilot capture
^^^^^^^^^^^^^

The weight unit processes one pair of bins per half-rate cycle, which is half
the rate at which they arrive. Pilot A refreshes the bins of its even beats
(bins 4k and 4k+1) and pilot B the bins of its odd beats (bins 4k+2 and
4k+3), so every frame refreshes all 512 bins. A selected beat is registered
in the pair register in the cycle after it leaves the ``fbin`` port
registers. The holding register copies the pair register only on a core edge
that is also a clk_half edge (the cycle with ``half_phase`` = 1), so it is
still for the two core cycles of each half-rate cycle, which is the
multicycle that the specification's section Crossings claims. An assertion
in ``fde_wu`` (``hold_still``) checks that the holding register does not
change at the end of a cycle with ``half_phase`` = 0.

Selected beats arrive every second cycle, except when a pilot A follows a
pilot B directly (a frame cut after its pilots). Beat 0 of pilot A then
arrives one cycle after beat 255 of pilot B, so the pair register has a
second entry behind it, which holds one pair until the idle beat at the end
of pilot A empties it. An assertion (``pair_room``) checks that a selected
beat always finds room.

Phase reference
^^^^^^^^^^^^^^^

Every pilot observation is rotated back to the phase loop's reference, so
that a bank swap puts no phase step into the loop and the smoothing adds
observations of one phase. A block leaves the equalizer with the residual
rotation :math:`\theta_b = \phi_b - \phi_p + \psi_p`, where :math:`\phi` is
the carrier phase, ``p`` the pilot that refreshed the active bank and
:math:`\psi_p` the phase by which that pilot was rotated back, and the NCO
tracks :math:`\theta_b`. A new pilot ``p'`` rotated back by
:math:`\psi_{p'} = \theta_{p'}`, the NCO phase extrapolated to it, gives the
new bank the residual rotation of the old one. The reference then holds
every correction that the loop has made, a slip included.

``fde_wu`` registers ``pl_freq`` (``F``, signed, 2^-24 turn per symbol),
``pl_ref`` (``R``) and ``pl_blocks`` (``B``) on ``clk_core`` in every cycle.
It counts the blocks that it accepts after the first ``fbin_sof`` modulo 16
(``N``, this block included). For a block whose first beat is at the
``fbin`` ports in cycle ``t``, the unit uses the values that the phase loop
gave in cycle ``t + 1`` (``FREQ_SAMPLE_OFFSET`` = 1) and forms

.. math::

   n = (N - B) \bmod 16, \qquad \psi = (R + 512 n F) \bmod 2^{24}.

``n`` is the number of blocks from the last block that the phase loop
started to this one. They are in the equalizer, the transform engine or
on their way back, five at most for a round trip of 1024 cycles. From
release 1.9 the phase loop gives the coasting phase as ``R`` and 0 as ``F``
from a re-acquisition to the first block of the new weights, so the first
refreshes of those weights take :math:`\psi = R` whatever ``n`` is (section Phase
loop, Coast). From release 1.12 ``F`` is the phase loop's average of its
frequency over about a block (section Phase loop, Frequency average), so
the integrator's kicks at the reset loop setting stay out of :math:`\psi`.
The three
loop values are registered before the extrapolation so that the product
stays off the paths from ``u_pl``. The rounded 10-bit phase is

.. math::

   p = ((\psi + 2^{13}) \gg 14) \bmod 1024.

The observation of bin ``k`` is rotated by minus ``p`` and minus the
pilot's own phase ``p_f[k]`` (specification, section Frame and block format)
with one table look-up in ``sincos_rom``, ``(c, s) = rom(i)``, at

.. math::

   i = (k^2 - 128 - p) \bmod 1024.

The sign follows the phase loop, in which a positive ``pl_freq`` means a
carrier that turns forward. Pilot B of a field gets one block more of
advance than pilot A, unless the phase loop starts a block between them.

After a core reset ``N``, ``R``, ``B`` and ``F`` are 0, and ``F`` stays 0
until the first block comes back through ``tsym``, so the first field is
rotated by 0. The two counts agree as long as every block that leaves
through ``eqbin`` comes back through ``tsym`` with its descriptor. Blocks
that the phase loop drops in the window after a reset left before the reset
and are counted on neither side. A descriptor lost to a full FIFO, or a
``tsym`` block without one (``sts_pl[4]`` and ``sts_pl[5]``), puts the counts
one block apart until the next core reset. Every new bank is then off by
``512 F``, which the loop takes up as a step of 0.4 degrees at 5 kHz of
offset at each swap.

Estimate update
^^^^^^^^^^^^^^^

For a pilot bin ``y = yr + j yq`` the unit forms the product
``h = (y_r c - y_q s) + j (y_r s + y_q c)`` and, with ``sat17`` a clip to
-65535 and 65535,

.. math::

   o_r = \mathrm{sat17}((h_r + 16) \gg 5), \quad
   o_i = \mathrm{sat17}((h_i + 16) \gg 5),

which is 16376 for a pilot of magnitude 256 through a unit channel. The clip
is symmetric so that a quarter turn of ``o`` cannot overflow.

The phase loop learns of a slip only when the block that carries it comes
back through ``tsym``, up to four blocks after the pilots that follow it
have arrived. Those pilots then lie a quarter turn or more from the stored
estimate, and smoothing them as they are would shrink it (to 0.79 for a
quarter turn and ``a`` = 2), which lets every symbol out 1.26 times too
large for more than a frame. The unit therefore turns each observation by
the multiple of 90 degrees that brings it nearest the stored estimate. The
new bank stays on the reference to which the loop has already locked after
the slip, and a later field takes up the slip through ``pl_ref``. The choice
uses coarse values, ``g = h >> 13`` and ``G = E >> 8`` per component
(arithmetic shifts), and the L1 distance

.. math::

   D_q = |\mathrm{Re}(g (-j)^q) - G_r| + |\mathrm{Im}(g (-j)^q) - G_i|,
   \quad q = 0 \ldots 3.

The quadrant ``q`` is the one with the smallest ``D_q``, the lowest on a
tie, and 0 on the first refresh of a bin. The observation becomes
``o (-j)^q`` (for ``q`` = 1, ``(o_i, -o_r)``). In the top-level cases only
the field after the slip is turned, all 512 bins of it.

With the stored estimate ``E``, the turned observation ``o``, the deviation
``d = o - E`` and the smoothing shift
``a`` (``cfg_wu``), the new estimate is

.. math::

   E' = E + \mathrm{rs}(d, a), \quad \mathrm{rs}(v, a) = (v + 2^{a-1}) \gg a
   \ (a > 0), \quad \mathrm{rs}(v, 0) = v,

per component. The first refresh of a bin after a core reset writes
``E' = o`` without smoothing, because the estimate macros are not
initialised. This holds separately for the bins of pilot A and of pilot B.

Outlier observations
^^^^^^^^^^^^^^^^^^^^

A carrier phase jump inside a pilot block gives that pilot two phases. The
Chu pilot sweeps the band once per block, so the bins whose frequency the
pilot crosses before the jump keep the old phase and the bins after it take
the new one. The quarter turn above brings both groups back to the stored
estimate. Between them, and at the block edge, about 20 bins of each group
see a mix of both phases that no quarter turn matches. Smoothed in, such a
mix stays in the estimate for several frames, and at 256-QAM it gives symbol
errors in the frame after the jump. From release 1.1 the unit therefore
rejects an observation that lies too far from the stored estimate after its
turn.

The test uses the coarse values of the quarter-turn choice. With ``D`` the
smallest distance ``D_q`` (that of the chosen quadrant) and the coarse L1
size of the stored estimate ``A = |G_r| + |G_i|``, the observation is
rejected when

.. math::

   D > (A \gg t) + 2.

The 2 allows for the rounding of the four coarse values in ``D``, which can
put it up to 2 from the exact distance, so that a faded bin with a small
``A`` is not rejected for its rounding. ``t`` = 2 is a deviation of a
quarter of the estimate's size and ``t`` = 1 a half. The shift is chosen by
the SNR of the latest frame, ``S``: the sum of the per-bin SNR ``s`` of all
512 observations of the latest frame with both pilots, shifted right by 9,
where a first refresh counts 0 and a rejected observation counts its own
``s``. Unlike ``frame_snr``, ``S`` holds no ``snr_init`` and no older frame,
so the test is off in the first frames after a reset and at a low SNR.

.. list-table::
   :header-rows: 1

   * - Condition of the refresh
     - Test
   * - First refresh of the pilot's bins after a core reset
     - None
   * - The pilot's count (below) is 2
     - None
   * - ``S`` below 96 (6 octaves), which includes every refresh before the
       second frame after a core reset
     - None
   * - ``S`` from 96 to 127
     - ``t`` = 1
   * - ``S`` 128 or more
     - ``t`` = 2

The test of an observation is made in half-rate stage 2, beside the
quarter-turn choice, and registered with the stage-3 registers. A rejected
observation changes nothing. The stage-4 estimate register takes the stored
estimate (``E' = E``) and its word is not written, the stage-6 history
register takes the stored eight bytes and its word is not written, and the
pipeline computes the weight from the unchanged estimate and history, which
gives exactly the weight of the bin's previous refresh. That weight is
written into the shadow bank as usual, so the shadow bank is complete at the
end of the refresh, every bin on the same reference, and the bank swap
follows the rules above without a change. The bin's mean SNR ``m`` (from
the unchanged history) enters the frame summary as usual. The accepted bins
of the same pilot are used in the normal way.

Each estimate address is therefore written at most once per frame: once for
the accepted observation of its pilot and never for a rejected one. The same
holds for the SNR history addresses.

For each pilot the unit keeps a count (0, 1 or 2) of its refreshes in a row
that rejected 12 observations or more. Such a refresh adds 1, up to 2, and
any other refresh, tested or not, sets the count to 0. With a count of 2 the
next refresh of that pilot is not tested. The rule lets every third refresh
take in a channel that has really changed by more than the threshold, such
as a gain step of the front end, and the 12 keeps single rejections of
faded bins from counting. It does not bound a jump inside the first refresh
after a core reset, whose mixed estimates then lower ``S`` until the test is
off (specification, section Release 1.1).

``S`` and the counts are written at the end of a refresh: the counts when
the refresh's last observation has been tested, ``S`` with ``frame_snr`` at
the end of pilot B. A refresh takes them as they stood in the cycle in which
the last beat (beat 255) of the block before it was in the ``fbin`` port
registers. By then every earlier refresh has ended, and the one of that
block itself has not, so a pilot A that directly follows a pilot B (a frame
cut after its pilots) takes the values from before that pilot B. The core
reset clears ``S`` and both counts, and a refresh cut short by the reset
changes neither.

In release 1.0 no observation is rejected, and every estimate and SNR
address is written once per frame.

Refreshes that keep their estimates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pilot whose loop values were sampled while the phase loop pulled a slip
back is rotated by a phase between the old and the new one, which no quarter
turn matches, and its smoothed estimates would stay turned against those of
the other pilot. From release 1.8 such a refresh keeps its estimates. The unit
registers ``pl_pull`` (section Phase loop, Pull flag) on ``clk_core`` in
every cycle, as it registers ``pl_freq``, and decides for each pilot block
at its first beat.

.. list-table::
   :header-rows: 1

   * - Refresh
     - Keeps its estimates where
   * - First refresh or check refresh
     - Never
   * - Any later refresh
     - ``pl_pull`` was 1 in the cycle whose ``pl_freq`` the block takes
       (cycle ``t + 1`` of subsection Phase reference), and the pilot's
       last refresh did not keep its estimates

A refresh that keeps its estimates rejects every observation, as the outlier
test does, and adds none of them to the pilot's count of rejections. Its
estimates, histories and mean SNRs stay as they are, the weights of the
bank are those of the bins' previous refreshes, and the bank swap, ``S``,
``frame_snr`` and the turns are formed as for any other refresh. Because a
pilot never keeps twice in a row, every bin is refreshed at least every
second frame, so a flag that stays up cannot freeze the estimates. The
decision travels with the pair through the holding register (``hold_keep``)
and enters ``wu_bin`` at stage 2, beside the outlier test.

Check refresh
^^^^^^^^^^^^^

From release 1.3 the check refresh of each pilot also counts the bins' quarter
turns and the observations beyond the half and the quarter threshold, and
pilot B's check refresh decides whether to re-acquire (specification,
section Release 1.3, Check refreshes). Release 1.7 changes what the counts
take and adds two terms to the decision (specification, section Release 1.7,
Check refresh).

Each ``wu_bin`` flags a bin as faded in half-rate stage 2, beside the
quarter-turn choice, when the coarse size ``A`` of its stored estimate is
below 24 and the coarse L1 size of its observation, the same quarter-turn
inputs summed as for ``A``, is below 40 (``faded``). A faded bin passes turn
0 to the turn counts and is flagged beyond neither threshold. Releases 1.7
to 1.9 flag every bin whose ``A`` is below 24, whatever its observation
(specification, section Release 1.10). Both flags and the turn are registered with
the stage-3 registers as before, and they feed only the check's counters.
The quadrant that turns the observation, the rejection test and the
estimate update do not change, so a faded bin is refreshed exactly as in
release 1.6.

``fde_wu`` forms the decision at the end of pilot B's check refresh, with
``S`` the latest SNR of that refresh (``check_snr``). Release 1.7 adds two
terms:

* ``full_counts``: the spread flag of 12 (``turns_tight``), a half-threshold
  count of 12 and a quarter-threshold count of 24, with ``S`` of 64 or more.
* ``S`` below ``reacquire_snr`` shifted right by one.

From release 1.11 the stage-3 counters also count each pilot's own
observations, those beyond the half threshold up to 12 (``own_halves``) and
those beyond the quarter threshold up to 8 (``own_quarters``), cleared by
the first pair of each check refresh. At the end of pilot A's check refresh
``full_a`` takes whether its half count reached 12 and ``clean_a`` whether
its quarter count stayed under 8. The decision adds a third term,
``one_pilot``: pilot A full and pilot B's quarter count under 8, or pilot
B's half count at 12 and pilot A clean, with ``S`` of 64 or more
(specification, section Release 1.11). ``full_a`` and ``clean_a`` are
cleared by ``rst_half``, and the two counts have no reset, as the summed
counts.

``reacquire_snr`` is an 8-bit clk_half register that loads the latest SNR in
every half-rate cycle in which ``reacquire`` is high. ``reacquire`` holds
from one end of pilot B's refresh to the next, so the register keeps the
``S`` of the last check refresh that re-acquired. The next check refresh,
which comes after the two new first refreshes, compares its own ``S`` with
half of it.

.. list-table::
   :header-rows: 1

   * - State
     - Reset
     - Value
   * - ``reacquire_snr``
     - ``rst_half``
     - 0, so the second term cannot hold before the first re-acquisition
       after a core reset

SNR and history
^^^^^^^^^^^^^^^

The per-bin SNR is an 8-bit log2 in Q4.4 (16 LSB per octave). The log is the
Mitchell form, exact in integers: for ``v`` > 0 with its leading one at bit
``n``, ``L(v) = 16 n + f``, where ``f`` is the four bits below the leading one
(zero bits fill in from below when ``n`` < 4), and ``L(0) = 0``. With the
estimate power ``P = E'_r^2 + E'_i^2`` and the deviation power
``Q = d_r^2 + d_i^2``,

.. math::

   s = \min(255, \max(0, L(P) - L(Q))).

Each SNR word holds eight bytes, the newest in bits 7:0. A refresh shifts
``s`` in and drops the oldest byte. The first refresh after a core reset
fills all eight bytes with ``snr_init`` (``cfg_wu``) instead, because no
deviation exists yet. The mean SNR of the bin is the sum of the eight bytes
shifted right by 3, ``m = 16 I + F`` with ``I`` its octaves and ``F`` its
fraction.

MMSE weight
^^^^^^^^^^^

The noise is the estimate power scaled by the mean SNR with a Mitchell
antilog, and the denominator is the power plus the noise:

.. math::

   N = (P (32 - F)) \gg (I + 5), \quad D = \max(1, P + N).

``D`` is normalised to ``M``, its 12 bits from the leading one down (bit
``n`` of ``D`` is the leading one, ``M = D >> (n - 11)``, or
``D << (11 - n)`` when ``n`` < 11). The pipelined reciprocal takes
``R = floor(2^23 / M)`` in 13 restoring steps. The weight is

.. math::

   W_r = \mathrm{sat16}(\mathrm{rs}(E'_r R, n - 13)), \quad
   W_i = \mathrm{sat16}(\mathrm{rs}(-E'_i R, n - 13)),

with ``rs`` as above and a left shift for a negative count, and with
``sat16`` a clip to -32768 and 32767. This is
``2^25 conj(E') / D``, which gives ``W`` near 2048 (unity) for a pilot of
magnitude 256 through a unit channel. ``sat16`` keeps weights up to 16 times
unity for faded bins.

Memory words and schedule
^^^^^^^^^^^^^^^^^^^^^^^^^

Beat ``b`` addresses word ``b`` of every macro. The even macros hold bin 2b
and the odd macros bin 2b+1. Stage ``k`` of a pair is the half-rate cycle
that begins ``k`` clk_half edges after the pair entered the holding register.

.. list-table::
   :header-rows: 1

   * - Macros
     - Word
     - Read
     - Written
   * - ``u_est_even``, ``u_est_odd``
     - ``{E_i[16:0], E_r[16:0]}``
     - Half-rate stage 1
     - Half-rate stage 4
   * - ``u_snr_even``, ``u_snr_odd``
     - eight SNR bytes, newest in 7:0
     - Half-rate stage 4
     - Half-rate stage 6
   * - ``u_wgt_*``
     - ``{W_i[15:0], W_r[15:0]}``
     - Every beat, active bank
     - Half-rate stage 16, shadow bank

Each estimate and SNR macro is read in the first core cycle of a half-rate
cycle and written in the second. The read data is registered on the clk_half
edge that ends the half-rate cycle. The write address and data come from
clk_half registers, and the write enable is a clk_core register that is high
in the second core cycle. The refresh of a pair takes 16 half-rate cycles from
the holding register to its weight write.

Frame summary and bank scale
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The frame summary is the sum of the mean SNR ``m`` over all 512 bins of the
frame's two pilots, shifted right by 9. It is written into ``frame_snr`` and
``frame_snr_toggle`` toggles (both clk_half registers) in the 20th or 21st
core cycle after the one in which the last beat of pilot B was at the
``fbin`` ports. A frame cut after pilot A gives no summary. The same value is
the SNR scale of the shadow bank and enters the descriptors from the swap
onwards. The summary of the first frame after a core reset equals
``snr_init``.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - ``cfg_wu``
     - 1:0
     - ``smooth``
     - Estimate smoothing shift ``a``, 0 (no smoothing) to 3
   * - ``cfg_wu``
     - 7:2
     -
     - Unused
   * - ``cfg_wu``
     - 15:8
     - ``snr_init``
     - SNR (Q4.4) that fills the history on the first refresh
   * - ``sts_wu``
     - 7:0
     - ``frame_snr``
     - Latest frame summary
   * - ``sts_wu``
     - 15:8
     - ``refresh_count``
     - Summaries written since the core reset, modulo 256

``CFG_WU_RESET`` is 0x8002 (smoothing shift 2, ``snr_init`` 128, which is 8
octaves or 24 dB). The weight unit takes ``cfg_wu`` into clk_half registers
at every half-rate edge. Write it only while no pilot block is in the unit,
for example before traffic starts, because the model applies one
configuration to a whole run.

Resets
~~~~~~

The core reset clears both units. A refresh in progress is abandoned: the
pipeline's valid bits clear, so no later write reaches a macro, and no summary
or refresh done follows. Bank a becomes active, no refresh is pending, and
``eqbin`` gives zero samples until the first swap after the reset. The
estimate and SNR macros count as not initialised again, so the next refresh
of each pilot writes without smoothing and fills the history. The block
count and the registered ``pl_freq``, ``pl_ref`` and ``pl_blocks`` restart
at 0, and ``frame_snr``, ``frame_snr_toggle`` and ``refresh_count`` return
to 0. No port of either unit
accepts a beat during the reset, because the ``fbin`` port registers are held
empty.

Crossings and timing exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Setup, hold
     - Reason
   * - ``u_wu`` ``hold_*``
     - clk_half registers
     - 2, 1 (launch clock)
     - The holding register loads only on core edges that are also clk_half
       edges, checked by ``hold_still``
   * - ``u_wu`` ``stage_beat[4]``, ``u_bin_*`` ``est4_*``
     - ``u_est_*`` ``addr_in``, ``wd_in``
     - 2, 1 (capture clock)
     - Launched at a clk_half edge, written at the next one
   * - ``u_wu`` ``stage_beat[6]``, ``u_bin_*`` ``hist_new``
     - ``u_snr_*`` ``addr_in``, ``wd_in``
     - 2, 1 (capture clock)
     - As above
   * - ``u_wu`` ``stage_beat[16]``, ``u_bin_*`` ``weight``
     - ``u_eq`` ``u_wgt_*`` ``addr_in``, ``wd_in``
     - 2, 1 (capture clock)
     - As above

The phase reference crosses into clk_half only as the 10-bit phase field
``hold_phase`` of the holding register, under its exception. ``pl_freq``,
``pl_ref`` and ``pl_blocks`` are registered on ``clk_core`` and need no
exception of their own. Every other path between the domains is a single
core period: the read addresses and chip enables of the estimate and SNR
macros, their read data into clk_half, ``refresh_done`` and ``frame_snr``
into ``u_eq``, and ``cfg_wu`` into clk_half.

Unit ports
~~~~~~~~~~

The signals between the two units are in the tables below. ``pos_*`` are
clk_core registers of ``u_eq`` that carry every beat after the position
stage. ``wgt_*``, ``refresh_done`` and ``refresh_scale`` are clk_half
signals of ``u_wu``.

.. list-table:: ``fde_eq``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core``, ``half_phase``
     - in
     - 1
     - Core clock, synchronized core reset, divider phase
   * - ``fbin_valid``, ``fbin_sob``, ``fbin_sof``, ``fbin_data``
     - in
     - 1, 1, 1, 48
     - Bins in, from the block ports
   * - ``eqbin_valid``, ``eqbin_sob``, ``eqbin_data``
     - out
     - 1, 1, 56
     - Equalized bins, to the block ports
   * - ``desc_write``, ``desc_data``
     - out
     - 1, 11
     - Descriptor to ``u_pl``
   * - ``pos_valid``, ``pos_sob``
     - out
     - 1
     - A beat after the first ``fbin_sof``, and its block's first beat
   * - ``pos_type``, ``pos_beat``
     - out
     - 2, 8
     - Block index and beat index
   * - ``pos_data``
     - out
     - 48
     - The beat's bins
   * - ``wgt_write``, ``wgt_addr``, ``wgt_data``
     - in
     - 1, 8, 64
     - Shadow bank write, odd bin in ``[63:32]``
   * - ``refresh_done``, ``refresh_scale``
     - in
     - 1, 8
     - End of a refresh (one half-rate cycle) and the bank's SNR scale

.. list-table:: ``fde_wu``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``clk_half``
     - in
     - 1
     - Core and half-rate clocks
   * - ``rst_core``, ``rst_half``
     - in
     - 1
     - Synchronized resets of both domains
   * - ``half_phase``
     - in
     - 1
     - Divider phase
   * - ``pl_freq``
     - in
     - 24
     - Loop frequency integrator from ``u_pl``
   * - ``pl_ref``, ``pl_blocks``
     - in
     - 24, 4
     - NCO phase at symbol 0 of the last block that ``u_pl`` started, and
       the count of those blocks modulo 16
   * - ``pos_valid``, ``pos_sob``, ``pos_type``, ``pos_beat``, ``pos_data``
     - in
     - 1, 1, 2, 8, 48
     - Beats from ``u_eq``
   * - ``wgt_write``, ``wgt_addr``, ``wgt_data``
     - out
     - 1, 8, 64
     - Shadow bank write to ``u_eq``
   * - ``refresh_done``, ``refresh_scale``
     - out
     - 1, 8
     - End of a refresh and the bank's SNR scale, to ``u_eq``
   * - ``frame_snr``, ``frame_snr_toggle``
     - out
     - 8, 1
     - Frame summary and its update toggle, to ``u_hp``
   * - ``cfg_wu``, ``sts_wu``
     - in, out
     - 16
     - Configuration and status words

Size
~~~~

A trial synthesis of each unit on its own (ASAP7 SS, RVT and LVT, registers
kept, macros as their library views) gave these figures. The 256x34
macro has no library view in the kit, so a copy of the 256x32 view with a
34-bit bus stood in for it, and the macro figures are estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - ``fde_eq``
     - 5,492
     - 806
     - 2,150
   * - ``fde_wu``
     - 21,375
     - 2,870
     - 4,918

Both units met their clocks by the synthesis estimate of the layout, with 8
and 5 ps to spare. The tightest paths are the first product stage of
``eq_lane`` and the products and the noise scaling of ``wu_bin``. The
quarter-turn choice adds about 2,400 cells to ``fde_wu``, and its stage
(rotated product to deviation) is not among the tightest.

Verification
~~~~~~~~~~~~

``tests/unit/frequency_path/run.sh`` writes two cases from the model
(``model/wu_cases.py``) and runs each in the four-state simulator and in
Verilator, in about 10 seconds. Both cases send 256-QAM frames through a
multipath channel within the guard interval with a carrier offset and noise,
leave idle gaps of 0 to 11 cycles between blocks, so that pilot blocks start
in both divider phases, send beats ahead of the first ``fbin_sof``, and apply
a core reset 12 cycles after the last beat of a pilot B, while its refresh is
in progress. ``pl_freq`` changes every cycle. ``pl_ref`` and ``pl_blocks``
follow a phase loop that starts each block 708 cycles after its first beat
was at ``fbin`` and tracks the carrier's drift, restarting at the reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel
     - ``cfg_wu``
     - Frames
     - What it reaches
   * - ``base``
     - six echoes at -9 dB within 48 symbols, 20 kHz offset, 30 dB SNR
     - 0x8002
     - 4, then 5 after the reset
     - Data block phase within 0.31 degrees of the carrier's drift across
       every bank swap, EVM -19.5 to -24.1 dB
   * - ``stress``
     - ten echoes at -3 dB, -45 kHz offset, 20 dB SNR, data blocks 9.5 dB
       above their pilots, gain 4 before the reset and 0.2 after it, a
       90-degree carrier step 100 symbols before the pilots of frame 3
     - 0xF003
     - 4 (one cut after pilot B and followed directly by the next), then 2
     - 149 saturated estimates, 27 saturated weights, 36 saturated ``eqbin``
       samples, 650 observations turned by a quarter turn

The testbench compares every ``eqbin`` beat, descriptor and summary with the
model and checks that every estimate address is written exactly once in each
frame. The case script itself fails in two cases. The first is a bank swap in
``base`` that moves the data blocks' phase by more than 1 degree from the
carrier's drift (a model that rotates no pilot gives 10.6 degrees).
The second is an estimate error above -40 dB after one frame through ten
noiseless echoes at -6 dB inside the guard interval, where the model gives
-55.7 dB (a carrier phase left in the estimate gives -10.5 dB). Five runs
inject a fault and must fail: a holding register change in a cycle with
``half_phase`` = 0 (``hold_still``), three pairs selected in a row (``pair_room``), an extra
estimate write, an unknown ``eqbin_valid``, and one flipped bin bit. Two more
four-state runs start ``fde_eq`` and ``fde_wu`` from a random two-state
register and memory state, and the testbench checks in every run that no
control output or macro enable of either unit is unknown after the reset.
The testbench models the divider and the half-rate reset as ``fde_clk`` and
``fde_rst`` make them.

Not checked here: timing after layout, the units inside ``fde_rx``, a frame
cut after pilot A, and a ``cfg_wu`` change during traffic.

The two cases do not reach release 1.7's check refresh, because their
vectors from the model of release 1.7 are byte for byte those of release
1.6, so ``model/wu_cases.py`` writes no vectors of release 1.7. Release 1.7's
top-level cases reach the floor (``echo_quiet``) and the second term
(``one_block_jump`` and ``three_block_jump``). No case of the project
reaches ``full_counts``, which only the model's jump runs in
``model/check_first_frame.py`` take (verification, section Release 1.7).
