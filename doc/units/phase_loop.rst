Phase loop
----------

The phase loop (``u_pl``, module ``fde_pl``) takes the time-domain symbols
back from the transform engine, removes the residual carrier phase and sends
every beat to the demapper. It runs on ``clk_core`` at one beat of two symbols
per cycle. Each lane has a derotator, a slicer and a phase detector, and one
second-order loop filter and one NCO serve both lanes. The NCO gives two
phases per cycle, for symbols ``2b`` and ``2b+1`` of beat ``b``. The profile
gain that scales each symbol to the demapper grid sits after the derotator,
outside the loop.

The loop is decision-directed on the payload of data blocks (the frame's
modulation) and of the header block (QPSK). On the pilot blocks and on the
unique word (UW) of every block it is data-aided: the NCO adds the phase of
the known Chu symbol, so the derotator removes it, and the detector compares
the result with the positive I axis over the full circle. A 90-degree slip
taken up in a data block is therefore pulled back within the next UW, and
the last UW symbols (0.4 to 42.5 degrees for root 1) never bias a QPSK
decision.

``fde_pl`` contains the ``tsym`` port registers, the block descriptor FIFO
(``descriptor_fifo``), the block control, the NCO (``pl_nco``), two
``sincos_rom`` tables, and per lane ``pl_derotator``, ``pl_slicer``,
``pl_detector`` and ``pl_gain``. The loop filter is ``pl_loop_filter`` and the
profile copies are ``pl_profile``. The unit is written for ``LANES`` = 2.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core``
     - in
     - 1
     - Core clock and the synchronized core reset (active high, synchronous)
   * - ``tsym_valid``, ``tsym_sob``, ``tsym_data``
     - in
     - 1, 1, 56
     - Time-domain symbols back, as in the interface specification
   * - ``desc_write``, ``desc_data``
     - in
     - 1, 11
     - Descriptor of a block that leaves through ``eqbin`` (``descriptor_t``)
   * - ``prof_word``, ``prof_load``
     - in
     - 32, 1
     - Profile of this frame's data blocks and its load strobe
   * - ``cfg_pl``
     - in
     - 16
     - Configuration register
   * - ``sts_pl``
     - out
     - 16
     - Status word
   * - ``dm_valid``, ``dm_sob``, ``dm_type``, ``dm_first``
     - out
     - 1, 1, 2, 1
     - Beat to the demapper, first beat of a block, block type, first beat of
       the frame's first data block
   * - ``dm_sym``
     - out
     - 48
     - Lane ``l`` I in ``[24l+11:24l]``, Q in ``[24l+23:24l+12]``, 12-bit
       grid samples (constellation points at odd multiples of 64)
   * - ``dm_scale``
     - out
     - 8
     - SNR scale of the block, from its descriptor
   * - ``hdr_valid``, ``hdr_first``, ``hdr_last``, ``hdr_bits``
     - out
     - 1, 1, 1, 4
     - Header decisions to the header and profile unit
   * - ``pl_freq``
     - out
     - 24
     - Frequency integrator, signed, 2^-24 turn per symbol, 0 while the
       loop coasts (from release 1.9), the frequency from before a pull
       while ``pl_pull`` is 1 (from release 1.11), and otherwise the
       integrator's average from release 1.12
   * - ``pl_ref``
     - out
     - 24
     - NCO phase applied to symbol 0 of the last block started, 2^-24 turn,
       and the coasting phase while the loop coasts (from release 1.9)
   * - ``pl_blocks``
     - out
     - 4
     - Blocks started since the core reset, modulo 16

Every output comes straight from a register, except ``hdr_bits``, which is
the inverted sign bit of a register, ``sts_pl``, which is made from
registers and one compare, and from release 1.9 ``pl_freq`` and ``pl_ref``,
which a multiplexer on registers chooses (sections Coast and Pull flag).

Pipeline
~~~~~~~~

