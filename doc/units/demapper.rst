Demapper
--------

The demapper (``u_dm``, module ``fde_dm``) turns every payload symbol of a
data block into ``2q`` soft bits, packs them into 80-bit words of sixteen
LLRs and sends the words to the decoder under credit flow control. It runs on
``clk_core``, takes one beat of two symbols per cycle from the phase loop and
sustains one word per cycle, which is the 256-QAM rate at two symbols per
cycle. The module ``fde_dm`` contains the pipeline control and the gain
stage, four ``dm_axis`` slices (lane 0 I and Q, lane 1 I and Q), the packer
``dm_packer``, the output FIFO ``dm_fifo`` and the credit counter
``dm_credit``. The ``llr`` port registers, the ``llr_credit`` input register
included, are placed in ``u_dm``.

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
   * - ``scan_en``
     - in
     - 1
     - Test enable of the FIFO row clock gates
   * - ``dm_valid``, ``dm_sob``
     - in
     - 1
     - A beat from the phase loop, and the first beat of a block
   * - ``dm_type``
     - in
     - 2
     - Block type of the beat (``block_type_t``)
   * - ``dm_first``
     - in
     - 1
     - First beat of the first data block of a frame
   * - ``dm_sym``
     - in
     - 48
     - Two symbols, lane ``l`` I in ``[24l+11:24l]`` and Q in
       ``[24l+23:24l+12]``, 12-bit signed grid samples
   * - ``dm_scale``
     - in
     - 8
     - The block's SNR as unsigned log2 in Q4.4 (16 LSB per octave)
   * - ``prof_word``, ``prof_load``
     - in
     - 32, 1
     - Profile word and its load strobe into the shadow copy
   * - ``cfg_dm``
     - in
     - 16
     - Not used by this unit
   * - ``sts_dm``
     - out
     - 16
     - ``llr_overflows``, the count of dropped words, saturating at 65535
   * - ``llr_valid``, ``llr_sof``, ``llr_data``
     - out
     - 1, 1, 80
     - LLR word port, as in the interface specification, section LLRs out
   * - ``llr_credit``
     - in
     - 1
     - Credit return from the decoder

All ``dm_*`` inputs come straight from phase-loop registers. A grid sample
``x`` stands for ``x / 64`` half-spacings of the profile's constellation, so
the constellation points are the odd multiples of 64 and the range is -32 to
almost +32 half-spacings.

Payload and profile binding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase loop sends every beat of every block. A beat counter restarts at 0
on each beat with ``dm_sob`` and stops at 255. A beat is demapped when
``dm_valid`` is high, ``dm_type`` is data (3) and its index is 0 to 223, so
a data block gives 224 demapped beats (448 symbols) and its unique word and
every pilot and header beat give nothing. The counter starts at 255 after a
reset, so no beat is demapped before the first ``dm_sob``. ``dm_sob``,
``dm_type`` and ``dm_first`` count only in a cycle with ``dm_valid``, while
``prof_load`` is taken in any cycle.

Only two fields of the profile word are used here: ``modulation`` (bits 1:0,
``q`` = ``modulation`` + 1 bits per axis) and ``llr_shift`` (bits 31:29). A
``prof_load`` pulse copies them into a shadow register. A beat with
``dm_valid`` and ``dm_first`` copies the shadow into the active register and
is itself demapped with the shadow value, and a ``prof_load`` in that same
cycle only reaches the shadow, so it takes effect at the next frame. From the
gain stage on, the modulation travels with each beat as two bits, so every
stage changes profile exactly when the first beat of the frame's first data
block reaches it and no wide net switches in one cycle. Both registers reset
to QPSK with ``llr_shift`` 0.

LLR arithmetic
~~~~~~~~~~~~~~

The demapper computes the max-log LLR of every label bit from the nearest
decision boundary of that bit. For a Gray-labelled axis of ``L = 2^q`` levels
and a sample ``u`` in half-spacings, the metric is folded once per bit:

.. math::

   t_0 = -u, \qquad
   t_1 = |u| - L/2, \qquad
   t_i = |t_{i-1}| - L/2^i \quad (i = 2 \ldots q-1).

With noise of variance ``N0`` per complex symbol, the max-log LLR of label
bit ``i`` (bit 0 is the most significant) is
``SNR * 3 / (2(M-1)) * 4 t_i`` in natural-log units. This equals the exact
max-log value wherever the nearest point on the sample's side of the boundary
is adjacent to the boundary, and is smaller in magnitude elsewhere, where the
LLR is large and usually saturated. A positive LLR favours a 0 bit, as the
specification defines.

