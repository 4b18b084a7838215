Header and profile
------------------

The header and profile unit (``u_hp``, module ``fde_hp``) reads the header of
every frame, checks its CRC, issues the profile word of the frame's data
blocks to the phase loop and the demapper, keeps the SNR history from which
it chooses the profile that the far end should send, and sends a profile
report. Its decode runs on ``clk_qtr``. The header capture registers, the
profile word register and ``prof_phase`` are on ``clk_core``. The profile table, the SNR
thresholds and the hysteresis are registers of the register file (``fde_regs``
in ``u_ring``), which the unit reads as plain buses.

.. list-table::
   :header-rows: 1

   * - Submodule
     - Clock
     - Job
   * - ``hp_capture``
     - clk_core
     - Header fields, running CRC register and the header-complete flag
   * - ``hp_crc16``
     - none
     - One beat (four bits) of the CRC register
   * - ``hp_decode``
     - clk_qtr
     - Check stage, profile in effect, counters, profile report
   * - ``hp_far_end``
     - clk_qtr
     - SNR history, its minimum and the far-end choice

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_qtr``
     - in
     - 1
     -
     - Core and quarter-rate clocks
   * - ``rst_core``, ``rst_qtr``
     - in
     - 1
     - own
     - Synchronized resets, active high
   * - ``half_phase``, ``qtr_phase``
     - in
     - 1
     - clk_core
     - Divider phases from ``u_clk``
   * - ``hdr_valid``, ``hdr_first``, ``hdr_last``
     - in
     - 1
     - clk_core
     - Header beat, its first and its last beat, from the phase loop
   * - ``hdr_bits``
     - in
     - 4
     - clk_core
     - QPSK decisions of the beat: lane 0 I, lane 0 Q, lane 1 I, lane 1 Q in
       bits 0 to 3, 1 for a positive axis
   * - ``frame_snr``, ``frame_snr_toggle``
     - in
     - 8, 1
     - clk_half
     - Frame SNR summary (log2 SNR, Q4.4) and its update toggle, from the
       weight unit
   * - ``prof_word``, ``prof_load``
     - out
     - 32, 1
     - clk_core
     - Profile word of the frame's data blocks and its one-cycle load strobe
   * - ``prof_valid``, ``prof_data``
     - out
     - 1, 16
     - clk_qtr
     - Profile report port registers
   * - ``prof_phase``
     - out
     - 1
     - clk_core
     - Port register, high in the core cycle before each clk_qtr edge
   * - ``profile_table``
     - in
     - 512
     - clk_core
     - ``PROFILE[p]`` in bits ``32p+31 : 32p``
   * - ``snr_thresholds``
     - in
     - 128
     - clk_core
     - Threshold of profile ``p`` in bits ``8p+7 : 8p``
   * - ``snr_hysteresis``
     - in
     - 8
     - clk_core
     - ``HP_CONFIG.hysteresis``
   * - ``hp_profile``, ``hp_far_end``
     - out
     - 4, 4
     - clk_qtr
     - Profile index in effect, far-end choice
   * - ``hp_crc_ok``, ``hp_sequence``
     - out
     - 1, 12
     - clk_qtr
     - CRC result of the last header, sequence number of the last good one
   * - ``hp_good_headers``, ``hp_crc_errors``
     - out
     - 16, 16
     - clk_qtr
     - Header counters
   * - ``hp_snr_latest``, ``hp_snr_min``
     - out
     - 8, 8
     - clk_qtr
     - Latest summary and history minimum

Header format
~~~~~~~~~~~~~

The header is 128 bits, ``H[0]`` to ``H[127]``, carried by the 64 QPSK
symbols 384 to 447 of the header block. Header symbol ``s`` carries
``H[2s]`` on I and ``H[2s+1]`` on Q, and a bit is 1 when its axis is
positive, which is the QPSK label of the specification. With two lanes,
header beat ``k`` (block beat ``192 + k``) carries ``H[4k]`` to ``H[4k+3]``
in ``hdr_bits[0]`` to ``hdr_bits[3]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``H[3:0]``
     - Profile index of the frame's data blocks, bit 0 least significant
   * - ``H[15:4]``
     - Frame sequence number, 12 bits, ``H[4]`` least significant
   * - ``H[111:16]``
     - Reserved, sent as 0, covered by the CRC, ignored by the receiver
   * - ``H[127:112]``
     - CRC: ``H[112+k]`` carries bit ``15-k`` of the CRC register

The CRC register ``C`` (16 bits) starts at 0xFFFF. For each bit ``b`` of
``H[0]`` to ``H[111]`` in that order, ``f = b XOR C[15]``, ``C`` shifts left
by one with a 0 into bit 0, and if ``f`` is 1 it is XORed with 0x1021 (the
polynomial x^16 + x^12 + x^5 + 1). There is no reflection and no final XOR.
The header is good when the same register, run over all 128 bits, ends at 0.