Let cycle 0 be the cycle in which a beat is on the ``tsym`` ports. The beat
moves through these stages:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register stage
     - Work done in the cycle before
   * - 1
     - Port registers
     - Capture the port
   * - 2
     - NCO indices
     - Block control, descriptor FIFO read, NCO step and Chu phase
   * - 3
     - Table output
     - Sine and cosine lookup
   * - 4
     - Derotator, first stage
     - High and low halves of the four products
   * - 5
     - Derotator output ``Y``
     - Join the halves
   * - 6
     - Slicer, gain first stage, ``hdr_*``
     - Decisions, coarse samples, gain product halves
   * - 7
     - Detector error, ``dm_*``
     - Phase error per lane, gain rounding and saturation
   * - 8
     - Loop filter
     - Correction and integrator

A beat on the ``tsym`` ports in cycle 0 appears on ``hdr_*`` in cycle 6 and
on ``dm_*`` in cycle 7, so ``L_PL`` is 7. Beats keep their spacing, and a
dropped beat leaves ``dm_valid`` low in its place.

Blocks and descriptors
~~~~~~~~~~~~~~~~~~~~~~

The descriptor FIFO holds eight entries (``DESCRIPTOR_DEPTH``) of block type
and SNR scale. A ``desc_write`` pulse writes ``desc_data`` unless the FIFO
holds eight entries, in which case the descriptor is dropped and
``sts_pl[4]`` is set. The bank bit of the descriptor is not stored, because
the phase loop has no use for it. Blocks return in the order in which they
left, so the head of the FIFO always describes the next block. A write in
the cycle of a read is taken if the FIFO was not full before it. A
descriptor must be written no later than the cycle in which its block's
``tsym_sob`` is on the ports.

The block control works on the port registers. A beat with ``tsym_valid``
and ``tsym_sob`` starts a block if the FIFO is not empty. It reads the head
entry, and the block's 256 beats take their type from it. The beat counter
advances on every later beat with ``tsym_valid`` and stops after beat 255.
A ``tsym_sob`` in the middle of a block starts a new block. Beats are
dropped in three cases:

* A ``tsym_sob`` beat finds the FIFO empty. The whole block is dropped, the
  FIFO is not read and ``sts_pl[5]`` is set.
* A beat arrives while no block is open, after beat 255 or after a dropped
  ``tsym_sob``.
* The beat is on the ports within the 1024 cycles (``ROUND_TRIP_MAX``) that
  begin with the first cycle in which ``rst_core`` is low. A block whose
  ``tsym_sob`` falls in this window is dropped whole, and the FIFO is not
  read for it.

A data block whose block before it was a header block is the frame's first
data block, and its first beat carries ``dm_first``.

NCO and table
~~~~~~~~~~~~~

The NCO phase ``P`` is 24 bits (``PHASE_BITS``) in units of 2^-24 turn, and
``F`` is ``pl_freq`` in 2^-24 turn per symbol. In the cycle in which an
accepted beat ``b`` is in the port registers, the NCO computes the table
indices of its two symbols, with ``U`` the loop filter's correction:

.. math::

   k_0 = \lfloor ((P + U + 2^{14}\kappa_{2b}) \bmod 2^{24}) / 2^{14} \rfloor, \qquad
   k_1 = \lfloor ((P + U + F + 2^{14}\kappa_{2b+1}) \bmod 2^{24}) / 2^{14} \rfloor

and updates ``P`` to ``P + U + 2F``. In a cycle without an accepted beat,
``P`` becomes ``P + U``, so every correction is applied once. From release
1.9, in the cycle in which the first block of new weights starts, the
coasting phase takes the place of ``P + U`` in both indices and in the
update (section Coast). The Chu phase
:math:`\kappa_n` is :math:`n^2 \bmod 1024` on a known symbol and 0
otherwise. Known symbols are all of a pilot block and beats 224 to 255 (the
UW) of every block. Two running squares, :math:`b^2` and :math:`b^2 + b`
modulo 256, give :math:`\kappa_{2b} = 4 (b^2 \bmod 256)` and
:math:`\kappa_{2b+1} = 4 ((b^2 + b) \bmod 256) + 1` without a stored table.