The output unit is half a natural-log unit at ``llr_shift`` 0, and each step
of ``llr_shift`` halves the LLR. The output before rounding is therefore
``2^(E/16) t_i`` with the gain exponent in Q4.4 octaves

.. math::

   E = \mathrm{clamp}(s + K_q - 16\,\mathrm{llr\_shift},\; -112,\; 175),

where ``s`` is the block's ``dm_scale`` and ``K_q`` comes from the table below
(``round(16 log2(3/(2(M-1)))) + 48``, where 48 covers the factor 4 of the
metric and the two LSB per natural-log unit). The exponent splits into a
mantissa ``m = MANT[E mod 16]`` with ``MANT[f] = round(128 * 2^(f/16))`` and
a right shift ``r = 13 - floor(E / 16)``, which runs from 3 to 20.

.. list-table::
   :header-rows: 1

   * - Modulation
     - ``K_q``
   * - QPSK
     - 32
   * - 16-QAM
     - -5
   * - 64-QAM
     - -38
   * - 256-QAM
     - -71

.. list-table::
   :header-rows: 1

   * - ``f``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``MANT[f]``
     - 128
     - 134
     - 140
     - 146
     - 152
     - 159
     - 166
     - 173
     - 181
     - 189
     - 197
     - 206
     - 215
     - 225
     - 235
     - 245

For a 12-bit sample ``x`` the integer steps are exact and need 20-bit signed
values:

.. math::

   p = x \cdot m, \qquad a_0 = -p, \qquad
   a_1 = |p| - m \cdot 2^{q+5}, \qquad
   a_i = |a_{i-1}| - m \cdot 2^{q-i+6},

.. math::

   \mathrm{LLR}_i = \mathrm{clamp}\left(\left\lfloor
   \frac{a_i + 2^{r-1}}{2^r} \right\rfloor,\; -15,\; 15\right).

Rounding is half up, so -0.5 rounds to 0 and +0.5 to 1. The clamp of ``E``
changes no result. At ``E`` = 175 every nonzero ``a_i`` (a multiple of
``m``, so at least 128) gives at least 16 before saturation, and at
``E`` = -112 every ``|a_i|`` is below ``2^19`` and rounds to 0 with ``r`` = 20.

A block of scale 0 was equalized with no weights, after a core reset or a
re-acquisition and until the next bank swap. From release 1.7 every beat with
``dm_scale`` 0 is demapped at the exponent's floor, ``E`` = -112, whatever
the modulation and ``llr_shift``, so every LLR of the block is 0 for any
sample. The block still gives its full number of words, and ``llr_sof``
where it is due. Releases before 1.7 demap such a block with
``E = s + K_q - 16 llr_shift`` like any other. Its samples are zero, which
gives label bit 1 of each axis an LLR of -2 in 16-QAM with ``llr_shift`` 0,
-1 in 16-QAM with ``llr_shift`` 1 and -1 in 64-QAM with ``llr_shift`` 0.
Every other LLR of such a block rounds to 0.

As an example, 256-QAM at ``dm_scale`` 159 (30 dB) and ``llr_shift`` 0 gives
``E`` = 88, ``m`` = 181 and ``r`` = 8, so the gain is 45 LSB per
half-spacing and only samples within a third of a half-spacing of a bit's
boundary give an unsaturated LLR for that bit.

Word packing
~~~~~~~~~~~~

A demapped beat gives ``4q`` LLRs in this order: lane 0 I bits 0 to
``q-1``, lane 0 Q, lane 1 I, lane 1 Q. The packer appends them to the LLRs
left from earlier beats and sends a word as soon as sixteen are present, the
earliest in bits 4:0. A data block holds ``224 * 4q / 16`` words (56, 112,
168 or 224) and ends on a word boundary, so no word mixes two blocks. The
word that holds the first LLR of a beat with ``dm_first`` carries
``llr_sof``.