Decode pipeline
~~~~~~~~~~~~~~~

``hp_capture`` takes every ``hdr_valid`` beat from the beat with
``hdr_first`` to the beat with ``hdr_last``. It keeps the first four beats
(``H[15:0]``) in a field register and runs the CRC register over all 32
beats, four bits a beat, starting from 0xFFFF at the beat with
``hdr_first``. The beat with ``hdr_last`` sets the header-complete flag, and
these registers are then frozen until the next ``hdr_first``. Because the
CRC is accumulated as the beats arrive, no 128-bit buffer is needed.

At the first clk_qtr edge after the edge that wrote the last beat, the check
stage takes the CRC result (whether the CRC register is 0), the profile index and the
sequence number into clk_qtr registers. The capture registers can change one
core cycle before that edge, so this path is timed as one core period, with
no exception. The header-complete flag is cleared on the same edge.

On the core edge after that clk_qtr edge, a header with a good CRC loads
``PROFILE[index]`` from the profile table into ``prof_word``, and
``prof_load`` is high for the following core cycle. This path from the
quarter-rate check stage is a single core cycle. ``u_pl`` and ``u_dm`` copy
the word into their shadow copies on ``prof_load`` and switch to it at the
first beat of the frame's first data block. A header with a bad CRC gives no
``prof_load``, so the previous profile stays in effect.

At the next clk_qtr edge, the report stage updates the profile in effect, the
counters and the report. A good header sets ``hp_profile`` to its index and
``hp_sequence`` to its sequence number and increments ``hp_good_headers``
(wrapping at 16 bits). A bad header increments ``hp_crc_errors``, which
saturates at 65535. ``hp_crc_ok`` holds the result of the last header either
way.

Profile table
~~~~~~~~~~~~~

The profile table is 16 registers ``PROFILE[0]`` to ``PROFILE[15]`` in the
register map. Entry ``p`` resets to modulation ``p mod 4`` with ``gain`` =
round(65536 / d), ``step`` = d, and both shift fields 0. A shift of 0 is the
neutral setting of the phase detector and the demapper scale.

.. list-table::
   :header-rows: 1

   * - Index
     - Modulation
     - ``step``
     - ``gain``
     - Reset word
   * - 0, 4, 8, 12
     - QPSK
     - 724
     - 91
     - 0x00B5016C
   * - 1, 5, 9, 13
     - 16-QAM
     - 324
     - 202
     - 0x00510329
   * - 2, 6, 10, 14
     - 64-QAM
     - 158
     - 415
     - 0x0027867E
   * - 3, 7, 11, 15
     - 256-QAM
     - 79
     - 830
     - 0x0013CCFB

Far-end profile choice
~~~~~~~~~~~~~~~~~~~~~~

The weight unit writes one SNR summary per frame into ``frame_snr`` and
toggles ``frame_snr_toggle``. ``hp_far_end`` samples both at every clk_qtr
edge. When the toggle differs from its sampled copy, the summary is shifted
into an 8-entry history ``h[0]`` (newest) to ``h[7]``. After a core reset the
history holds 8 zeros and the sampled toggle is 0, so the choice stays at the
lowest profile until 8 summaries have arrived. The path from ``frame_snr`` is
timed as one clk_half period, because every clk_qtr edge is also a clk_half
edge.

With ``m`` the minimum of ``h[0]`` to ``h[7]``, ``T[p]`` the threshold of
profile ``p``, ``y`` the hysteresis and ``c`` the current choice, all
unsigned:

* ``up`` is the highest ``p`` with ``m >= T[p] + y`` (9-bit sum), or none,
* ``down`` is the highest ``p`` with ``m >= T[p]``, or 0,
* the next choice is ``up`` if ``up > c``, else ``c`` if ``m >= T[c]``,
  else ``down``.

So the choice rises only with ``y`` of margin and falls as soon as the
minimum drops below the threshold of the current choice. The pipeline has
four clk_qtr stages (history, minimum, comparisons, choice) and is evaluated
at every edge, so a threshold write takes effect within four quarter-rate
cycles. ``c`` resets to 0. The thresholds reset to 0, 64, 96 and 128 (0, 12,
18 and 24 dB) for profiles 0 to 3 and to 255 for profiles 4 to 15, which
only a summary of 255 with a hysteresis of 0 can reach. The hysteresis
resets to 8 (1.5 dB).

Profile report
~~~~~~~~~~~~~~

The report stage sends one report for every header, good or bad. It sets
``prof_valid`` for exactly one quarter-rate period, and ``prof_data`` keeps
the report until the next one. Both are clk_qtr port registers. Both are 0
after a core reset.