Block reference
~~~~~~~~~~~~~~~

The weight unit refers its pilot observations to the phase of the loop, so
the loop reports where each block started. At the end of the cycle in which
the first beat of a block is in the port registers and the block starts,
``pl_ref`` takes ``(P + U) mod 2^24``, the phase applied to symbol 0 of that
block, and ``pl_blocks`` counts up by one modulo 16. ``pl_ref`` therefore
holds every correction and every slip that the loop has taken up, but not
the Chu phase, which goes only into the table indices. A block that is
dropped (no descriptor, or inside the window after reset) is not counted,
and neither output changes. Both hold until the next block starts and reset
to 0. From release 1.9 ``pl_ref`` gives the coasting phase instead while the
loop coasts (section Coast).

``sincos_rom`` has the ports ``clk``, ``index[9:0]``, ``cos[11:0]`` and
``sin[11:0]``. Its registered outputs are, one cycle after the index,

.. math::

   \mathrm{cos} = \mathrm{round}(2047 \cos(2\pi i/1024)), \qquad
   \mathrm{sin} = \mathrm{round}(2047 \sin(2\pi i/1024))

as signed 12-bit numbers. It stores both over the first eighth of a turn in
``rtl/sincos_table.svh`` and mirrors the rest onto it. ``model/sincos.py``
writes that file and checks it against the formula at all 1024 indices.
The weight unit uses the same module.

Derotator
~~~~~~~~~

Each lane multiplies its sample ``t`` (14-bit I and Q) by the conjugate of the
table value and keeps the product down to 2^8, truncated:

.. math::

   Y_I = \lfloor (t_I \mathrm{cos} + t_Q \mathrm{sin}) / 2^8 \rfloor, \qquad
   Y_Q = \lfloor (t_Q \mathrm{cos} - t_I \mathrm{sin}) / 2^8 \rfloor

``Y`` is 18 bits signed. The first stage splits the table value into a signed
high part (bits 11:6) and an unsigned low part (bits 5:0), and the second
adds the two halves. Nothing is rounded inside the loop. On pilot blocks and
on UW beats, ``Y`` is the received symbol with the known Chu phase removed,
and this is also what goes to the gain and the demapper for those beats.

Slicer
~~~~~~

The slicer works on the magnitude ``M`` of each component in ones'
complement (``Y`` or ``-Y-1``), which is symmetric about zero. The threshold
unit is ``B = floor(step * 2047 / 128)``, twice the grid half-spacing on the
table's 2047 scale in units of 2^8, with ``step`` from the profile. The level
index ``j`` is the number of ``m`` from 1 to ``m_max`` with ``M >= m B``, where
``m_max`` is 0, 1, 3 and 7 for QPSK, 16, 64 and 256-QAM. It is used on the
payload of data blocks (beats 0 to 223). On the header block's payload the
level is 0 (QPSK). The decision in grid units is ``a = +/-(2j+1)`` with the
sign of ``Y``. The slicer also keeps a coarse sample ``C = floor(Y / 16)``
(14 bits) for the detector.

Phase detector
~~~~~~~~~~~~~~

Each lane gives an error ``e`` in the cycle after the slicer:

* Decision-directed (payload): ``e = C_Q a_I - C_I a_Q``.
* Data-aided (known symbols, whose phase is already removed): ``e = C_Q``
  when ``C_I >= 0``. Behind the Q axis, ``e = S`` when ``C_Q >= 0`` and
  ``e = -S-1`` otherwise, with ``S`` the sum of the ones' complement
  magnitudes of ``C_I`` and ``C_Q``. Up to 180 degrees the error keeps its
  sign and at least the size it has at 90 degrees, so every phase error is
  driven back toward zero.