.. list-table::
   :header-rows: 1

   * - Modulation
     - LLRs per beat
     - Beats per word
     - Words per data block
   * - QPSK
     - 4
     - 4
     - 56
   * - 16-QAM
     - 8
     - 2
     - 112
   * - 64-QAM
     - 12
     - 3 words per 4 beats
     - 168
   * - 256-QAM
     - 16
     - 1
     - 224

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - ``dm_*`` at the inputs: beat index, profile select, gain exponent,
       mantissa and shift
   * - 1
     - Product ``p`` of each axis (12 by 8 bits)
   * - 2
     - ``a_0`` and ``a_1``
   * - 3
     - Round and saturate bits 0 and 1, fold ``a_2``
   * - 4
     - Round and saturate bit 2, fold ``a_3``
   * - 5
     - Round and saturate bit 3
   * - 6
     - Packer
   * - 7
     - Word at the FIFO input, written at the end of the cycle
   * - 8
     - Word read from the FIFO into the port registers
   * - 9
     - Word at ``llr_valid``, ``llr_sof``, ``llr_data``

The fixed latency ``L_DM`` is 9 cycles from the ``dm_*`` beat that completes
a word to that word at the ``llr`` ports, with the FIFO empty and the credit
counter above zero. The beat that completes a word is the last beat whose
LLRs it holds. Every fold has a stage of its own because two chained 20-bit
folds left no slack at the SS corner in a trial synthesis.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 64 words. The credit counter is 10 bits wide, so the decoder
must never hand out more than 1023 words of room. In every cycle ``n``, with
``F(n)`` the FIFO fill and ``C(n)`` the counter at the start of the cycle:

* A word is read when ``C(n) > 0`` and ``F(n) > 0``, and is at the ports in
  cycle ``n + 1``. A word written in cycle ``n`` can be read in cycle
  ``n + 1`` at the earliest. In every other cycle ``llr_valid``,
  ``llr_sof`` and ``llr_data`` are 0.
* A word from the packer is written when ``F(n) < 64``. When ``F(n)`` is 64
  the word is dropped, even if a word is read in the same cycle, and
  ``llr_overflows`` counts one up to 65535, where it stays.
* ``C(n+1) = C(n) + k(n) - read(n)``, where ``k(n)`` is 1 when ``llr_credit``
  was high and ``rst_core`` low in cycle ``n - 1``. A credit in the cycle a
  word leaves therefore keeps the counter as it is, and a credit sent in
  cycle ``n`` lets a waiting word appear at the ports in cycle ``n + 3`` at
  the earliest.

A 256-QAM data block sends 224 words on 224 consecutive cycles when credits
keep up, and with no credit the FIFO fills 64 cycles after the first word
reaches it. To sustain that rate the decoder must grant enough room to
cover its credit loop. When it returns the credit for a word seen at the
ports in cycle ``n`` in cycle ``n + d``, it needs at least ``d + 3`` words
of room.

Reset and the credit wait
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core`` clears the beat counter, the profile registers, every valid bit
of the pipeline, the packer, the FIFO, the credit counter, the ``llr_credit``
input register, the port registers and ``llr_overflows``. One cycle of reset
is enough for all of them. A word is lost when ``rst_core`` is high in any
cycle from its completing beat to 7 cycles after it, and so are the LLRs of
a word that the reset leaves incomplete. A credit is lost when ``rst_core``
is high in its cycle. A beat in the first cycle after the reset is taken
normally.

The decoder must send its first credit at least ``CREDIT_WAIT_MIN`` = 8 core
cycles after ``rst_core_n`` rises. Count the cycle in which ``rst_core_n``
rises as cycle 0. The block's reset synchronizer (section Reset
synchronizers) releases ``rst_core`` on the third or fourth core edge after
the rise, so ``rst_core`` is low from cycle 4 at the latest, and a
synchronizer one flip-flop deeper would release it by cycle 5. A credit is
counted when ``rst_core`` is low in the cycle in which ``llr_credit`` is
high. The decoder's own reset releases at cycle 0 at the earliest, so the two
releases differ by at most 5 cycles, and the wait of 8 leaves at least 3
cycles of margin. The unit vectors release ``rst_core`` in cycle 5 and send
the first credit in cycle 8.

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis of ``fde_dm`` alone, with the RVT and LVT SS libraries and
the flow's synthesis settings, gave these figures. The timing is the
synthesis estimate of the layout, not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells
     - 25,389
   * - Registers
     - 6,192
   * - Cells of ``dm_fifo`` alone
     - 18,490
   * - Clock 888.9 ps
     - met by the estimate
   * - Clock 780 ps
     - met by the estimate (25,488 cells)