.. list-table::
   :header-rows: 1

   * - ``prof_data`` bits
     - Field
   * - 3:0
     - Profile index in effect for this frame's data blocks: the header's
       index if its CRC is good, else the previous profile. Until the first
       good header after a core reset, the data blocks use the reset
       profile (QPSK, ``step`` 724, ``gain`` 91, both shifts 0), whatever
       ``PROFILE[0]`` holds, and this field reads 0.
   * - 7:4
     - Far-end choice, as it stood before the report edge
   * - 8
     - 1 if the CRC is good
   * - 15:9
     - Bits 6:0 of the header's sequence number as received (``H[10:4]``)

The far-end choice includes every summary whose ``frame_snr_toggle`` changed
16 or more core cycles before the cycle of ``hdr_last``, and none that
changed fewer than 8 cycles before it.

``prof_phase`` is a clk_core register that is high in the core cycle before
each clk_qtr edge. Two flip-flops make it from ``half_phase`` and
``qtr_phase``: the first is set in the cycle after ``half_phase`` is high
without ``qtr_phase``, and ``prof_phase`` follows it one cycle later. It is
0 during the core reset and is high in the cycle before the first clk_qtr
edge after it. Its output path is timed as one core period, and
``prof_valid`` and ``prof_data`` keep the 45% quarter-rate budget.

Latency
~~~~~~~

Let ``T`` be the core cycle with ``hdr_last``. The capture registers take the
last beat at the end of cycle ``T``. The first clk_qtr edge after that ends
cycle ``T + w``, with ``w`` from 1 to 4 depending on the divider phase. The
core edge at the end of cycle ``T + w + 1`` loads ``prof_word``, so
``prof_load`` is high in cycle ``T + w + 2``, which is 3 to 6 core cycles
after ``hdr_last``. The phase loop and the demapper load their shadow copies
at the end of that cycle, and from then on the new profile is in effect.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Last header symbol on ``tsym`` to ``hdr_last`` (phase loop section)
     - 6
   * - ``hdr_last`` to the cycle that ends with the first clk_qtr edge
     - 1 to 4
   * - Cycle whose end loads ``prof_word``
     - 1
   * - ``prof_load`` cycle, whose end loads the shadow copies
     - 1
   * - First cycle with the new profile in every shadow copy
     - 1
   * - Total
     - 10 to 13

The plan allowed 24 cycles with three quarter-rate cycles for decode, CRC
and table. Here the CRC is accumulated on clk_core while the header arrives,
and the table lookup sits in the single-cycle quarter-to-core path, so the
decode needs no quarter-rate cycle of its own. The worst case of 13 cycles
is 15 inside the 28-cycle bound of the specification. The phase loop needs
``prof_load`` no later than 30 cycles after ``hdr_last``, which 6 cycles
meet with room to spare.

At the ports, the new profile is taken to be in effect in the core cycle
before ``prof_valid`` rises for that header, because the report is sent after
the shadow copies are loaded. A latency measured this way can only overstate
the table's figure. The bench run ``test=latency`` measures 11 to 14 cycles
over the four divider phases (12, 11, 14 and 13 in phases 0 to 3), one more
than the table in each phase.

Reset
~~~~~

The core reset clears the header-complete flag, the check and report stages,
``prof_word`` (to 0), ``prof_load``, ``prof_valid``, ``prof_data``, the
profile in effect (to 0), the counters, the SNR history and the far-end
choice. Header beats are ignored while ``rst_core`` is high, and a header cut
by the reset is never decoded, because ``hdr_first`` must come again. The
ring reset does not touch the unit.

Verification
~~~~~~~~~~~~

``tests/unit/header_ring/run.sh`` runs the unit testbenches in the team
simulator and in Verilator in about 20 seconds. ``tb_header`` connects
``fde_hp`` to ``fde_clk``, ``fde_rst`` and ``fde_ring`` and plays 48 headers
that the model (``model/header_profile.py``) writes into
``tests/cases/unit_header_ring``: good and bad CRCs, reserved bits set,
random profile indices, and an SNR history that moves the far-end choice
through profiles 0 to 5 after register writes to a profile entry, the
thresholds of profiles 4 to 7 and the hysteresis. The last header beat falls
in each of the four divider phases. The testbench checks the cycle and word
of every ``prof_load`` (``T + w + 2``), that a bad CRC gives none, every
report as a clk_core receiver samples it with ``prof_phase``, and the status
registers read through the ring. A header is then cut by a core reset of
the minimum length, and the next header must be decoded with the reset
register values and give one report. It also checks ``half_phase``,
``qtr_phase``, ``prof_phase`` and the divided clock edges in every core
cycle, and that the gates are open in the core reset and in test mode.
Both simulators pass, and the testbench fails on a corrupted expected
report and on dividers that stay shut in reset. A trial synthesis of
``fde_hp`` alone at the SS corner gave 1,687 cells, 264 of them registers.

Not run yet: the unit inside ``fde_rx``, a gate-level simulation and a
timing run with the block's constraints.