``e`` is 0 for a dropped beat. The detector shift ``s`` sets the gain of each
kind of symbol. It is 0 on known symbols, 1 on the header payload and
``modulation + 1 + pd_shift`` on data payload. The modulation term keeps the
mean decision-directed gain within 0.7 to 0.82 of the data-aided gain for a
unit-energy constellation, so ``pd_shift`` = 0 is the neutral setting.

Loop filter and NCO frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``E = e_0 + e_1`` over both lanes of a beat, ``kp`` and ``ki`` from
``cfg_pl`` and arithmetic shifts that round toward minus infinity:

.. math::

   U \leftarrow (2^8 E \gg (kp + s)) \bmod 2^{24}, \qquad
   I \leftarrow (I + (2^8 E \gg (ki + s))) \bmod 2^{32}

Both are updated every cycle from the errors of the cycle before, which are 0
after a dropped beat. ``I`` is a 32-bit integrator with 8 bits below the
frequency LSB. ``pl_freq`` loads bits 31:8 of ``I`` in every cycle, and the
NCO uses ``pl_freq``. Nothing in the loop depends on the divider phase, so
the outputs are the same whichever clk_half phase the stream starts in. The
weight unit samples ``pl_freq``, ``pl_ref`` and ``pl_blocks`` on
``clk_core``. ``cfg_pl[6]`` opens the loop:
``U`` is held at 0 and ``I`` keeps its value, while the NCO goes on
advancing by ``pl_freq``. ``kp`` and ``ki`` are registered with the error,
so a ``CFG_PL`` write reaches ``U`` and ``I`` through ``kp`` and ``ki`` one
cycle later than through ``open``.

With the data-aided gain, the proportional path corrects about
``2^-(3.35 + kp)`` of the phase error per beat, and the integral path adds
``2^-(10.35 + ki)`` of it per beat to the phase step. The reset setting
``kp`` = 1, ``ki`` = 1 gives 0.049 and 0.00038 (damping about 1.25). In the
model this pulls a 90-degree slip back to 21 degrees by the last beat of
one UW (32 beats), and the decision-directed loop finishes the correction.

The pull-in also kicks the integrator, and the weight unit extrapolates
``pl_ref`` by ``pl_freq`` over up to four blocks, so the kick turns into a
phase error of the next pilot field. The top-level cases therefore use
``kp`` = 0 and ``ki`` = 6 (``CFG_PL`` = 0x0030), which give 0.098 and
0.000012 (damping about 14). After a 90-degree slip ``pl_freq`` then rises
by about 250, which is 2.7 degrees per block of extrapolation, instead of
about 1950 (21 degrees) with ``ki`` = 3. The price is a slow integrator,
which takes about 8,000 beats (five frames of six blocks) to settle on a new
frequency offset while the proportional path holds the phase.

From release 1.1 the integrator takes the error of a known symbol only
up to a limit. Each detector clips its lane's error ``e`` of a pilot block
or a UW symbol (``s`` = 0) to -32 to 32 into a register of its own, and

.. math::

   I \leftarrow (I + (2^8 (\mathrm{clip}(e_0) + \mathrm{clip}(e_1)) \gg ki)) \bmod 2^{32},

while ``U`` takes ``E`` unclipped, from a second register that holds the
lane's full error. The detector tests the limit on the two magnitudes and on
the sum of their low six bits, beside the full sum, so that the limit adds
no carry chain to the detector stage. A slip that the loop pulls back on known
symbols is a phase step, and its error (up to about 1,040 for a quarter
turn and 1,460 for a half turn) would otherwise kick ``pl_freq``. The weight unit extrapolates that kick over up to four
blocks into the next pilot field, which after a half turn turned the new
bank by about 17 degrees and left symbol errors two frames after the jump.
No known symbol of a top-level case without a jump gives a lane error
above 25 in magnitude, so the limit changes none of their streams. Payload errors
(``s`` > 0) are not clipped. At a low SNR the limit also clips noise, which
changes how the integrator pulls in: with QPSK at 10 dB and 20 kHz (149 LSB),
``pl_freq`` stood at 163 after six frames, against 62 in release 1.0
(``model/check_jumps.py``).