The FIFO holds 5,184 bits in registers. With a load multiplexer, each bit
takes a flip-flop, the multiplexer and an inverter that feeds the
flip-flop's output back. Each row therefore has its own clock gate (the
``clock_gate`` wrapper, with ``scan_en`` on its test enable), so a row needs
neither the multiplexer nor the inverter. A trial synthesis of that form gave
8,119 cells for the FIFO and 14,989 for the unit, against 18,490 and 25,389
with load multiplexers.

Verification
~~~~~~~~~~~~

The model is ``model/demapper.py``. ``Demapper.step`` takes the ``dm_*``
inputs of one cycle and returns the words that the beat completes, and
``DemapperUnit.step`` takes ``rst_core`` and ``llr_credit`` as well and
returns the port outputs of the cycle. The testbench ``tb_demapper`` in
``tests/unit/demapper`` drives the RTL from vectors that the model writes
into ``tests/cases/unit_demapper`` and compares ``llr_valid``, ``llr_sof``,
``llr_data`` and ``sts_dm`` in every cycle. The vectors hold 25,707 cycles:

* frames of every modulation with a profile change at every frame boundary,
  ``dm_scale`` and ``llr_shift`` over their whole range, full-scale samples
  and gaps between blocks with random inputs, under a decoder that returns a
  credit for every word it consumes;
* a ``prof_load`` in the cycle of ``dm_first``;
* 256-QAM frames with a credit in every cycle, where every data block leaves
  on 224 consecutive cycles;
* a credit starvation of 3000 cycles in 256-QAM, which drops 753 words,
  followed by recovery;
* a decoder that consumes 3% of the cycles, so the counter often holds a
  single credit, with 176 reads in which a credit arrived as the last
  credit was spent;
* core resets of 64 cycles (with 52 words waiting in the FIFO) and of one
  cycle in mid-traffic, each followed by the decoder's 40 initial credits
  from exactly 8 cycles after the ``rst_core_n`` rise, with ``rst_core``
  released in cycle 5, a stray credit in the last reset cycle, and a data
  block or a profile load in the first cycle after the reset.

Release 1.7's vectors are in ``tests/cases/unit_demapper/release_1_7/``.
Its ``base`` set is the set above, written with the model of release 1.7, so
its blocks of scale 0 give zero words. A second set
(``scale_zero``, 17,052 cycles, 6,720 words) sends data blocks of scale 0 in
every modulation, with zero samples and with every 12-bit sample value,
directly before and after blocks of scale 1 and 255. It uses five profiles:
0x00510329 (16-QAM, ``llr_shift`` 0), 64-QAM, 256-QAM and QPSK with
``llr_shift`` 0, and 16-QAM with ``llr_shift`` 7. Every word of these blocks
must be 0. The vector writer stops without writing if a word of a block of
scale 0 is not 0, or if the same blocks without the rule give no nonzero
word.

After the vectors, ``tb_demapper`` runs 80,000 cycles of 256-QAM without
credits and requires ``llr_overflows`` to rise and stop at 65535. The second
testbench, ``tb_credit_wait``, puts the block's reset synchronizer
(``fde_rst``) in front of ``fde_dm``, delays the rise of ``rst_core_n`` at the
synchronizer by one cycle as a late resolution would, and sends five credits
from cycle 8, 4 and 3 after the rise. All five count at 8 and 4, and one is
lost at 3, as the section on the credit wait predicts.

The vector writer also checks that the signs of the LLRs give back the bits
that the frame model (``model/frames.py``) maps for every modulation, that
all 40 initial credits count after every reset, and that the starvation and
single-credit cases occur. ``tests/unit/demapper/run.sh`` runs everything in
the team simulator from an unknown start and in Verilator from a random
start, in about 15 seconds. To show that the checks can fail, it writes the
vectors with a credit wait of 4 cycles, which the vector writer must refuse,
and feeds both simulators a copy of the vectors with one flipped bit, which
the testbench must reject.

ECO 4's copy of ``tests/unit/demapper/run.sh`` writes both sets of release
1.7 and runs each in both simulators, with the short credit wait and the
corrupted word as before (``make eco4-units``). With release 1.7's
``fde_dm.sv`` all 13 checks pass. With release 1.6's ``fde_dm.sv`` in its
place, the ``base`` and ``scale_zero`` sets fail in both simulators, with 393
and 3,114 mismatching cycles, and ``make eco4-units-bad`` requires that
failure.

The netlist of the trial synthesis was proved equal to the RTL by the
equivalence checker for the multiplexer form. The clock-gated form passes
the same unit tests, and it runs inside ``fde_rx`` in the top-level
testbench.