Hold before a good header
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.7 two flags in ``fde_pl`` keep beats of data blocks out of
the loop's error while their weights have not been checked or their slicer
levels belong to an older profile (specification, section Release 1.7).

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
     - Cleared by
     - Beats it holds
   * - ``first_bank``
     - ``rst_core``
     - The start of a block of nonzero scale that is not a data block, or
       ``prof_load``
     - Every beat of a data block, payload and UW
   * - ``data_held``
     - ``rst_core``, and the start of a block of scale 0
     - ``prof_load``, unless a block of scale 0 starts in the same cycle
     - The payload beats of a data block (beats 0 to 223)

A block starts in the cycle in which its first beat is in the port registers
with a descriptor to read, and its scale is the SNR scale of that descriptor.
Both flags change at the end of that cycle, or of the cycle with
``prof_load``. The detectors judge a beat by the flags as they stand when the
beat is in the slicer stage (cycle 6 of the pipeline). When blocks follow back
to back, the last four beats of a block are therefore judged by the flags that
the next block's start has set. They are UW beats, which only ``first_bank``
holds, so the last four beats of frame 0's last data block drive the loop when
frame 1's pilot A follows directly.

A held beat enters both detectors without its valid, so its lane errors and
their clipped copies are 0, as for a dropped beat, and neither ``U`` nor
``I`` moves for it. The derotator, the slicer, the gain, ``hdr_*`` and
``dm_*`` do not see the flags, and the NCO goes on advancing by
``pl_freq``.

In traffic that follows the frame format, frame 0's header meets the zero
weights of the reset bank and fails its CRC, so no ``prof_load`` comes before
frame 1's header, and a good header always follows the start of a block of
nonzero scale. ``prof_load`` clears ``first_bank`` for streams that pass
``tsym`` around the equalizer, such as the testbench's own frames in the
``latency`` and ``slip`` runs, whose first good header comes while the bank
is still the first.

Pull flag
~~~~~~~~~

From release 1.8 the loop tells the weight unit when it is pulling a slip
back (specification, section Release 1.8). The output ``pl_pull`` goes only
to ``u_wu``.

While the loop pulls a quarter or half turn in, the known symbols leave the
sector of 45 degrees around the positive I axis. A lane of a known beat
counts as outside where its coarse I sample is negative or the magnitude of
its coarse Q sample exceeds that of I, on the same ones' complement
magnitudes as the detector. The flag logic takes the beat in the cycle after
the slicer stage, with the lane flags in registers of their own, so that it
adds nothing to the detector's paths.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - ``pull_beats``
     - 2
     - Known beats of the current test, counted modulo 4
   * - ``pull_count``
     - 3
     - Lanes outside the sector in the test's first three beats
   * - ``pull_hold``
     - 8
     - Loaded with 255 when a test finds 7 or 8 of its 8 lanes outside,
       then counted down by every valid beat
   * - ``pull_freq``
     - 24
     - From release 1.11, loaded with the integrator's frequency by every
       test that finds all 8 lanes inside while ``pull_hold`` is 0
   * - ``pull_wait``
     - 10
     - From release 1.11, cleared when a test raises the flag, then counted
       up by every valid beat that ``pull_hold`` waits at 1

``pl_pull`` is 1 while ``pull_hold`` is not 0. A test spans four known
beats, which need not follow one another, since the count only moves on
known beats. Dropped and held beats count as any other, so the flag also
works while ``first_bank`` or ``data_held`` keep a beat out of the loop's
error. The flag does not change the loop itself, and ``rst_core`` clears
every register of it.

At 44 dB, or at 18 dB in QPSK, noise alone never puts 7 of 8 known symbols
outside the sector, and a slip being pulled in from a quarter turn or more
puts all of them there. At ``CFG_PL`` 0x0030 the 255 beats after the last
test cover the rest of the pull and the integrator's kick, about one block.
At the reset setting the kick outlasts them (specification, section Release
1.11), so from release 1.11 ``pull_hold`` waits at 1 while the integrator's
frequency lies 64 LSB or more from ``pull_freq``, for at most 1,023 beats.
The compare takes the 25-bit signed difference of the two. While the flag
is up, ``pl_freq`` gives ``pull_freq`` instead of the integrator's
frequency, because the weight unit extrapolates the loop's phase with it and
the kick is no part of the carrier's frequency. The coast still wins and
gives 0. ``sts_pl`` shows the integrator throughout.

Coast
~~~~~

From release 1.9 the loop coasts while the first refreshes of new weights
take their reference (specification, section Release 1.9). It coasts while
a descriptor of scale 0 waits in the FIFO and while the last block started
has scale 0, that is from the write of the first block that a re-acquisition
or a core reset leaves without weights to the start of the first block of
the new weights.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - ``zero_count``
     - 4
     - Descriptors of scale 0 in the FIFO: up by one when one is written, down
       by one when a block of scale 0 starts
   * - ``coast_phase``
     - 24
     - Takes ``P + U`` in every cycle in which the loop does not coast, so
       that it holds the NCO's phase of the last cycle before the coast
   * - ``settle``
     - 3
     - Loaded with 5 when the first block of new weights starts, then counted
       down to 0

While the loop coasts, ``pl_ref`` gives ``coast_phase`` and ``pl_freq``
gives 0, so the weight unit extrapolates nothing and refers both first
refreshes to ``coast_phase``. The block that ends the coast, the first with
a scale other than 0 after one of scale 0 (``restart``), starts at
``coast_phase``: the NCO takes it in place of ``P + U``, ``pl_ref`` takes it
as that block's phase, and the integrator is cleared as from release 1.3.
The loop filter takes no error in that cycle and while ``settle`` is not 0,
because the six errors that reach it then come from beats that were
derotated at the NCO's phase before the load. The loop itself is not held. It goes on taking the errors of the blocks of
the failed bank that are still in flight, so the check frame's header is
decided as before, and the blocks of scale 0, which are 0, give no error.
``sts_pl`` shows the integrator whether the loop coasts or not.

After a core reset the loop coasts until the first block of weights, and
the NCO stands still in that time, because every block is 0. ``rst_core``
clears both registers, and ``coast_phase`` then holds the NCO's phase of 0.

Frequency average
~~~~~~~~~~~~~~~~~

From release 1.12 ``pl_freq`` gives the weight unit an average of the
integrator's frequency instead of the frequency itself. At the reset loop
setting the integrator kicks by 100 LSB or more wherever the loop pulls in a
phase step, at the first data block of each new bank and in the first beats
of each pilot, and the weight unit extrapolates the loop's phase by
``pl_freq`` over up to four blocks (specification, section Release 1.12).
The average is a 32-bit register ``A`` on the scale of ``I``. In every
cycle in which the loop filter takes a beat's error (the cycle after the
beat's detector stage), while ``pull_hold`` is 0 and the loop does not coast,

.. math::

   A \leftarrow A + ((2^8 F - A) \gg 8)

where ``F`` is the registered frequency that drives the NCO. Its time
constant is 256 beats, one block, so a kick of a few dozen beats moves it by
a few LSB. ``A`` stands still while the pull flag is up, when ``pl_freq``
gives ``pull_freq``, and while the loop coasts, when ``pl_freq`` gives 0.
``rst_core`` and ``restart`` clear it with the integrator. ``pl_freq`` gives
``A[31:8]`` otherwise. The NCO, the loop filter and ``sts_pl`` still take the
integrator's frequency.

Loop latency
~~~~~~~~~~~~

The loop latency is counted from the derotator output that the slicer
decides on to the first derotator output that the decision has corrected:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Phase detector: slicer and error
     - 2
   * - Loop filter
     - 1
   * - NCO accumulate
     - 1
   * - Sine and cosine table
     - 1
   * - Derotator product
     - 2
   * - Total
     - 7

In a block without gaps, the decision on beat ``b`` corrects beat ``b+7``
first. The requirement allows 9 cycles.

Profile gain
~~~~~~~~~~~~

The gain stage scales ``G = floor(Y / 4)`` (16 bits) by the profile's
``gain`` = round(65536 / d), rounds half up and saturates:

.. math::

   \mathrm{dm} = \mathrm{sat}_{12}(\lfloor (G \cdot \mathrm{gain} + 1024) / 2^{11} \rfloor)

Since ``G`` is about ``t * 2047 / 1024``, a symbol on grid point ``(2i+1)d``
gives ``64(2i+1)`` within the table's 2047/2048 scale error. The product takes
two stages, the first holding the products with the high and low six bits of
``gain`` and the second adding, rounding and saturating.

``dm_valid``, ``dm_sob``, ``dm_type``, ``dm_first`` and ``dm_sym`` describe
the same beat. ``dm_sob`` is set only on the first beat of a block that was
started, and ``dm_scale`` changes with it and holds until the next block.

Profile binding
~~~~~~~~~~~~~~~

``prof_load`` copies ``step``, ``gain``, ``pd_shift`` and ``modulation`` into
a shadow register. Each stage then copies the shadow into its own active copy
when the first beat of the frame's first data block reaches it: the slicer
thresholds, level count and gain at the end of cycle 4 (counted from the
beat's ``tsym`` cycle), and the detector shift at the end of cycle 5. That
beat and every later one use the new profile, and no beat sees a mixed
profile. For this, ``prof_load`` must be high no later than cycle 3 after
the first data beat is on the ``tsym`` ports. Because the 32 UW beats
follow the header, ``hdr_last`` comes at least 30 cycles before that
deadline. The active and shadow copies reset to QPSK with ``step`` 724, ``gain``
91 and ``pd_shift`` 0.

Header decisions
~~~~~~~~~~~~~~~~

On a header block, beats 192 to 223 carry the 64 header symbols. For each of
them ``hdr_valid`` is high, ``hdr_first`` marks beat 192 and ``hdr_last``
beat 223, and ``hdr_bits`` holds the QPSK decisions: bit 0 lane 0 I, bit 1
lane 0 Q, bit 2 lane 1 I, bit 3 lane 1 Q, with 1 for ``Y >= 0``.
``hdr_bits`` is valid only with ``hdr_valid``. The last header symbol on the
``tsym`` ports reaches ``hdr_last`` 6 cycles later.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_pl`` bits
     - Field
     - Reset
     - Meaning
   * - 2:0
     - ``kp``
     - 1
     - Proportional gain, as a right shift
   * - 5:3
     - ``ki``
     - 1
     - Integral gain, as a right shift
   * - 6
     - ``open``
     - 0
     - 1 opens the loop
   * - 15:7
     -
     - 0
     - Not used

``CFG_PL_RESET`` is 0x0009.

.. list-table::
   :header-rows: 1

   * - ``sts_pl`` bits
     - Meaning
   * - 3:0
     - Descriptors in the FIFO, 0 to 8
   * - 4
     - A descriptor was dropped because the FIFO was full
   * - 5
     - A block was dropped because the FIFO was empty at its ``tsym_sob``
       (outside the window after reset)
   * - 6
     - The window after reset, in which ``tsym`` beats are dropped, is open
   * - 7
     - 0
   * - 15:8
     - Bits 23:16 of the integrator's frequency ``I[31:8]``, registered as
       ``pl_freq`` is. Up to release 1.11 ``pl_freq[23:16]`` equals them
       while the loop neither coasts nor holds the pull flag, and from
       release 1.12 ``pl_freq`` gives the average instead

Bits 4 and 5 stay set until the next core reset.

Reset
~~~~~

The core reset clears the FIFO, the block control, the NCO, the loop filter,
``pl_freq``, ``pl_ref``, ``pl_blocks``, the status flags and the beat
control of every stage, and sets the profile copies to their reset values. It opens the window in which
``tsym`` beats are dropped. From release 1.7 it also sets ``first_bank``
and ``data_held``. The datapath registers (samples, table outputs,
products and ``dm_sym``) have no reset, and ``dm_sym`` and ``hdr_bits`` are
meaningful only with ``dm_valid`` and ``hdr_valid``. Every control output is
known in the first cycle after a reset of one cycle or more.

Model and verification
~~~~~~~~~~~~~~~~~~~~~~

``model/phase_loop.py`` holds the class ``PhaseLoop``, which models every
register of the unit. ``step()`` takes the inputs of one cycle
(``tsym_valid``, ``tsym_sob``, ``tsym_data``, ``desc_write``, ``desc_data``,
``prof_word``, ``prof_load``, and optionally ``cfg_pl`` and ``rst``) and
returns the outputs of that cycle, before the clock edge, as a dict with the
``dm_*``, ``hdr_*``, ``pl_freq``, ``pl_ref``, ``pl_blocks`` and ``sts_pl``
values. The class gives ``L_PL`` = 7, ``L_HDR`` = 6 and ``LOOP_LATENCY`` = 7.

``tests/unit/phase_loop/run.sh`` writes the cases into
``tests/cases/unit_phase_loop/`` from the model, builds the testbench in the
simulator and compares every output in every cycle, after the first 20 reset
cycles, against the model. It also checks ``sincos_rom`` at all 1024 indices.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Result
   * - ``track``
     - Four frames, QPSK to 256-QAM, a profile change every frame, 40
       degrees of phase and 2e-5 turn per symbol of frequency offset, noise
     - Equal to the model, no symbol error in any data block
   * - ``slip``
     - A 90-degree phase step at symbol 100 of a 16-QAM data block, then a
       256-QAM frame
     - The loop slips for the rest of that block (348 errors), the UW pulls
       it back (3 errors in the next block), none after
   * - ``latency``
     - Noise-free QPSK on the grid with one lane of beat 100 off the grid
     - 7 cycles, measured from ``dm_sym``
   * - ``reset``
     - A block in the window after reset, a block without descriptor, nine
       descriptors in a row, a reset in the middle of a block
     - Equal to the model, 9 blocks reach ``dm_sob`` and ``pl_blocks``
       counts exactly these, flags set and cleared
   * - ``open``
     - Loop opened through ``cfg_pl`` and closed in the middle of a pilot
     - Equal to the model
   * - ``extremes``
     - Full-scale random samples, ``gain`` 4095, ``step`` 1 and 4095,
       ``pd_shift`` 7, gains changing every 700 cycles
     - Equal to the model, ``dm_sym`` saturated at both ends

The model was also run at frequency offsets of 5e-5 to 4e-4 turn per symbol
with no symbol error. A four-state run of the same testbench showed no
unknown output after the initial reset. Not run at unit level: blocks with
gaps inside a block, ``LANES`` = 1, and a gate-level simulation.

The model holds the loop as release 1.7 does when ``PhaseLoop.HOLD_DATA`` is
set. The cases above are written with release 1.0's model and run on the
release RTL, so they do not reach the hold. The ECO copies run the restart
test of ``tests/unit/restart`` instead, in the four-state simulator. For
release 1.7 its three cases are written with the hold into
``tests/cases/unit_restart/release_1_7/``, and ``make eco4-units`` runs them
on ECO 4's copy.
