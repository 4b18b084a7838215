Gallarate-FDE specification
===========================

Gallarate-FDE (``fde_rx``) is the receive equalizer and demapper of one carrier
of an E-band backhaul modem. It sits between the transform engine and the LDPC
decoder. It takes frequency bins from the transform engine, multiplies each bin
by its MMSE weight, sends the equalized bins back through the inverse
transform, tracks the carrier phase on the returning time-domain symbols, and
turns every data symbol into 5-bit soft bits for the decoder. The modem chip
carries two copies, one per carrier.

The block runs on a 1.125 GHz core clock (``clk_core``) and on two clocks that
it divides from it, ``clk_half`` (562.5 MHz) and ``clk_qtr`` (281.25 MHz). A
separate 100 MHz clock (``clk_ring``) runs the register ring. It is built in
ASAP7 and closed at the SS corner (0.63 V, 100 C) with OCV, with hold also met
at FF.

Ports, registers and the ring protocol are given in the interface
specification. This document gives the function, the pipelines, the clocks and
the floorplan.

Frame and block format
----------------------

A block is 512 symbols. With ``LANES`` = 2, one block takes 256 core cycles
(beats), and beat ``b`` of a block carries bin (or time-domain symbol) ``2b`` on
lane 0 and ``2b+1`` on lane 1. The beats of one block arrive on consecutive
cycles. Blocks may follow each other directly or with idle cycles between them.

The last 64 symbols of every block (beats 224 to 255) are the unique word
(UW), which is also the guard interval. A frame is:

.. list-table::
   :header-rows: 1

   * - Block in frame
     - Type
     - Content
   * - 0
     - pilot A
     - 512-symbol Chu sequence
   * - 1
     - pilot B
     - the same Chu sequence
   * - 2
     - header
     - QPSK filler (symbols 0 to 383), 64-symbol QPSK header (384 to 447), UW
   * - 3 and on
     - data
     - 448 payload symbols of the frame's profile, UW

The first beat of pilot A carries ``fbin_sof``. The number of data blocks is
not signalled, because the next ``fbin_sof`` ends the frame. The pilot is the
Chu sequence of root 1,

.. math::

   x[n] = e^{j 2\pi p_t[n] / 1024}, \quad p_t[n] = n^2 \bmod 1024,

and the UW is its last 64 symbols, so every block, the pilots included, is
cyclic over its guard interval. With the transform engine's unitary transform,
the pilot bins are

.. math::

   P[k] = e^{j 2\pi p_f[k] / 1024}, \quad p_f[k] = (128 - k^2) \bmod 1024,

so both the pilot bins and the UW symbols have a 10-bit phase index that an
integer accumulator produces exactly, and no table of the pilot is stored.

Signal scales
-------------

The transform engine and its AGC deliver pilot bins with a nominal magnitude
of 256 LSB through a unity channel (``fbin`` carries 12-bit signed I and Q).
The equalizer scales its output so that a constellation of unit mean energy
has an RMS of 1024 LSB at ``eqbin`` (14-bit I and Q). The inverse transform is
unitary, so the time-domain symbols at ``tsym`` keep that scale.

Constellations and bit labels
-----------------------------

An M-QAM symbol carries ``2q`` bits (q = 1, 2, 3, 4 for QPSK, 16, 64 and
256-QAM). Each axis has ``L = 2^q`` levels. Level index ``i`` (0 to L-1) has
the amplitude ``(2i - L + 1) d``, and its label is the Gray code
``i ^ (i >> 1)`` of q bits, most significant bit first. The first q bits of a
symbol are the I label and the last q bits the Q label. The grid half-spacing
at the ``tsym`` scale is

.. math::

   d = 1024 \sqrt{3 / (2(M-1))},

which is 724, 324, 158 and 79 LSB (rounded) for QPSK, 16, 64 and 256-QAM.

An LLR is ``ln(P(b=0) / P(b=1))``, so a positive LLR favours a 0 bit. LLRs are
5-bit two's complement numbers and saturate at -15 and +15.

Profiles
--------

A profile is a 32-bit word from a 16-entry profile table in the register
space. The header of each frame names the profile of that frame's data blocks
by its 4-bit index.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``modulation``
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - 13:2
     - ``gain``
     - round(65536 / d): scales a derotated symbol from ``tsym`` LSB to the
       demapper grid
   * - 25:14
     - ``step``
     - d in ``tsym`` LSB: the slicer's grid half-spacing
   * - 28:26
     - ``pd_shift``
     - phase-detector gain, as a right shift
   * - 31:29
     - ``llr_shift``
     - demapper scale adjustment, as a right shift

The reset values of the table and the meaning of the two shift fields are
given with the phase loop and the demapper below.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Job
   * - Equalizer
     - ``u_eq``
     - clk_core
     - Port registers for ``fbin`` and ``eqbin``, complex multiply of each bin
       by the active weight, block position and type, bank swap, descriptor
       write
   * - Weight unit
     - ``u_wu``
     - clk_half
     - Pilot capture, phase referencing, estimate update, per-bin noise and
       SNR, MMSE weight with a pipelined reciprocal, shadow bank writes,
       bank SNR scale, per-frame SNR summary
   * - Phase loop
     - ``u_pl``
     - clk_core
     - ``tsym`` port registers, derotator per lane, slicer per lane, phase
       detector over both lanes, second-order loop filter, NCO with two
       phases per cycle, profile gain
   * - Demapper
     - ``u_dm``
     - clk_core
     - Max-log LLRs scaled by the bank's SNR, packer into 80-bit words,
       output FIFO and credit counter
   * - Header and profile
     - ``u_hp``
     - clk_qtr
     - Header capture buffer (core side), header decode and CRC, profile
       table, far-end profile choice, profile report
   * - Register ring
     - ``u_ring``
     - clk_ring
     - Ring node, configuration and status registers, handshake into the
       core domain
   * - Clocks and resets
     - ``u_clk``, ``u_rst``
     - all
     - Clock-gate dividers with scan bypass, reset synchronizers

The frequency path runs from ``fbin`` through ``u_eq`` to ``eqbin``. The
transform engine returns each block through ``tsym`` in order, which feeds
``u_pl``, then ``u_dm``, then ``llr``. A descriptor FIFO (block type, bank and
SNR scale) is written when a block leaves through ``eqbin`` and read when the
same block returns through ``tsym``. The weight unit takes pilot bins from the
``fbin`` port registers and writes the shadow weight bank, so the equalizer
never waits for it.

.. include:: units/equalizer_weights.rst

.. include:: units/phase_loop.rst

.. include:: units/demapper.rst

.. include:: units/header_profile.rst

.. include:: units/ring_clocks_resets.rst

Memories
--------

All eight SRAMs are single-port ASAP7 fakeram macros on ``clk_core``, each
behind a wrapper (``sram_256x34``, ``sram_256x32``, ``sram_256x64``). Their
Liberty has a typical view only, so every timing and power figure that rests
on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
     - Access
   * - ``u_est_even``, ``u_est_odd``
     - fakeram7_256x34
     - Channel estimate, 17+17 bits, one bin a word
     - Read in the first and written in the second core cycle of a half-rate
       cycle
   * - ``u_wgt_even_a``, ``u_wgt_even_b``, ``u_wgt_odd_a``, ``u_wgt_odd_b``
     - fakeram7_256x32
     - MMSE weight, 16+16 bits
     - Active bank read every core cycle by its lane, shadow bank written once
       per half-rate cycle
   * - ``u_snr_even``, ``u_snr_odd``
     - fakeram_256x64
     - Eight frames of 8-bit SNR per bin
     - Read and written like the estimates

No memory has two requesters in one cycle. The bank select of a weight pair
changes only between blocks, so the read and write ports of a bank never
meet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func
     - In shift
   * - clk_core
     - port ``clk_core``
     - 888.889 ps
     - port ``clk_core`` at 10 ns
   * - clk_half
     - clock gate on clk_core, open every second cycle
     - 1777.778 ps, high for half a core period
     - gate forced open by ``test_mode``
   * - clk_qtr
     - clock gate on clk_core, open every fourth cycle
     - 3555.556 ps, high for half a core period
     - gate forced open by ``test_mode``
   * - clk_ring
     - port ``clk_ring``
     - 10 ns, asynchronous
     - 10 ns, own scan chain

A two-bit counter on clk_core (``div_count``) drives the two divider gates.
The half-rate gate opens when the counter's low bit was 1 in the cycle before,
and the quarter-rate gate when the counter was 3, so every divided edge is a
core edge. Core logic sees the counter as ``half_phase`` (1 in the core cycle
that ends with a clk_half edge) and ``qtr_phase`` (1 in the core cycle that
ends with a clk_qtr edge). The synchronized core reset holds the counter at 0.

The data at the ports does not depend on the divider count at which a stream
starts. Only the cycle of each profile report moves with it. The reasons are
these:

* The weight unit samples ``pl_freq``, ``pl_ref`` and ``pl_blocks`` on every
  clk_core edge, and takes the rotation phase of a pilot block in a clk_core
  register at the block's first beat. Every pilot is therefore rotated by
  the NCO phase of a fixed core cycle of its own block, whatever the count.
* The holding register takes each pilot pair at the next clk_half edge, so
  the half-rate pipeline of a pilot, and the end of its refresh, move by one
  core cycle against the block with the low bit of the count. The end of a
  refresh reaches the equalizer 221 core cycles (count 0 at line 0) or 222
  (count 1) before the bank swap at the next data block, measured with a
  probe in the RTL on the ``workload`` and ``cfo`` cases, so the swap falls
  on the same block.
* A header's ``prof_load`` comes 3 to 6 cycles after ``hdr_last`` (header
  latency in the header and profile section), always before the first beat
  of the next block reaches the phase loop.

The reference model takes the divider count of its schedule's line 0 as an
input and uses it only to place ``prof_load``. Its phase check and the bench
runs of the cases in both clk_half phases show the same ``eqbin``, ``llr``
and report streams.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Timing and reason
   * - Pilot bins, core to half
     - The selected pair is registered when it arrives and copied into a
       holding register only on the core edge that coincides with a clk_half
       edge
     - Multicycle 2 setup, 1 hold: the holding register changes only at
       clk_half edges, so it is still for the two core cycles of one
       half-rate cycle
   * - Weight, estimate and SNR writes, half to core macros
     - Address and data launched on clk_half, write enable made on clk_core
       in the second core cycle of the half-rate cycle
     - Multicycle 2 setup, 1 hold on address and data, because they are
       launched at a clk_half edge and sampled by the macro at the next
       clk_half edge; single cycle on the enable
   * - Header buffer, core to quarter
     - Buffer frozen from the last header symbol, copied into a clk_qtr
       register at the first quarter-rate edge
     - Single core period, no exception, because that edge can come one core
       cycle after the last write
   * - Profile word, quarter to core
     - Captured on the core edge after the quarter-rate edge
     - Single cycle
   * - SNR summary, half to quarter
     - Written once per frame and held for the whole frame
     - One clk_half period, no exception, because every clk_qtr edge is also
       a clk_half edge
   * - Phase reference, core to half
     - ``u_wu`` registers ``pl_freq``, ``pl_ref`` and ``pl_blocks`` on
       clk_core in every cycle and extrapolates the block phase on clk_core
       at each block start. The rounded 10-bit phase crosses only as a field
       of the pilot holding register
     - Under the holding register's multicycle 2 setup, 1 hold. The three
       loop signals are core-to-core paths with no exception
   * - Ring to core and back
     - Four-phase level request and acknowledge through ``sync_2ff``, data
       held while the request is high
     - set_max_delay with set_false_path -hold

Every multicycle path has an assertion in the testbench or a proof that its
source holds still for the cycles claimed.

Resets
------

There are two reset inputs, ``rst_core_n`` and ``rst_ring_n``, both active
low. Each passes a reset synchronizer in its own domain, and every flip-flop
uses a synchronous reset. The synchronized core reset stops and clears the
divider counter and is retimed into clk_half and clk_qtr, so the core reset
covers the three synchronous domains. The resets' minimum lengths, their
effect on each port and the ring handshake rules are given with the ring and
resets below and in the interface specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``test_mode`` 0, ``scan_en`` 0
     - clk_core, clk_half, clk_qtr, clk_ring
   * - shift
     - ``test_mode`` 1, and ``scan_en`` 1 in releases 1.0 to 1.6
     - clk_core at 10 ns with the divider gates open, clk_ring at 10 ns

Scan uses eight chains. Chains 0 to 6 hold the core, half and quarter
flip-flops, and chain 7 the ring flip-flops, so no chain crosses clk_ring. No
chain ends on a synchronizer's first stage. Functional clock gates take
``scan_en`` on their test enable.

Because releases 1.0 to 1.6 hold ``scan_en`` at a constant in both sign-off
modes, none of them times it. Release 1.7's shift mode leaves it free and
times it as an input (section Release 1.7, Scan enable in the shift mode).

Sizes and margins
-----------------

The lane count is set in the package (``LANES``). The first synthesis of the
whole block at ``LANES`` = 2 gave 56,325 cells (run ``trial-synthesis`` in
the run records), near the planned 50,000, so ``LANES`` stays at 2. One lane
would also miss the stated throughput of two symbols per core cycle. The
demapper's output FIFO, which the plan did not count, takes about 8,000 of
these cells even with a clock gate for each row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Core outline
     - 192.456 x 120.150 um
     - 8,708 um2 of cells and 3,559 um2 of macros at 53%, width
       ``sqrt(1.6 A / 0.53)``, snapped to rows and sites
   * - North-edge pins
     - 250 at 0.72 um
     - ``fbin``, ``eqbin``, ``tsym`` and ``llr`` take 180 um of the
       192 um edge
   * - Port paths inside the block
     - 533 ps (444 ps for LLRs, 1956 ps for the profile report)
     - 60% of the core period (50% for LLRs, 55% of the quarter-rate
       period), from the mean clock arrival
   * - Setup uncertainty
     - 26.7, 53.3, 106.7 and 300 ps
     - 3% of the clk_core, clk_half, clk_qtr and clk_ring periods
   * - Phase loop
     - 7 cycles
     - detector 2, filter 1, NCO 1, table 1, derotator 2, against 9
   * - Header to profile
     - 10 to 13 cycles
     - phase loop 6, quarter-rate edge 1 to 4, capture 1, load 1, copy 1,
       against 28 (header section)
   * - Descriptor FIFO
     - 8 entries
     - a 1024-cycle round trip holds at most 5 blocks of 256 beats
   * - Output FIFO and credits
     - 64 words, 10-bit counter
     - one word per cycle at 256-QAM (demapper section)
   * - Core reset
     - 64 core cycles
     - synchronizer, two quarter-rate cycles and a ring handshake round
       trip (ring section)
   * - Ring reset
     - 4 ring cycles
     - ring section

Floorplan
---------

The core is a 1.6:1 rectangle with its long edge to the north, at the
outline given under RTL freeze. The eight macros stand in one row along the
south edge, from the west corner of the core: the SNR pair, the estimate pair
and then the two pairs of weight banks. A fakeram has all its pins on one long
edge, on M4. The west macro of each pair is therefore mirrored, so that both
pin edges face the channel between them, and neighbouring pairs abut back to
back. Every macro spans y = 1.1 to 43.1 um.

.. list-table::
   :header-rows: 1

   * - Pair
     - West macro, mirrored (x, um)
     - Channel (x, um)
     - East macro (x, um)
   * - ``u_snr_even``, ``u_snr_odd``
     - 1.1 to 17.8
     - 17.8 to 28.6
     - 28.6 to 45.3
   * - ``u_est_even``, ``u_est_odd``
     - 45.3 to 54.2
     - 54.2 to 65.1
     - 65.1 to 74.0
   * - ``u_wgt_even_a``, ``u_wgt_even_b``
     - 74.0 to 82.4
     - 82.4 to 93.2
     - 93.2 to 101.5
   * - ``u_wgt_odd_a``, ``u_wgt_odd_b``
     - 101.5 to 109.9
     - 109.9 to 120.7
     - 120.7 to 129.1

The wide interfaces take the north edge from west to east in data-flow order.
The south edge east of the macro row starts with the clock pins and then holds
the profile report, the ring, and the resets, test and scan ports, which reach
the south-east corner. Positions are measured from the west edge of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``fbin``
     - north
     - 3.1 to 39.1
   * - ``eqbin``
     - north
     - 41.1 to 82.1
   * - ``tsym``
     - north
     - 84.1 to 125.1
   * - ``llr``
     - north
     - 127.2 to 186.2
   * - ``clk_core``
     - south
     - 131.1
   * - ``prof_*``
     - south
     - 133.1 to 150.2
   * - ``ring_*``
     - south
     - 151.2 to 168.3
   * - resets, ``test_mode``, ``scan_*``
     - south
     - 169.4 to 188.5

The floorplan fixes only the outline, the macros and the pins. The units are
placed by timing-driven global placement without regions or guides, so each
lands where its pins, its macros and the units it talks to pull it. The plan
put the units along the data flow: the equalizer lanes in the north-west under
``fbin`` and ``eqbin`` with the weight banks south of them, the weight unit
between the estimate and SNR macros and the equalizer, the phase loop and the
demapper in the north-east under ``tsym`` and ``llr``, the header and profile
unit in the south-east near its report pins, and the ring node in the
south-east corner. Note that the macro order puts the SNR and estimate macros,
not the weight banks, under ``fbin`` and ``eqbin``. The weight banks lie under
the east end of ``eqbin`` and under ``tsym``.

.. figure:: floorplan.png
   :width: 100%

   The final layout of run ``clean-rebuild`` by unit, drawn by ``make
   picture-units``.

The table gives where the units landed in the final layout of run
``clean-rebuild``, as ``make picture-units`` measures it. The centroid is
weighted by cell area, and the ranges hold the middle 90% of a unit's cells in
x and in y. Registers, clock gates and macros carry their unit in their names.
Logic gates and the buffers added by repair have plain names, and each is
counted with the unit of the cells it feeds, nearest first and by majority.
Cells that drive a clock net are counted with the clock logic. The port
buffers, the scan enable tree and 153 cells that feed no unit (1,156 cells,
103 um2) are left out. With them the rows add up to the 10,610 um2 of cell
area in the run table. The same script on the placed layout before the clock
tree gives every centroid within 2 um of these.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned place
     - Cells, area
     - Centroid x, y (um)
     - Middle 90% in x, in y (um)
     - Where it landed
   * - ``u_eq``
     - north-west, under ``fbin`` and ``eqbin``
     - 6,777, 932 um2
     - 73.9, 58.7
     - 38.4 to 94.9, 10.9 to 113.0
     - Ports as planned, lanes in the centre between ``eqbin`` and the weight
       banks
   * - ``u_wu``
     - between its macros and the equalizer
     - 23,931, 3,243 um2
     - 41.7, 70.3
     - 6.8 to 84.3, 21.2 to 109.5
     - The west of the die, from its macros to the north edge
   * - ``u_pl``
     - north-east, under ``tsym``
     - 12,305, 1,639 um2
     - 110.3, 92.4
     - 82.9 to 135.5, 66.3 to 117.9
     - As planned
   * - ``u_dm``
     - north-east, under ``llr``
     - 20,407, 3,679 um2
     - 166.3, 64.8
     - 143.0 to 189.0, 7.7 to 114.3
     - Under ``llr``, and down to the south edge
   * - ``u_hp``
     - south-east, near ``prof_*``
     - 1,690, 246 um2
     - 117.1, 41.6
     - 98.9 to 135.9, 18.5 to 64.1
     - South of the centre, 16 to 33 um west of its pins
   * - ``u_ring``
     - south-east corner
     - 3,829, 613 um2
     - 127.5, 40.0
     - 110.8 to 141.7, 9.0 to 59.5
     - Ring node near the south edge, register file beside ``u_hp``
   * - ``u_clk``, ``u_rst`` and the clock tree
     - divider gates at the root, near the die centre
     - 822, 155 um2
     - 136.9, 69.7
     - 33.2 to 183.3, 13.4 to 113.3
     - Each divider gate among its own registers

The equalizer's port registers are where the plan put them. The ``fbin``
registers are centred at 25.6, 117.3 and the ``eqbin`` registers at 62.2,
103.9. The lanes, however, read the active weight bank in every core cycle,
and the read data is registered beside each macro (at 84.5, 6.8 in the even
channel and 111.6, 8.0 in the odd channel). Because the weight banks are the
east half of the macro row, the lanes are pulled south-east, away from
``fbin``. The even lane's registers are centred at 65.4, 78.8, and the odd
lane's at 86.4, 38.9, in the channel of the even weight pair near the top of
the macro row.

The weight unit takes 31% of the cell area. It reads and writes its four
macros at the west end of the row and takes the pilot bins from the ``fbin``
port registers in the north-west corner, so it fills the west of the die from
the macros to the north edge and wraps round the equalizer on the west. Its
writes into the weight banks, once per half-rate cycle under a multicycle of
2, pull less than the equalizer's reads in every core cycle, so the equalizer
and not the weight unit sits next to the weight banks.

The phase loop landed as planned, under ``tsym`` from the north edge down to
the die centre. The demapper takes 35% of the cell area, mostly for the output
FIFO (5,283 registers centred at 167.3, 77.9), which the plan did not count
(see Sizes and margins). Its 3,679 um2 fill the 6,070 um2 of core east of
x = 143 um at 61%, about the utilization of the whole final layout, so the
demapper reaches from the ``llr`` pins to the south edge and takes the
south-east corner that the plan gave to the header unit and the ring node.

The header and profile unit is the smallest unit. Its report leaves through 18
pins, but most of its nets go to other units. It reads the 16-word profile
table and the SNR thresholds in the ring's register file, takes the header
symbols from the phase loop and the SNR summary from the weight unit, and its
profile word (registers centred at 126.5, 55.1) feeds the phase loop's gain
and slicer and the demapper's scale. It lands among these partners at the east
end of the macro row, 16 to 33 um west of the ``prof_*`` pins.

Only 174 of the ring's 986 registers form the ring node (``u_ring.u_node``),
which is centred at 136.5, 13.7, near the south edge and 15 to 32 um west of
the ``ring_*`` pins. The other 720 are the register file (``u_ring.u_regs``),
mostly the profile table and the SNR thresholds that the header unit reads.
They sit beside the header unit at 124.5, 47.5, so the ring's centroid lies
between the header unit and the ring pins and not in the corner.

``clk_core`` enters on the south edge at x = 131.1 um, 2 um east of the
macro row. The clock tree stage places both divider gates at the die centre
(97.3, 61.2) before it builds the tree, but the tree builder treats them as
clock gates inside the ``clk_core`` tree and moves each to the middle of the
registers below it. The clk_half gate stands at 40.6, 65.7 in the weight unit,
with its 2,611 registers centred at 40.5, 65.7. The clk_qtr gate stands at
112.6, 36.6 beside the header unit, with its 193 registers centred at 112.1,
37.7. The root of each divided branch is therefore near its own registers and
not at the die centre. The skew and edge-alignment targets are met with the
gates in these places (``make check-clocks`` in run ``clean-rebuild``).

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The outline that
53% starting utilization gave is fixed with it, and the sign-off
configuration holds the layout to it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 194.616 um
     - 122.310 um
     - 23,803 um2
   * - Core
     - 192.456 um
     - 120.150 um
     - 23,124 um2

A later change to the RTL needs a reason from a report, a review finding or a
failing test, and its commit names that reason.

``fde_rx`` is hardened as one flat level. Its sign-off timing is therefore
also its flat timing, and no separate flat analysis across a hierarchy is
needed.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0. It
makes the receiver recover from a carrier phase jump of a quarter or a half
turn inside a pilot block, which release 1.0 does only in part: even at
64-QAM, symbol errors can remain in the frames after the jump. In the
``slip`` case's frames at 256-QAM and 44 dB, release 1.0 leaves 2, 4 and 12
symbol errors in the frame after a quarter turn at symbol 200 of pilot B
(three seeds), and it recovers from 22 of the 60 jumps of
``model/check_slip.py --variants --qam256`` (ten places, quarter and half
turns, three seeds). Release 1.1 recovers from all 60 within the frame of
the jump.

Two faults had to be removed, one in each unit:

* A jump inside a pilot leaves about 20 bins on each side of the band's two
  phase boundaries with a mix of both phases, which the weight unit smooths
  into their estimates. The weight unit now rejects an observation that lies
  more than a quarter (or a half) of the estimate's size from it after the
  quarter turn, with an allowance for the rounding of its coarse values. A rejected observation changes neither the estimate nor the
  SNR history, so its bin keeps the weight of its previous refresh (unit
  document, section Outlier observations).
* Pulling a slip back kicks the phase loop's integrator, and the weight unit
  extrapolates the kick into the next pilot field. After a half turn the new
  bank was turned by about 17 degrees. The integrator now takes the error of
  a known symbol only up to 32 in each lane (unit document, section Loop filter and NCO
  frequency). In the ``slip`` case's frames at 256-QAM, the largest
  excursion of ``pl_freq`` after a jump in a data block falls from 281 to 33
  for a quarter turn and from 508 to 54 for a half turn.

Threshold
~~~~~~~~~

The test compares the coarse L1 distance ``D`` of the turned observation
from the stored estimate with the estimate's coarse L1 size ``A``. These
figures of the model set the threshold:

.. list-table::
   :header-rows: 1

   * - Condition
     - Largest ``D / A``
   * - Every observation of the top-level cases without a jump (38 to 44 dB,
       up to 10 echoes at -20 dB, 10 kHz)
     - 0.16 (``workload``)
   * - 256-QAM at 20 kHz, the largest offset at which the ``cfo`` case is
       free of symbol errors, before the integrator settles (``qam256_cfo``)
     - 0.19
   * - The mixed bins of a jump inside a pilot (``pilot_b_jump``)
     - 0.83

The estimate bound of -35 dB is a deviation of 0.018 of the estimate, and
noise at 38 dB adds about 0.013 to each bin, so the first two rows are set by
the extrapolated reference of each pilot field and not by noise. A threshold
of a quarter (``t`` = 2) leaves a margin of 1.3 over the worst of them, and
the allowance of 2 for the coarse rounding keeps faded bins, whose ``A`` is
small, from failing it on rounding alone. An observation below the threshold
enters the estimate at a quarter of its deviation (``a`` = 2), which keeps a
mixed bin that passes the test within about 0.09 of the channel after its
frame, in a few bins, which 256-QAM takes. At a lower SNR the noise alone
reaches a quarter, so the shift follows the SNR of the latest frame ``S``:
``t`` = 1 from 96, which flat QPSK reaches at about 17 to 18 dB, and no test
below it.

The model measures the following (``model/check_jumps.py``,
``model/check_slip.py --variants --qam256``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Jumps recovered within their frame, 256-QAM at 44 dB
     - 60 of 60 (release 1.0: 22 of 60)
   * - Jumps recovered within their frame, 64-QAM at 38 dB
     - 60 of 60
   * - Observations rejected by a quarter turn at symbol 200 of a pilot
     - 38 to 42 of 256
   * - Observations rejected by a half turn at symbol 200 of a pilot
     - 58 to 60 of 256
   * - False alarms without a jump: QPSK at 12, 18, 24 and 30 dB, 256-QAM at
       10, 15 and 20 kHz, 256-QAM through one echo at -1 dB and through
       three at -6 dB, three seeds each
     - 0 in 46,080 tested observations (the test is off in frames 0 and 1
       and below ``S`` = 96)
   * - Misses (a mixed bin that passes the test and gives a symbol error in
       a later frame)
     - none in these runs

Hazards
~~~~~~~

Each hazard was worked through the model, in the ``slip`` case's frames at
256-QAM and 44 dB unless the row says otherwise. Symbol errors in the frame
of the jump are allowed.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Outcome in release 1.1
   * - Jumps in both pilots of one frame (``both_pilots``)
     - 38 and 34 observations rejected, no symbol error after frame 3
   * - Jumps in different pilots of consecutive frames (A of frame 3, B of
       frame 4)
     - 38 and 59 rejected, no symbol error after frame 4
   * - Jumps in the same pilot of consecutive frames (B of frames 3 and 4)
     - 38 and 35 rejected, 8 errors in frame 4 and 2 in frame 5 (release
       1.0: 205 and 82). Not covered
   * - Jumps in the same pilot of three frames in a row
     - The third refresh is not tested, 102 and 39 errors in the two frames
       after it. Not covered
   * - First frame after a core reset (no estimate yet), quarter turn in
       pilot B of frame 0
     - The first refresh keeps both phases in the estimates for good, as in
       release 1.0: about 1,340 errors in every later frame until the next
       core reset. Not covered
   * - Quarter turn in pilot B of frame 1, before a measured SNR exists
     - Not tested, 6 errors in frame 2, as in release 1.0 (8). Not covered
   * - Jump on the last beat of pilot B, across the refresh end and the bank
       swap (``pilot_b_last``, half turn at symbol 511)
     - The whole of pilot B in frame 4 is rejected (256, a common deviation
       behind the loop's pull-in), no symbol error after frame 3
   * - Quarter turn at symbol 510 of pilot B
     - None rejected, no symbol error after frame 3
   * - CFO at 20 kHz with a quarter turn in pilot B (``qam256_cfo``)
     - 13 rejected, no symbol error after frame 3. With seed 31 the
       unsettled integrator leaves a common phase error in frame 2 that
       puts ``S`` below 96, frame 3 is not tested, and frame 4 has 5 errors, as
       in release 1.0. Not covered
   * - Multipath case (10 echoes at -20 dB) with a quarter turn in pilot B
     - 38 rejected, no symbol error after frame 3
   * - Profile change in the frame of the jump (``workload``, pilot B of
       frame 4)
     - 5 rejected (``t`` = 1 there), no symbol error after frame 4. The
       frames after it are QPSK and 16-QAM, so the row shows the profile
       change and not 256-QAM's margin
   * - Each clk_half phase (``pilot_b_jump`` in phase 1)
     - The same streams, word for word
   * - Deep fades (one echo at -1 dB, or three at -6 dB) with a quarter turn
       in pilot A of frame 4
     - 52 and 61 rejected, no symbol error after frame 4 (release 1.0: 428
       and 186 in frame 5). No false alarm without the jump
   * - A phase step of 16 or 17 degrees in the last data block before the
       pilots, which the loop has not taken up when they arrive
     - The common deviation of the field lies at the threshold, so some of
       its observations are rejected and the rest accepted: 4 and 25 errors
       in frame 4, where release 1.0 has 1 and 6. Below 16 and from 18
       degrees on, release 1.1 has none. Not covered
   * - Other loop and smoothing settings, the 60 jumps of ``check_slip.py
       --variants --qam256`` with ``--cfg-wu`` or ``--cfg-pl``
     - ``cfg_wu`` 0x8003 and ``cfg_pl`` 0x09 (the reset value): 60 of 60.
       ``cfg_pl`` 0x28: 59, 0x20: 58 (up to 17 errors after the frame).
       ``cfg_wu`` 0x8001: 56 (up to 5), 0x8000 (no smoothing): 51, where a
       rejected bin keeps an estimate from one noisy observation (up to
       1,459). Release 1.0 recovers from 52, 33, 0, 0, 0 and 0 of them. Not
       covered beyond the case settings
   * - A gain step of +2 dB of the front end in frame 3
     - Both pilots of frame 4 reject a few observations, and the last frame
       with symbol errors is frame 7 (1 error), one frame later than in
       release 1.0. Not covered

Port streams
~~~~~~~~~~~~

Every top-level case of release 1.0 gives the same port streams in release
1.1, in both clk_half phases, except ``slip``: its ``eqbin`` and ``tsym``
words of the last three blocks (lines 8450 to 9217 of each file, the data
blocks of frame 5) differ, because the smaller kick of the integrator
changes the rotation of frame 5's pilots. Its LLR and report streams are the
same. No observation of any of these cases is rejected. The expected streams
of release 1.1 are in ``tests/cases/eco1/`` with its four new cases.

Both fixed latencies, the throughput and the pipeline of every unit are
unchanged: the test sits inside the existing half-rate stages of the weight
unit, and the limit inside the loop filter's cycle.

ECO size and layout
~~~~~~~~~~~~~~~~~~~

The change needs no port, macro, pin or clock. It adds comparators and
multiplexers to the two weight unit lanes, a few counters and flags to
``fde_wu``, and to each phase detector a limiter and a second error
register: an estimated 800 to 1,200 cells, under 2% of release 1.0's 58,606.
Synthesis of the patched RTL gives 59,789 cells, 1,183 more (2.0%), which is
at the edge of the estimate. It is made as an ECO on the routed release 1.0
database, with the RTL change as a patch that make applies to a copy. New
cells are placed next to the logic that they join, new registers become scan
registers on the existing chains, and macros, pins, pin order and outline
stay where they are.

The layout grows by more than synthesis does. Where synthesis builds a cone
anew, the ECO replaces the release's cells of that cone, and repair then
sizes and buffers the new cells for their wires. The ECO layout adds 2,081
gates and 124 registers, removes 590 cells, resizes 3 and moves none (run
``eco1-closure``): 1,615 more cells, 2.3% of the layout's. The outline stays
as frozen at RTL freeze, so the patched netlist's cells fill 53.83% of the
core, against the 53.15% of release 1.0's netlist.

Speed grade 1250
----------------

The 1250 MHz speed grade is release 1.1's function with clk_core at
1.25 GHz. It drops into the same place at the top level as release 1.0: the
die, core, pins and pin order are those of release 1.0, and its LEF has the
same outline and pins. Its sign-off level is ``fde_rx_1250``. Releases 1.0
and 1.1 stay as released. ``make signoff`` rebuilds both from their own
sources and checks that their final DEFs hash as in their release runs.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The grade's constraints set the core period once, and every other time
follows from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_core
     - 800 ps
     - 24 ps
     - 8 ps
   * - clk_half
     - 1600 ps
     - 48 ps
     - 8 ps
   * - clk_qtr
     - 3200 ps
     - 96 ps
     - 8 ps
   * - clk_ring
     - 10 ns
     - 300 ps
     - 8 ps
   * - Scan shift, both clocks
     - 10 ns
     - 300 ps
     - 8 ps

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside, from the mean clock arrival
   * - Transform engine (``fbin``, ``tsym``, ``eqbin``) and core scan ports
     - 320 ps (40%)
     - 480 ps
   * - Decoder (``llr``, ``llr_credit``)
     - 400 ps (50%)
     - 400 ps
   * - Profile report (``prof_valid``, ``prof_data``)
     - 1440 ps (45% of clk_qtr)
     - 1760 ps
   * - ``prof_phase``
     - 360 ps (45%)
     - 440 ps
   * - Register ring
     - 5000 ps (50% of clk_ring)
     - 5000 ps

The resets and the ring crossings are bounded by delay limits that ignore
clock latency, not by port budgets:

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
   * - ``rst_core_n`` to its synchronizer
     - 480 ps, 60% of the core period
   * - ``rst_ring_n`` to its synchronizer
     - 5 ns, 50% of the ring period
   * - Between a clk_ring register and a core, half or quarter register, both
       ways
     - 800 ps, one core period

The ring's core port loads the held request fields on the first core edge
at which the synchronized request is high. That edge comes at least two core
edges after the request changes, so data that reaches the port within one
core period is there first at any core period. The answer goes back on ring
edges, 10 ns apart, so the bound is far tighter than that direction needs.

``rst_core_n`` must still be low for 64 core cycles (51.2 ns). The ring
node's three ring cycles are 37.5 core cycles at 800 ps instead of 33.75, so
the parts of the minimum length (ring and resets section) add up to 52.5
cycles instead of 48.75, a margin of 11.5 cycles.

These stay as in release 1.1:

* The function, the RTL and the testbench. The grade builds the RTL with
  ECO 1's patch and has no RTL patch of its own, and the bench of release
  1.1 passes on it at 0.8 ns.
* Throughput of two symbols per core cycle (2.5 GBd), and both fixed
  latencies in core cycles. The grade's bench (run ``g1250-closure``,
  ``test=latency`` at 0.8 ns) measured 7 cycles for the phase loop, against
  9, and 11 to 14 cycles from the last header symbol to the report, over the
  four divider phases, against 28. The derivation under Sizes and margins
  counts 10 to 13 cycles to the profile in effect, one cycle before the
  report.
* The ratios 2:1 and 4:1, so the four multicycle paths of the functional
  constraints and their reasons, which rest on the ratio. At the crossing
  registers, the divided clocks' edges lie within 27.7 ps of clk_core's at
  SS and 21.0 ps at FF (``make g1250-checks``), against 80 ps. The one
  exception that follows the core period is the layout's own multicycle on
  ``scan_en``. It takes the whole core periods in one 10 ns shift period,
  12 at 800 ps. Up to release 1.6, sign-off's shift mode holds ``scan_en``
  at 1 (section Modes). The fourth layout replaces the multicycle with a
  delay bound and times ``scan_en`` in the shift mode (section Release 1.7,
  Scan enable in the shift mode).
* The outline, pins, macro places, power grid and unit placement, the scan
  chain count, clocks and ports, the clock tree settings, and the targets
  for skew (80 ps), insertion (350 and 420 ps), edge alignment (80 ps),
  SLVT share (32%), drop (3%) and the cell count's ceiling.

The grade is placed and stitched anew, so its scan chains are its own. They
hold the same 12,463 flip-flops on the same eight chains, ports and clocks
(chains 0 to 6 of 1,754 or 1,755 flip-flops on clk_core, chain 7 of 181 on
clk_ring), in another order than release 1.0 or 1.1. Test patterns must be
made from the grade's netlist, and ``make g1250-views`` hands over each
chain's length, clock and end flip-flops with the views.

Trial and closure plan
~~~~~~~~~~~~~~~~~~~~~~

The trial synthesized release 1.1's RTL at 800 ps and laid it out with the
release's flow and settings unchanged, RVT and LVT cells only (run
``g1250-trial`` in the run records). The sign-off's timing checks passed on
it, with +23.2 ps of setup at SS with 5% OCV and +12.4 ps of hold at FF. The
worst paths by class below come from ``make g1250-paths``, which times the
final layout with the sign-off's parasitics in the layout tool and reads 0.6
to 4.8 ps more pessimistic than the sign-off:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack
     - Limited by
   * - clk_core, equalizer lanes
     - ``u_eq.weight_odd[10]`` to ``u_eq.u_lane_odd.re_hi[19]``
     - +22.6 ps
     - Depth of the weight multiply (21 cells, 639 ps against 8.5 ps of
       wire), and 19.2 ps of clock skew between launch and capture, less
       8.3 ps of pessimism credit
   * - clk_core, phase loop
     - ``u_pl.g_lane[0].u_rom.sin[2]`` to the derotator
     - +25.6 ps
     - Depth of the derotator's multiply
   * - clk_core, demapper
     - demapper products and folds
     - +25.7 ps
     - Depth of the SNR scale multiply and the folds behind it
   * - clk_half, weight unit
     - ``u_wu.u_bin_even.rot_re[14]`` to ``dev3_im[9]``
     - +67.9 ps
     - Depth of the deviation (40 cells)
   * - Core to quarter
     - ``u_ring.u_regs.snr_hysteresis[1]`` to ``u_hp.u_far_end.reach_up[12]``
     - +87.8 ps
     - Add and compare in one core period, 96 ps of clk_qtr uncertainty
   * - Core to half, holding register
     - ``u_wu.hold_phase[0]`` to the pilot rotation table
     - +114.6 ps
     - Two core periods of the multicycle, and the holding register's
       SDFHx1 (144 ps from clock to output into 10 loads)
   * - Input and output ports
     - ``llr_credit`` in, ``scan_out[2]`` out
     - +166.1 ps, +132.9 ps (+164.3 ps at sign-off)
     - The port budgets
   * - Hold, macro pins
     - ``u_wu.u_bin_even.weight[4]`` to ``u_wgt_even_b`` write data
     - +12.4 ps at FF, an estimate
     - The macro's hold time of 50 ps, from its typical view only
   * - clk_ring
     - ``ring_out_data[7]``
     - +4443 ps
     - Far from critical

630 clk_core endpoints lie within 80 ps (a tenth of the period) at SS:
352 in the phase loop, 142 in the demapper, 122 in the equalizer and 14 in
the weight unit. They are multiplier and accumulator stages, limited by
logic depth. No path is limited by wire length, by a macro's setup or by a
crossing.

The plan is therefore to close the grade with the release's flow and
settings, unchanged but for the period. The trial meets every check, so the
grade uses no SLVT cell and the Vt check measures a share of 0%. If a later
step were to lose the margin, the fixes would come in this order. None is
built, because none is needed.

.. list-table::
   :header-rows: 1

   * - Fix
     - Where
     - Cost
   * - SLVT on the gates of the worst path of each near endpoint, swapped by
       a layout step from a list, with SLVT barred from synthesis and every
       flip-flop kept
     - 3,311 gates in the clk_core cones of ``u_pl``, ``u_eq``, ``u_dm``
       and ``u_wu``
     - 4.5% SLVT. The what-if (``make g1250-slvt-whatif``, swapped in the
       timing session only) raises clk_core setup from +22.6 to +36.6 ps
       and leaves 117 endpoints within 80 ps. Hold at FF stays at +12.4 ps
       in both modes. An SLVT cell leaks about ten times an LVT one, but
       the layout's standard cells together leak 0.03 mW at TT, against
       1.0 mW in the macros.
       Swapping whole cones would take 18,935 gates (26%), near the 32%
       limit, and swapping flip-flops would cut the scan-in hold of their
       chain neighbours
   * - Sizing and buffering
     - The shared mantissa and weight fan-outs (25 to 33 loads)
     - A few hundred cells, under 1% of area
   * - Later clocks at the critical capture registers, within the skew
       target (40.8 ps of 80 ps used on clk_core at SS)
     - Leaf nets of the equalizer's and phase loop's products
     - Less hold on the paths into those registers, and less setup on the
       paths that they launch, which are often near-critical too
   * - A second stage in the demapper's multiply
     - ``u_dm``, the product registers only
     - An RTL patch in ``g1250/``, one more cycle of demapper latency
       (``L_DM`` from 9 to 10 in the interface) and new bench runs. It
       helps none of the folds, the equalizer or the phase loop

A stage in the derotator or loop filter would spend the phase loop's margin
(7 of 9 cycles) and comes last, if at all.

Results
~~~~~~~

The grade is signed off on the trial's layout unchanged (run
``g1250-closure``, SIGNOFF PASS). Against release 1.1, synthesis gives
60,556 cells (1.3% more), and the layout 10,892 um2 of cells (0.8% more)
with 8,529 hold buffers (226 fewer). Utilization is 62.9% of the frozen
core. The clock tree keeps its structure, with 40.8 ps of skew and 281 ps
of insertion on clk_core at SS. The run records hold the full comparison.

Power on the workload at TT rises with the clock, from 64.1 to 71.4 mW, and
the static drop from 2.34% to 2.59% on VDD (18.1 mV of the 21 mV that 3%
allows). The top level's grid therefore keeps 2.9 mV instead of 4.6 mV
before the 3% limit, and the block reaches its limit with 16% more current.
Both figures are estimates: 48.0 mW of the power is the macros', from their
typical view and the scaled figures of the limits, and the activity comes
from a simulation without cell delays, which leaves out glitch power.

Release 1.3
-----------

Release 1.3 is a second functional ECO, made on the routed database of
release 1.1 at 1.125 GHz. It removes the one open case of high severity of
release 1.1 (design review, row E1): a carrier jump inside the pilots of
frame 0, the first refresh after a core reset, used to leave both phases in
the channel estimates until the next core reset, with about 1,340 symbol
errors in every later frame at 256-QAM. Release 1.3 tests the first refresh
in the next frame and, where it fails, refreshes both pilots anew. Releases
1.0, 1.1 and 1.2 stay as released. The sign-off level is ``fde_rx_eco2``.

Check refreshes
~~~~~~~~~~~~~~~

Each pilot keeps its refresh age, the number of its refreshes since the
core reset or the last re-acquisition, counted up to 2. A refresh at age 0
is a first refresh, as the refresh of frame 0 always was, and a refresh at
age 1 is a check refresh. In frames of the usual order both pilots have the
same age, because they start together.

A check refresh runs as every other refresh does, and it also measures how
well the first refresh agrees with it:

* the quarter turn of each bin, from which the commonest turn of each pilot
  (the lowest on a tie) and its spread (256 minus the number of bins that
  take the commonest turn) follow,
* the observations of both pilots that lie beyond the half threshold,
  ``D > (A >> 1) + 2``, counted up to 12, and beyond the quarter threshold,
  ``D > (A >> 2) + 2``, counted up to 24, with ``D`` and ``A`` as in section
  Release 1.1, Threshold, whether or not the outlier test is on.

At the end of pilot B's check refresh the unit re-acquires when any of the
following holds, with ``S`` the latest SNR that the check refresh itself
gives:

.. list-table::
   :header-rows: 1

   * - Condition
     - From ``S``
     - What it finds
   * - The commonest turns of the two pilots differ
     - any
     - A jump between the two first refreshes, or at either end of a pilot
   * - A spread of 32 or more
     - 64
     - A jump inside one pilot, which turned part of its bins
   * - A spread of 12 or more
     - 96
     - A jump near either end of a pilot
   * - 12 observations beyond the half threshold
     - 112
     - The 20 to 60 mixed bins of a jump
   * - 24 observations beyond the quarter threshold
     - 116, and 120 from release 1.12
     - The same, where the jump mixes its bins less

Each limit of ``S`` lies where noise alone keeps the count below its
threshold. In runs without a jump through three echoes at -6 dB, noise
spreads reach 9 at ``S`` = 80 and 5 from 96, half-threshold counts reach 14
at ``S`` = 100 and 6 from 116, and quarter-threshold counts reach 27 at
``S`` = 112 and 21 from 116. Through a two-path channel whose second path is
0.5 to 3 dB stronger than the first, quarter-threshold counts reach 24 at
``S`` = 116 and 16 from 120 (section Release 1.12), so from release 1.12 the
quarter count re-acquires from ``S`` = 120. Flat QPSK spreads its turns by 32
or more below about 7 dB (``S`` near 35).

Re-acquisition
~~~~~~~~~~~~~~

A re-acquisition takes effect at the first data block after pilot B's check
refresh, at the bank swap that the check refresh would have made:

* The swap is not made, and the active bank stays selected. Every
  ``eqbin`` beat is zero and every descriptor carries scale 0 until the next
  swap, as after a core reset, so the demapper sends zero LLRs for these
  blocks. Releases before 1.7 send small nonzero LLRs there in some 16-QAM
  and 64-QAM profiles (section Release 1.7, Zero LLRs at scale 0). The
  descriptor's bank bit names the active bank.
* Both refresh ages return to 0, so both pilots of the next frame are
  first refreshes. Their bank is swapped in at that frame's first data
  block.
* The block after a first refresh of pilot A takes the loop figures
  (``pl_freq``, ``pl_ref``, ``pl_blocks``) that the first refresh of pilot A
  took, and extrapolates them by one more block. Without this, the loop,
  which still works through the blocks of the failed frame, moved the phase
  reference by up to 28 degrees between the two first refreshes. After a
  core reset the loop stands still through frame 0's pilots, so the rule
  changes nothing there.
* The phase loop clears its frequency integrator at the start of the first
  block whose scale is not 0 after a block of scale 0, the first block of
  the new weights. The integrator wound up on the blocks of the failed
  frames (up to 198 LSB at 5 kHz, whose offset is 37 LSB). The clear wins
  over an open loop (``cfg_pl[6]``). The clear acts at the end of the cycle
  in which that block's first beat is in the ``tsym`` port registers.

The header of the frame of the new first refreshes meets the zero weights,
as frame 0's header does after a core reset, so it fails its CRC and that
frame's data blocks are demapped with the profile of the last good header.
Its report shows the failed CRC, which is how the decoder can tell that
frame's LLRs. A check refresh that finds nothing changes nothing, and every
case of releases 1.0 and 1.1 gives the same port streams in release 1.3,
word for word.

The new state and its reset:

.. list-table::
   :header-rows: 1

   * - State
     - Reset
     - Value
   * - Refresh age of each pilot
     - ``rst_core``
     - 0
   * - Re-acquisition waiting for the next data block, in ``fde_wu`` and in
       ``fde_eq``
     - ``rst_core``
     - none waiting
   * - Hold of the loop figures
     - ``rst_core``
     - not held, so the figures follow the loop
   * - Decision, commonest turn and spread flags of pilot A
     - ``rst_half``
     - 0
   * - Turn counts
     - none
     - cleared by the first pair of each check refresh
   * - Outlier counts
     - none
     - cleared by the first pair of pilot A's check refresh, so they count
       both pilots' observations
   * - Scale of the loop's last block
     - ``rst_core`` (existing)
     - 0

A core reset therefore drops a decided re-acquisition, and the receiver
starts again from frame 0. A frame cut after pilot A leaves pilot A one
refresh ahead of pilot B. Pilot A then has its check refresh while pilot B
has its first, the decision waits for pilot B's check, and it compares that
with pilot A's figures of the frame before. A frame without data blocks
delays the re-acquisition to the next data block. The cases ``first_cut_a``
(frame 0 cut after a jumped pilot A) and ``check_cut_b`` (the check frame cut
after pilot B) cover the cut frames. No case has a frame without data blocks
or without a header.

Recovery
~~~~~~~~

With a jump inside frame 0's pilots, frame 1 is sent as zero LLRs, frame 2
is equalized with the new weights but demapped with the profile of the last
good header (the reset profile where frame 1's header failed), and the block
is free of symbol errors from frame 5 on at the latest (typically from
frame 3). With a jump inside frame 1's pilots, the check refresh itself,
frame 1 is sent as zero LLRs, frame 2 may be demapped with frame 1's
profile, and the block is free of symbol errors from frame 3 on.
``model/check_reacquire.py`` judges both bounds and the absence of
re-acquisitions without a jump:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Jumps in frame 0 free of symbol errors from frame 5, 24 places (pilot
       A and B at symbols 0 to 511), quarter and half turns, three seeds,
       256-QAM at 44 dB and 64-QAM at 38 dB
     - 24 of 288
     - 288 of 288
   * - Jumps in pilot B of frame 1 free of symbol errors from frame 3, three
       places, both turns, three seeds, both constellations
     - 19 of 36
     - 36 of 36
   * - Jumps at symbol 200 of either pilot in frames 0 and 1 of the
       ``workload`` case, whose profile changes in every frame, free of
       symbol errors from frame 5 and frame 3
     - 2 of 8
     - 8 of 8
   * - Last frame with symbol errors after a jump in frame 0, 256-QAM and
       64-QAM
     - frame 7, the last of the run
     - frame 4 and frame 3
   * - Re-acquisitions in 110 runs without a jump in frames 0 and 1 (release
       1.1's false-alarm table, QPSK at 3 to 12 dB, QPSK, 16-QAM and 64-QAM
       from 18 to 28 dB through three echoes at -6 dB, 64-QAM and QPSK
       through both fading channels, every top-level case)
     -
     - 0
   * - Jumps within 12 symbols of either end of frame 0's pilots free of
       symbol errors from frame 5 (reported, not judged), three turns, three
       seeds: 256-QAM at 44 dB, 64-QAM at 38 dB, QPSK at 18 dB
     - 34, 89 and 188 of 207
     - 194, 207 and 188 of 207
   * - Jumps inside a pilot of a later frame recovered within their frame,
       ``check_slip.py --variants``, 256-QAM at 44 dB and 64-QAM at 38 dB
     - 60 and 60 of 60
     - 60 and 60 of 60
   * - Quarter turn at symbol 200 of pilot B of frame 0 (``slip`` frames at
       256-QAM, seed 22), symbol errors in frames 1 to 5
     - 1,337, 1,334, 1,340, 1,341, 1,341
     - 1,336 (zero LLRs), 1,322 (reset profile), 0, 0, 0

The figures come from ``model/check_reacquire.py`` with and without
``--release 1.1``, ``model/check_slip.py --variants --release 1.3`` with and
without ``--qam256`` and ``model/check_jumps.py --release 1.3``.

Hazards
~~~~~~~

The hazard table of release 1.1 was run again with the model of release
1.3 (``model/check_jumps.py --release 1.3``). Every row gives the same
figures as in release 1.1, except the two jumps in frames 0 and 1 that the
table lists as not covered:

.. list-table::
   :header-rows: 1

   * - Hazard
     - Outcome in release 1.3
   * - Quarter turn in pilot B of frame 0 (design review, row E1)
     - Re-acquired in frame 2, no symbol error from frame 3 in the table's
       case. Covered
   * - Quarter turn in pilot B of frame 1 (6 errors in frame 2 in release
       1.1)
     - Re-acquired in frame 2, frame 1 sent as zero LLRs, no symbol error
       from frame 2. Covered
   * - ``S`` below 96 at 20 kHz, seed 31 (row E2), phase steps of 16 and 17
       degrees (row E3), other loop and smoothing settings (row E4), the
       integrator's pull-in at a low SNR (row E7), a gain step of +2 dB
       (row E8), jumps in one pilot of consecutive frames
     - As in release 1.1: the check runs in frame 1 only, and these cases
       have no jump there
   * - Jumps within 12 symbols of either end of frame 0's pilots
     - 13 of 207 at 256-QAM (pilot A symbols 2 to 4, pilot B symbols 508 to
       510) and 19 of 207 at QPSK at 18 dB, where ``S`` stays below the limits
       of the counts, still have errors after frame 4, which the smoothing
       removes slowly: at most 7 and 18 in a frame. Not covered
   * - Phase steps of 20 to 45 degrees inside frame 0's pilots
     - Not re-acquired, as in release 1.1. Not covered
   * - A jump inside a check refresh
     - That frame is sent as zero LLRs, where release 1.1 left 16 to 25
       symbol errors in it, because the check cannot tell a bad first
       refresh from a jump in its own frame
   * - ``cfg_wu[15:8]`` (``snr_init``) of 0, or a frame SNR of 0 near 0 dB
     - A valid bank then carries scale 0, so the loop also clears its
       integrator at the next bank of another scale, and the port streams
       differ from release 1.1's. Not covered

Cost
~~~~

The change needs no port, macro, pin or clock. It adds to ``fde_wu`` the
refresh ages in place of the two flags that marked a first refresh, the
check flag through the pair queue and the first stages, four turn counters
and two outlier counters, the commonest turn and the decision, and the flag
that holds the loop figures. Each ``wu_bin`` gives its quarter turn and two
outlier flags one stage later. ``fde_eq`` keeps the decision beside its swap
flag, and the loop filter gains a clear. That is about 75 registers and an
estimated 500 to 900 cells, about 1% of release 1.1's 59,789 synthesized
cells. The fixed latencies, the throughput and every pipeline are unchanged.

Like ECO 1, it is made on the routed database as a patch that make applies
to a copy of the RTL after ECO 1's patch: new cells are placed beside the
logic that they join, new registers join the existing clock leaves and scan
chains, and no macro, pin or release cell moves.

Speed grade 1250, second layout
-------------------------------

The second layout of the 1250 MHz grade is release 1.3's function with
clk_core at 1.25 GHz, laid out anew from its own netlist with spare-cell
clusters for metal-only changes. It is released as 1.4. Like the first
layout of the grade (release 1.2), it keeps release 1.0's die, core, pins
and pin order, and its LEF has release 1.0's outline and pins. Its sign-off
level is ``fde_rx_1250b``, with the grade's limits unchanged. Releases 1.0
to 1.3 stay as released, and ``make signoff`` checks that their final DEFs
hash as in their release runs.

The layout builds a copy of ``rtl/`` and ``tb/`` with ECO 1's and then ECO
2's patches, and its own patch in ``g1250b/`` where there is one. There is
none, because the trial below needs no RTL change. The constraints are the
grade's (section Speed grade 1250, Clocks and budgets), so the clocks, port
budgets, delay limits, reset length and multicycle paths and their reasons
are those of the first layout. The testbench is release 1.3's, with ECO 2's
twelve runs at a core period of 0.8 ns.

Trial
~~~~~

The trial synthesized the patched copy at 800 ps and laid it out with the
grade's stage scripts, settings and constraints, without spares (run
``g1250b-trial`` in the run records). Synthesis gave 61,209 cells, 645 (1.1%)
more than release 1.1's RTL at the same period, and sign-off's timing group
passed on the routed layout with +24.8 ps of setup at SS with 5% OCV and
+15.9 ps of hold at FF. The worst paths by class, from ``make g1250b-paths``
with that run's parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack
     - Limited by
   * - clk_core, equalizer lanes
     - ``u_eq.weight_odd[25]`` to ``u_eq.u_lane_odd.re_hi[17]``
     - +24.8 ps
     - Depth of the weight multiply (22 cells, 634 ps against 8 ps of wire),
       with a fan-out of 23 on the weight's decoded bit
   * - clk_core, phase loop
     - phase loop products
     - +30.7 ps
     - Depth of the derotator's multiply
   * - clk_core, loop filter (ECO 2's path)
     - ``u_pl.g_lane[0].u_detector.error[1]`` to
       ``u_pl.u_loop_filter.integrator[13]``
     - +43.0 ps
     - The integrator's sum and limit (18 cells, 606 ps)
   * - clk_half, weight unit
     - ``u_wu.u_bin_odd.est4_im[3]`` to ``u_wu.u_bin_odd.power5[33]``
     - +37.5 ps
     - Depth of the power estimate (37 cells)
   * - Core to quarter
     - ``u_ring.u_regs.snr_hysteresis[0]`` to ``u_hp.u_far_end.reach_up[1]``
     - +98.7 ps
     - Add and compare in one core period, 96 ps of clk_qtr uncertainty
   * - Quarter to core
     - ``u_hp.u_decode.check_valid`` to ``u_hp.prof_word[25]``
     - +143.1 ps
     - A fan-out of 32 on the check flag
   * - Hold, every clock
     - scan neighbours in ``u_wu`` and ``u_dm``
     - +16.0 ps at FF (+15.9 ps in sign-off)
     - Repair keeps 20 ps on the layout tool's estimates after global
       routing, and routing and extraction take about 4 ps of it

411 clk_core endpoints lie within 80 ps at SS, against 630 in the first
layout: 240 in the phase loop, 98 in the equalizer, 63 in the demapper and
10 in the weight unit. They are multiplier and accumulator stages, limited
by logic depth, as in the first layout. No path is limited by wire, a
macro's setup or a crossing.

ECO 2's worst path in release 1.3 runs from a phase detector's error
register (``u_pl.g_lane[1].u_detector.error[10]``) into the loop filter's
integrator (``integrator[20]``), with +7.6 ps at 889 ps in sign-off. Read
with sign-off's parasitics, it has 22 cells and 668 ps of cell delay: the
integrator's sum as a carry chain of AND-OR gates in the form of release
1.1's netlist, then the limit and ECO 2's clear as AND-OR levels in front of
the register. Carried to 800 ps unchanged it would miss by about 81 ps. Synthesized anew at 800 ps, the same logic takes 18 cells and 606 ps
and keeps +43.0 ps, so ECO 2's logic costs the grade 645 cells and no
timing.

Closure plan
~~~~~~~~~~~~

The trial meets every timing target with the grade's flow unchanged, so the
second layout keeps that flow, adds the spares after global placement, and
is closed on that layout. If the spares or a later step were to cost the
margin, the fixes would come in this order, none of which is built:

#. Physical. SLVT on the gates of the worst path of each near endpoint (the
   first layout's what-if gained 14 ps for 4.5% SLVT), sizing and buffering
   of the fan-outs of 23 to 32 loads, spares moved off a crowded cone, and
   later clocks at the capture registers of the equalizer and phase loop
   products within the skew target (41 ps of 80 ps used on clk_core).
#. Synthesis. A shorter period for synthesis alone, so that the product
   cones of the equalizer and phase loop are mapped for delay first.
#. RTL. A second stage in the demapper's multiply, as an RTL patch in
   ``g1250b/`` with its own cases and one more cycle of demapper latency. A
   stage in the derotator or loop filter would spend the phase loop's
   margin (7 of 9 cycles) and comes last.

Spare cells
~~~~~~~~~~~

A metal-only change connects existing nets to cells that the base layers
already hold. The layout therefore places clusters of spare cells over
every region of standard cells, with inputs tied low and outputs left
open, so that a small logic fix after tape-out changes only the metal and
via masks.

Each cluster holds 16 cells and two tie cells, in two rows:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``INVx2``
     - 2
     - Inversions, and a polarity change of a flip-flop's QN
   * - ``BUFx2``
     - 2
     - Buffering of a longer ECO net, and hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any two-input function, with the inverters
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - Gating of an enable or a valid
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - A set or clear term on a register's input
   * - ``AO22x1``
     - 1
     - A two-way select (a mux with one inverter)
   * - ``XOR2x1``
     - 1
     - A compare bit or a polarity fix
   * - ``SDFHx1``
     - 2
     - A register bit of a new flag or count
   * - ``TIELOx1``
     - 2
     - Ties: one for the gates, one for the flip-flops

Every cell is LVT, so a spare is as fast as the near-critical logic around
it. The flip-flop is the scan flip-flop that the flow uses elsewhere.

The distance that a fix can reach without timing cost sets the spacing. A
fix that takes a net out to a spare and back adds about twice the spare's
distance of wire. On M3 that is 0.154 fF and 36 ohm per um (the platform's
wire values). The gates that drive such nets are mostly x1 cells, whose
LVT delay at SS rises by up to 5.1 ps per fF (x2 cells by 1.9 to 2.6 ps per
fF, between 11.5 and 23 fF at 40 ps of input slew). At 17 um from the
spare, the 34 um of wire add 5.2 fF and 1.2 kohm, about 27 ps through an x1
driver and 3 ps in the wire. That is about what the spliced gate costs by
itself (32 ps for a select 1 um away, in the what-if below), so the wire
never costs more than the gate, and the reach is 17 um. The clusters
therefore stand on a grid of 16 um pitch, which puts every point within
16 um of a grid point along the routing directions, plus up to 1 um of
rounding to rows and sites.

A fix with one spliced gate at the reach therefore costs about 60 ps at
SS. ``make g1250b-spare-whatif`` splices a spare select in front of a
register in the timing session of the final layout, with placement
estimates before and after. In front of the clk_core register farthest
from every cluster (16.0 um) it cost 57.5 ps. A metal-only fix can go on a
path with at least 60 ps of setup slack at SS, which every clk_core endpoint
has except those within 80 ps of the period (411 in the trial). A fix on
those needs new base layers.

The grid has 96 points over the core. Those that fall on a macro or its
2 um keep-out are moved to the nearest clear rows, in the channels between
the macros or above the macro row, and 8 of them that land beside a
cluster already placed are left out. Eight more clusters stand among the
registers of the two units that the hazard list most likely changes, four
each at the quartiles of their registers' places: the phase loop
(``u_pl``, for phase steps of 20 to 45 degrees, which no release repairs)
and the weight unit (``u_wu``, for the jumps near the ends of frame 0's
pilots and in a check refresh). In the phase loop they serve its control
logic (the clear and hold of the loop filter, the detector's decisions).
The loop filter's sum and limit are near-critical: the what-if spliced a
select 1 um from the integrator's worst register and its slack fell from
+10.2 to -22.2 ps on placement estimates. A change of that cone needs new
base layers. The layout holds 96 clusters, 1,728 cells
and 205.8 um2, 2.0% of the standard-cell area, which adds 0.9 points of
utilization.

The clusters are placed after global placement, by ``flow/spares.tcl``,
which finds each place by query (rows, macros, taps and clusters already
placed) and fixes the cells there, so that detailed placement legalizes
the logic around them. The gates and their tie nets are marked so that
repair leaves them. The flip-flops are fixed but not marked, because a
marked flip-flop stops the clock tree builder. Their clock, data, scan
input and scan enable pins are tied low, so they are no sink of any clock
tree and hold no chain. The flow's constraint check counts a clock pin tied
to a constant as clocked, and the floorplan and scan check holds the number
of clusters, their cells, the ties, the open outputs and the reach of 17 um.
Both run in CI, whose flow runs through detailed placement and so holds the
spares, as does the placed netlist that equivalence proves against the RTL.
The spare flip-flops have no fan-out, so they lie outside every compared
cone. The chain trace of the scan check and the clock check count the spare
flip-flops apart, and the four-state check runs on the synthesized netlist,
which has no spares.

Each cluster serves a fix of up to 14 gates and 2 flip-flops. A standard
cell of the layout has 2.5 clusters within 17 um on average, and at least
one, so a fix of up to about 30 gates and 4 flip-flops in one place can be
made in metal where two clusters are in reach. ECO 1
(2,081 cells, 124 registers) and ECO 2 (1,831 gates, 108 registers) are a
hundred times larger, and so is any change that needs an adder, a
multiplier or a compare of more than a few bits, a new macro, pin or clock,
or more registers in one place than the clusters nearby hold. Such changes
still need new base layers.

A spare flip-flop taken into use gets its clock from the nearest leaf net
of its domain that no clock gate of the logic stands in front of. The ECO
cuts its clock pin from the tie net and joins it to that leaf, which then
drives one more sink of 0.46 fF (a leaf drives about 26). The layout has
182 such clk_core leaves, 13.5 um from a cluster on average and at most
67 um. Its 59 ungated clk_half leaves lie in the weight unit, the only
logic on clk_half (``make g1250b-spare-whatif``). The scan flip-flop has no
reset, so a flag that must clear in reset takes a spare AND or AOI gate for
its synchronous reset term.

A flip-flop that joins clk_half logic takes a clk_half leaf. A path into it
from a clk_core register may take the grade's multicycle of two core
periods only where that register changes once in each clk_half period,
with an enable on the aligned core cycle, as for the crossing registers
today. The reason is written against the register's name, and every other
source is timed in one core period.

For scan, the ECO joins the flip-flop's scan input to the output of a
neighbouring flip-flop of the same chain on the same clock leaf, its output
to that neighbour's old successor, and its scan enable to the nearest
branch of the ``scan_en`` tree, as ECO 1 and ECO 2 did with their new
registers. The flip-flop has an inverting output, so every bit behind it
in the chain is inverted once more. The chain report gives each chain's
length, which sets the inversion, and the scan shift check traces it, as it
did for ECO 1's and ECO 2's chains. Hold of the new scan link and of the
new data paths must be timed at FF in both modes before the ECO is taken.
The two buffers of a cluster add about 29 ps of hold delay, and a miss
beyond that needs new base layers. ``make g1250b-spare-whatif`` takes the
spare flip-flop nearest an ungated clk_half leaf (1.2 um away) onto that
leaf, behind a weight unit register on the same leaf, in the timing
session only. On placement estimates it holds +27.9 ps on its data,
+26.8 ps on its scan input and +11.2 ps on its successor's scan input at FF
in both modes.

Results
~~~~~~~

The second layout is signed off as laid out with the spares (run
``g1250b-closure``, SIGNOFF PASS, 30 checks, with all ten planted faults
caught). Setup at SS with 5% OCV is +18.7 ps, 6.1 ps less than the trial
without spares, and hold at FF is +15.4 ps in both modes. The worst setup
path now runs in the phase loop from the loop filter's correction to the
NCO (24 cells), and 661 clk_core endpoints lie within 80 ps, against 411 in
the trial, because the clusters take rows among the products' cones. The
loop filter's integrator keeps +20.7 ps.

Synthesis gives 61,201 cells, and the layout 11,166 um2 of cells and 75,674
placed cells, the 1,728 spares among them. The clock tree has 42.0 ps of
skew and 283.7 ps of insertion on clk_core at SS, and the divided clocks'
edges lie within 29.0 ps of clk_core's at SS and 24.2 ps at FF at the 757
crossing registers. No cell is SLVT. Power on the workload at TT is
71.5 mW, and the static drop 2.77% (19.4 mV of the 21 mV that 3% allows),
against 2.59% in the first layout. Both are estimates, for the reasons
given in section Speed grade 1250, Results. The run records compare the
layout with release 1.2 figure by figure.

ECO 3, metal-only fix of release 1.4
------------------------------------

ECO 3 corrects the scale-0 case of release 1.3 (section Release 1.3,
Hazards) in the second layout of the 1250 MHz grade, with the spare cells
alone. Release 1.4's base layers are taken as taped out, so only metal and
via masks change. The sign-off level is ``fde_rx_eco3``, with the grade's
limits unchanged. Its sources are release 1.4's with the patch in
``eco/eco3/``, and its layout starts from release 1.4's final database.
Releases 1.0 to 1.4 stay as released. Release 1.3 (1.125 GHz, no spares)
keeps the case.

Function
~~~~~~~~

The phase loop clears its frequency integrator at the first block whose
scale is not 0 after a block of scale 0 (section Release 1.3,
Re-acquisition). Scale 0 is meant to mark the banks equalized with no
weights, after a core reset or a re-acquisition. A bank of weights also
carries scale 0 when its frame SNR is 0. The frame SNR is the mean over
the bins of each bin's SNR history of eight refreshes, and a first refresh
fills that history with ``snr_init``. It is therefore 0 at a first refresh
with ``snr_init`` of 0 (after a core reset or a re-acquisition), in the
next refreshes while the measured SNR is too low to lift the mean to 1,
and after about eight refreshes near 0 dB. One bad frame between good ones
does not bring it to 0. The loop then clears its integrator at the next
bank of another scale and loses its frequency estimate, which at a 20 kHz
carrier offset gives symbol errors in the frames that follow.

With ECO 3, a bank of weights whose frame SNR is 0 when its refresh ends is
sent with scale 1. Scale 0 then marks exactly the banks equalized with no
weights, and the restart rule is unchanged, so the loop restarts only at
the first bank of new weights after a core reset or a re-acquisition. The
demapper adds the scale to its exponent, so that bank's LLRs are about
2^(1/16) larger before rounding (4.1 to 4.7% with the mantissa table),
except where the exponent is clamped at its floor (256-QAM with an
``llr_shift`` of 3 or more, 64-QAM with 5 or more and 16-QAM with 7), where
they do not change. The document LLRs of a bank at scale 1 gives every
profile. ``sts_wu`` still
reports the frame SNR of 0.
Every other bank keeps its scale, so every case of release 1.4 gives the
same port streams.

The fix sits where the scale enters the equalizer and not in the phase
loop, because the loop cannot tell the two kinds of bank apart. Its
descriptor queue holds only the scale and the block type of eight blocks.
A flag for a bank without weights would need eight more flip-flops and an
eight-way select on the queue's read path, more than the clusters near
``u_pl`` hold. The scale is the only field from the equalizer that reaches
the restart, so the fix is on the restart's own cone, ahead of the queue
(``refresh_scale`` into ``u_eq.shadow_scale``, then the descriptor, the
queue and ``restart``). It never touches the loop filter's sum and limit.

Gate list
~~~~~~~~~

The fix computes ``refresh_scale[0] = frame_snr[0] | ~|frame_snr[7:1]``
from the weight unit's ``frame_snr`` register in six spare gates.
``eco/eco3/gates.tcl`` holds the list, and the ECO stage finds each net by
query. Bits 1 to 4 come from each flip-flop's QN, and bits 0, 5, 6 and 7
from the inverter that release 1.4's netlist already has behind each QN.
The six gates are of four kinds, and take both of the cluster's ``NAND2x1``
and ``NOR2x1`` gates and its ``OR2x2`` and ``AO22x1``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Inputs
     - Output
   * - ``any_1_2``
     - ``NAND2x1``
     - QN of ``frame_snr[1]`` and ``[2]``
     - ``frame_snr[1] | frame_snr[2]``
   * - ``any_3_4``
     - ``NAND2x1``
     - QN of ``frame_snr[3]`` and ``[4]``
     - ``frame_snr[3] | frame_snr[4]``
   * - ``any_5_6``
     - ``OR2x2``
     - ``frame_snr[5]``, ``frame_snr[6]``
     - ``frame_snr[5] | frame_snr[6]``
   * - ``none_1_4``
     - ``NOR2x1``
     - ``any_1_2``, ``any_3_4``
     - bits 1 to 4 all 0
   * - ``none_5_7``
     - ``NOR2x1``
     - ``any_5_6``, ``frame_snr[7]``
     - bits 5 to 7 all 0
   * - ``scale_0``
     - ``AO22x1``
     - ``none_1_4`` and ``none_5_7``, ``frame_snr[0]`` on both B inputs
     - ``refresh_scale[0]``

In release 1.4, ``frame_snr[0]`` reaches ``u_eq.shadow_scale[0]`` through
one ``AO32`` select, which takes it on two inputs (A2 and A3) together
with the load enable. Both inputs move to ``scale_0``. No other load of
``frame_snr`` changes, so the status register and the far-end report keep
the frame SNR as measured. No spare flip-flop is used.

Spares in reach
~~~~~~~~~~~~~~~

The joined cells are the eight flip-flops or inverters that drive the
fix's inputs and the select that it feeds. Their middle lies at (103.3,
61.8) um, among the weight unit's registers. ``make eco3-reach`` ranks the
clusters by their distance from it on release 1.4's final database, and
the nearest cluster that holds the four kinds free takes the fix. The one
select in the equalizer pulls the middle away from the registers, so
``spare_46`` and ``spare_33`` would have kept every joined cell closer (24.8
and 23.3 um against 33.2 um). The timing below leaves so much slack that
the rule was kept as it stands.

.. list-table::
   :header-rows: 1

   * - Cluster
     - From the middle (um)
     - To the farthest joined cell (um)
   * - ``spare_34`` (used)
     - 5.0
     - 33.2
   * - ``spare_46``
     - 11.6
     - 24.8
   * - ``spare_22``
     - 16.7
     - 44.8
   * - ``spare_33``
     - 20.3
     - 23.3
   * - ``spare_35``
     - 21.0
     - 49.2

The farthest joined cell of ``spare_34`` is the select in the equalizer.
Its net ``refresh_scale[0]`` ran that far in release 1.4 too.

Slack of the touched paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each net that the fix reads gains a load, the select's two inputs move to
the fix's output, and ``frame_snr[0]``'s net loses its branch to the
select. The table gives the worst slack through the driver of each net,
with its endpoint, on release 1.4's final database with the parasitics of
run ``release-1.4`` (``make eco3-reach``). Setup is at SS with 5% OCV, hold
at FF. Hold is the same in the func and shift modes on every row.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Worst hold endpoint
   * - ``frame_snr[0]`` (inverter)
     - 450.0
     - 64.7
     - ``u_hp.u_far_end.history[0][0]``
   * - ``frame_snr[1]`` (QN)
     - 396.7
     - 34.8
     - scan input of ``frame_snr[4]``
   * - ``frame_snr[2]`` (QN)
     - 399.3
     - 35.5
     - scan input of ``frame_snr[3]``
   * - ``frame_snr[3]`` (QN)
     - 371.5
     - 37.2
     - scan input of ``frame_snr[7]``
   * - ``frame_snr[4]`` (QN)
     - 367.8
     - 35.8
     - scan input of ``snr_sum[16]``
   * - ``frame_snr[5]`` (inverter)
     - 441.6
     - 69.1
     - ``u_hp.u_far_end.history[0][5]``
   * - ``frame_snr[6]`` (inverter)
     - 325.7
     - 44.9
     - ``u_hp.u_far_end.history[0][6]``
   * - ``frame_snr[7]`` (inverter)
     - 367.5
     - 28.9
     - ``u_hp.u_far_end.history[0][7]``
   * - Select inputs A2 and A3
     - 450.0 and 453.8
     - 68.3 and 70.1
     - ``u_eq.shadow_scale[0]``

Every touched path has over 300 ps of setup slack, five times the 60 ps
that one spliced spare costs at the reach (section Speed grade 1250, second
layout, Spare cells). The fix is longer than one spliced gate: three gate
levels, and 33.2 um from the cluster to the select, about twice the reach.
The worst setup paths of the QN nets end at the ring's answer register
(``u_ring.u_core_port.answer_data``), and the worst hold paths of the QN
nets are the scan links to the next flip-flop, which the extra load only
slows. The hold of ``frame_snr[0]``'s other loads can fall, because its net
loses the 33 um branch to the select and is routed again. The paths from
``frame_snr`` to ``shadow_scale[0]`` run from clk_half to clk_core, as
release 1.4's path from ``frame_snr[0]`` does, under the same load enable
(``refresh_done`` while ``half_phase`` is low). ``frame_snr`` is written
nine clk_half cycles before ``refresh_done``, so it is stable at the load,
and the constraints time the new paths as single-cycle paths of 800 ps,
with no new exception. The results of the ECO below give the figures on
the routed fix.

The ECO stage
~~~~~~~~~~~~~

``make eco3-final`` runs ``flow/spare_eco.tcl`` on release 1.4's final
database. The stage resolves the gate list, ranks the clusters and maps
each gate onto a free spare of its kind in the nearest cluster that holds
them all, so the mapping follows from the committed files alone. It takes
each spare's inputs off the cluster's tie net, connects the gates, and
moves the select's inputs. It then takes the wires off the touched nets
(the fix's six nets, the eight that it reads or leaves, and the tie net)
and routes them again in an incremental session. The fill stays, and the
stage fails if any cell was added, removed, resized, turned or moved. It
writes the mapping to ``reports/spares_used.tsv`` and the nets with new
wires to ``reports/nets_rerouted.tsv``.

If timing had needed it, the order of remedies would have been a spare in
the next cluster, a spare buffer for hold, and a higher routing layer for
the longest net. None was needed (subsection Results below).

Results
~~~~~~~

The ECO stage joined six spares of ``spare_34`` and gave 15 nets new wires
in 12 s (run ``eco3-closure`` in the run records): the fix's six nets, the
eight nets that it reads or leaves, and the cluster's tie net. No cell was
added, removed, resized, turned or moved, and sign-off's frozen check
found the base layers, ports, pins, pin order, outline and clock tree as
in release 1.4. ``spare_34`` keeps two ``INVx2``, two ``BUFx2``, one
``AND2x2``, ``AOI21x1``, ``OAI21x1`` and ``XOR2x1``, and its two flip-flops
free.

The slack of each rerouted net through its driver, before on release 1.4
with the parasitics of run ``release-1.4`` (``make eco3-reach``) and after
on ECO 3 with those of run ``eco3-closure`` (``make eco3-reach-after``).
Hold is the same in the func and shift modes on every row.

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, SS, before and after (ps)
     - Hold, FF, before and after (ps)
   * - ``frame_snr[0]`` (inverter)
     - 450.0, 420.9
     - 64.7, 53.3
   * - ``frame_snr[1]`` to ``[4]`` (QN)
     - 367.8 to 399.3, 356.7 to 385.5
     - 34.8 to 37.2, 38.4 to 39.8
   * - ``frame_snr[5]`` (inverter)
     - 441.6, 351.8
     - 69.1, 71.7
   * - ``frame_snr[6]`` (inverter)
     - 325.7, 316.0
     - 44.9, 47.7
   * - ``frame_snr[7]`` (inverter)
     - 367.5, 356.3
     - 28.9, 31.1
   * - The fix's six nets
     - 351.8 to 441.6 (after)
     - 65.2 to 89.9 (after)

The path into ``shadow_scale[0]`` lost 98 ps (450.0 to 351.8 ps), which is
what three gate levels and the 33 um wire to the select cost. No remedy
was needed. The block's worst paths are release 1.4's: sign-off gives
+18.7 ps of setup at SS and +15.4 ps of hold at FF, as in run
``release-1.4``.

On the case ``snr_init_0`` (256-QAM at 20 kHz, ``snr_init`` of 0), release
1.4 clears the integrator at frame 1's first data block, when it held
8,236 LSB, and ECO 3 at frame 0's, before it has integrated anything. The
model gives these symbol errors by frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - 0 and 1
     - 2
     - 3
     - 4
     - 5
   * - Release 1.4
     - 0
     - 1,269
     - 1,132
     - 848
     - 2
   * - ECO 3
     - 0
     - 1,264
     - 1,060
     - 725
     - 0

Frames 2 to 4 keep symbol errors in both functions, because the history of
``snr_init`` of 0 shrinks the weights of the first refreshes. The case
fails at the ports on release 1.4's RTL and final netlist and passes on
ECO 3's (``make eco3-cases-bad``, ``make eco3-gate-case-bad`` and their
passing twins). No top-level case has a measured frame SNR of 0, because
the frames that bring the eight-refresh mean to 0 leave hundreds of
symbol errors in both functions, which hide the loss of the integrator.

``make eco3-masks`` compares the two GDS files layer by layer. V1 to V5 and
M2 to M6 differ, so ten masks are remade. M1 and every layer below it are
release 1.4's.

Release 1.4's static drop stays as it is, because the grid does not
change. Its worst point is 1.26 mV deeper than release 1.2's, in the
channel between ``u_eq.u_wgt_even_a`` and ``u_eq.u_wgt_even_b``, because
release 1.4's clock tree placed a ``BUFx12f`` leaf buffer
(``clkbuf_leaf_80_clk_core``, 21.7 uW) on the last 5.2 um of a rail, beyond
the last M3 landing that feeds it (x = 87.972 um), where release 1.2 had a
``BUFx4`` (11.1 uW). The next strap of the grid would fall on the macro, so
that end of each channel rail is fed through M1 and M2 alone. The drop at
the landing is about the same in both layouts (16.06 and 15.54 mV), and
the rise along the rail grows from 2.07 to 3.85 mV. The grid is identical,
the cell power within 20 um differs by 1.4%, and no spare lies on that
rail (``scripts/compare_drop.py`` on the sign-off results of both layouts
of the grade in run ``release-1.4``). A
VDD landing near the channel's east end, or a keep-out for large clock
buffers there, would remove it. Neither was tried.

Speed grade 1250, third layout
------------------------------

The third layout of the 1250 MHz grade is release 1.5's function laid out
anew with a power grid designed from the block's own current map, so that
the block takes at most 2.0% of the supply on each rail and the top level
keeps 1.0% of the 3% limit. It is released as 1.6. Its sign-off level is
``fde_rx_1250c``, with the grade's limits unchanged and its own goal on the
drop (``ir_drop_pct`` at most 2.0) at release 1.0's feed points. Releases
1.0 to 1.5 stay as released.

The layout builds a copy of ECO 3's patched sources, which are release
1.4's sources with ECO 1's, ECO 2's and ECO 3's patches, and synthesizes
them anew. ECO 3's fix is therefore ordinary logic, and every spare cluster
is free again. The constraints, the spare plan, the clock tree and the
routing settings are the second layout's (``g1250c/settings.mk`` reads
``g1250b/settings.mk`` and changes only the sources, the build folder and
the grid). The testbench is release 1.5's, with ECO 3's twelve runs at a
core period of 0.8 ns.

Where the drop goes
~~~~~~~~~~~~~~~~~~~

Release 1.5 takes 19.4 mV (2.77%) on VDD and 14.7 mV (2.10%) on VSS at its
worst pins, at 71.5 mW. Its grid is one mesh over the whole core: M1 and
M2 rails on every row, M5 and M6 pairs every 5.4 um, M7 pairs every
5.12 um, and M8 and M9 pairs every 10 um, 2 um wide, with the feed points
on every other M9 strap of each rail. The macros draw two thirds of the
power in the south band.

.. list-table::
   :header-rows: 1

   * - Region
     - Power (mW)
     - Share
   * - Macros (south band, y below 43.1 um)
     - 48.0
     - 67%
   * - Cells in the channels between macros
     - 2.8
     - 4%
   * - Cells east of the macros, in the band
     - 3.9
     - 5%
   * - Cells north of the band
     - 16.9
     - 24%

The drop is split by stage at the hot points as follows. The router's own
analysis ran on release 1.5's final database with sign-off's instance
power and the same feed points, once as built and four times more with the
resistance of the upper stages cut to nearly nothing, from the top down.
At one pin, the difference between two of these runs is the drop across the
stage that the second one removed, and the rest is the drop in the rails.
The split is then scaled to sign-off's drop at that pin, which is the figure
that counts (``scripts/drop_stages.py``, run ``grid-stages`` in the run
records).

.. list-table:: VDD, release 1.5 (mV)
   :header-rows: 1

   * - Point
     - Pin, x and y (um)
     - Sign-off
     - M9 and M8 mesh
     - M7 to M5 straps
     - Vias M5 to M2
     - M2 and M1 rails
   * - Worst pin, in the channel between ``u_eq.u_wgt_even_a`` and
       ``u_eq.u_wgt_even_b``
     - 92.61, 24.03
     - 19.39
     - 9.19
     - 1.96
     - 1.29
     - 6.95
   * - Worst macro pin (``u_eq.u_wgt_even_a``)
     - 78.17, 22.27
     - 16.50
     - 12.27
     - 3.71
     - 0.51
     - 0
   * - North of the band
     - 80.30, 51.03
     - 11.19
     - 6.82
     - 0.72
     - 0.77
     - 2.88
   * - Cells east of the macros
     - 131.68, 1.35
     - 10.96
     - 8.94
     - 0.92
     - 0.87
     - 0.23

.. list-table:: VSS, release 1.5 (mV)
   :header-rows: 1

   * - Point
     - Pin, x and y (um)
     - Sign-off
     - M9 and M8 mesh
     - M7 to M5 straps
     - Vias M5 to M2
     - M2 and M1 rails
   * - Worst pin, in the same channel, at its west end
     - 82.84, 12.96
     - 14.70
     - 7.46
     - 1.16
     - 1.07
     - 5.01
   * - Worst macro pin (``u_eq.u_wgt_even_a``)
     - 78.17, 21.89
     - 10.77
     - 7.58
     - 2.77
     - 0.42
     - 0
   * - North of the band
     - 80.24, 51.30
     - 6.52
     - 3.92
     - 0.44
     - 0.48
     - 1.68
   * - Cells east of the macros
     - 132.41, 7.56
     - 6.67
     - 5.20
     - 0.50
     - 0.30
     - 0.68

Two stages carry most of the drop. The M9 and M8 mesh takes 47% to 82% at
every hot point, because 102 mA enter at 20 points of each rail and spread
sideways over 2 um straps. The rails take 7.0 mV at the worst pin, because
the channel rails run 5.2 um past their last M5 landing to the macro's
edge, and a ``BUFx12f`` clock buffer sits at that end.

The budget
~~~~~~~~~~

The goal is 2.0% of 0.7 V, which is 14.0 mV on each rail. The grid is
designed for 1.6% (11.2 mV) at sign-off, which leaves 0.4% of the supply
(2.8 mV) for a new netlist and clock tree whose hot cells fall elsewhere
than release 1.5's, and for the macro power, which is an estimate.

The router's analysis ranks grids in seconds, but it does not reproduce
sign-off's figure. On release 1.5 it reads 1.90% on VDD and 2.33% on VSS,
where sign-off reads 2.77% and 2.10% (run ``grid-stages``), and its worst
VDD pin lies elsewhere (90.07, 3.51 um). The same resistances, powers and
feed points went into both, so the difference lies in how the two tools
model the grid, and the factor between them moves with the grid: on the
third layout sign-off reads lower than the router. The router therefore
only ranks the ideas, and each grid that could be chosen was laid out and
judged by sign-off's own power and drop checks (``signoff run ... --only
power,ir`` with the level's configuration and ``-D grade=`` naming the
built variant, about 10 minutes).

At the worst VDD pin, sign-off's 19.4 mV must come down by 8.2 mV. The
split above says that the mesh and the rail ends carry most of it. The
split takes its proportions from the router and scales them to sign-off's
drop at the pin, so a stage's figure is only as good as the router's
picture of that stage. The sign-off runs below confirm the order: the mesh
is the larger lever.

The grid
~~~~~~~~

Two measures change the grid.

**Denser M8.** M8 may be at most 2 um wide, and 1 um apart at that width,
so a pair of 2 um straps needs 5 um and the densest repeat leaves 1 um to
the next pair: a pitch of 6 um instead of 10 um, with an offset of 2 um so
that the top pair stays inside the core (centres from 3.08 to 120.08 um).
That is 1.67 times the M8 metal and as many more V8 and V7 cuts. M8
carries no signal (signal routing stops at M7), so it costs no track.

**Straps at the rail ends.** The router's grid builder adds an M5 strap of
the rail's net next to the end of every rail that runs on for more than
half a strap pitch (2.7 um) past its last landing, which is every channel
between macros. It adds five straps of each rail, 0.12 um wide and 42.2 um
long (the band's height), 0.3 to 1.0 um from the macro edges, with a via
stack from M2 to M5 at every rail that they cross: 393 more stacks per
rail. On the trial's global route this took 0.56% of the M5 tracks, 0.30%
of M3, 0.26% of M4 and 0.08% of M7 (the V7 cuts of the denser M8), and
nothing of M2 and M6.

The M9 straps, the block's supply pins on M9 and the feed points stay as in
release 1.5. So do the rails, the M5 and M6 pairs every 5.4 um, the M7
pairs every 5.12 um, the macro straps and the via rules (V6 and V7 cuts
spaced at 0.34 um, V8 at 0.114 um). The sizes that change are in
``g1250c/settings.mk``.

The router ranked these grids on release 1.5's final database, with
sign-off's power (``make drop-whatif``, run ``grid-whatif``):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Release 1.5's
     - 1.90%
     - 2.33%
   * - M9 straps 4 um wide
     - 1.44%
     - 1.88%
   * - M8 pairs every 6 um
     - 1.57%
     - 2.09%
   * - Straps at the rail ends
     - 1.72%
     - 1.71%
   * - Rail ends and M8 (the third layout's grid)
     - 1.39%
     - 1.44%
   * - Rail ends, M8 and 4 um M9
     - 1.03%
     - 1.05%

Sign-off judged the built layouts of the third layout's netlist:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Run
   * - Release 1.5's (release 1.5's own layout)
     - 2.77%
     - 2.10%
     - ``release-1.5``
   * - Rail ends only
     - 2.32%
     - 1.51%
     - ``grid-variants``
   * - Rail ends and M8 (the third layout's grid)
     - 0.93%
     - 1.08%
     - ``grid-variants``, ``g1250c-closure``
   * - Rail ends, M8 and 4 um M9
     - 0.76%
     - 0.76%
     - ``g1250c-signoff-1``

The denser M8 takes the worst rail from 2.32% to 1.08%, so it is the
grid's main measure, and the rail ends take release 1.5's channel pins
out of the worst points.

Two more measures were tried and dropped. M9 straps 4 um wide, centred on
the feed points with the 1 um spacing that the kit asks between wide M9
wires, gave 0.76% on both rails. The kit's design rules, however, allow M9
no wider than 2 um (the M8 rules apply to M9, and M8's maximum width is
2 um). The flow's DRC deck does not flag such a strap, because its width
check removes every shape up to 4 um, so ``scripts/check_grid.py`` checks
the width of every M8 and M9 strap (``make g1250c-check-grid``). Narrow M9
straps of 1 um in the 3 um gaps between the 2 um straps were also asked of
the grid builder, which made none of them. M5 pairs every 2.7 um gained
0.02% in the router, at twice the M5 and M3 cost of the rail-end straps.
Denser M6 and M7 straps over the macros would cut the strap stage at the
macro pins, but take signal tracks where the channels' nets cross the
macros. A keep-out for large clock buffers at rail ends is not needed once
every rail end has a landing.

Results
~~~~~~~

The third layout signed off with 0.93% on VDD (6.49 mV) and 1.08% on VSS
(7.58 mV) at 71.65 mW, against release 1.5's 2.77% and 2.10%, so the block
keeps 0.9% of the supply below its 2.0% goal (run ``g1250c-closure``). At
the worst VDD pin the mesh still carries most of the drop (4.96 of
6.49 mV), and the rails only 0.58 mV, against 6.95 mV at release 1.5's
worst pin. Synthesis gave 60,993 cells with ECO 3's fix as ordinary logic.
Setup is +23.6 ps at SS with 5% OCV and hold +16.9 ps at FF, and 474
clk_core endpoints lie within 80 ps of setup at SS, against 660 in release
1.5. The spare clusters stand on release 1.4's grid points. No landing of
the new grid falls on one, so no point moved, and the clusters were placed
after global placement as in release 1.4, because the timing did not need
more.

Release 1.7
-----------

Release 1.7 is the fourth layout of the 1250 MHz grade. Its function repairs
five faults that were found in release 1.6 and leaves a sixth open, and its
shift mode times ``scan_en``, which no sign-off mode of release 1.6 times.
The sign-off level is ``fde_rx_1250d``, with the grade's limits unchanged.
Releases 1.0 to 1.6 stay as released.

The sources are ECO 3's patched sources with ECO 4's two patches,
``eco/eco4/rtl.patch`` for the RTL and ``eco/eco4/tb.patch`` for the
testbench and the unit tests. ``make eco4-src`` applies them to a copy in
``build/eco4/src`` and stops on any hunk that does not apply exactly. The
fourth layout (``g1250d/``) copies that tree and synthesizes it anew with the
third layout's settings, so the die, pins, pin order, spare plan, clock tree
and power grid are those of release 1.6 (section Speed grade 1250, third
layout). Only the constraints of ``scan_en`` differ.

The model gives release 1.7's function with ``--release 1.7`` and release
1.6's with ``--release eco3``. ``gen_cases.set_release("1.7")`` turns on four
flags on top of release 1.6's: ``PhaseLoop.HOLD_DATA``,
``FrequencyPath.FULL_COUNTS``, ``FrequencyPath.REFINED_CHECK`` and
``Demapper.ZERO_SCALE_0``.

Faults of release 1.6
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault in release 1.6
     - Cause
     - Release 1.7
   * - 1. A jump inside frame 0's pilot B (symbols 300 to 450), with 5 or 6
       data blocks a frame, is not re-acquired
     - Frame 0's data blocks, equalized with the mixed first bank, drive the
       decision-directed loop. Frame 1's check refresh then sees large
       deviations and a low ``S``, and no condition of the decision holds
     - The loop holds on the first bank's data blocks, and a new condition
       of the decision takes the jumps that are left
   * - 2. The check refresh re-acquires without a jump on a fading channel
       (one echo at -1 dB, 22 to 28 dB)
     - Noise in faded bins, whose estimate size ``A`` is small, passes the
       outlier thresholds and sets their quarter turns
     - Faded bins are left out of the check's counts
   * - 3. After a jump in frame 0, symbol errors last past frame 4 in frames
       of one or three data blocks
     - The new first refreshes are referred to a loop that the failed bank
       has still moved, and the check refresh after them sees a rotation
       with a low ``S``
     - The check refresh re-acquires again
   * - 4. After a core reset, a frame 0 in a QAM profile is sliced as QPSK
       by the reset profile. Frames 1 to 7 are spoiled, or the block
       re-acquires for nothing
     - The wrong decisions kick the loop's integrator, and the weight unit
       extrapolates the kick into frame 1's pilot reference
     - The loop takes no error from data payload until a good header has
       loaded its profile
   * - 5. A carrier slip outside the pilots can leave symbol errors one or
       two frames later (2 of 192 random slips)
     - The slip's pull-in kicks the integrator, and the weight unit
       extrapolates the kick into the next frame's pilot references
     - Not repaired. Release 1.8 repairs it (section Release 1.8)
   * - 6. Blocks of scale 0, equalized with no weights, give nonzero LLRs
       (label bit 1 at -2 or -1)
     - The demapper scales them as it scales any other block
     - Every LLR of a block of scale 0 is 0
   * - 7. ``scan_en`` is timed in no sign-off mode
     - The shift mode holds it at 1 by case analysis, and the functional
       mode at 0
     - The shift mode times it as an input on both shift clocks

Phase loop before the first good header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the first good header after a core reset, the slicer uses the reset
profile's QPSK levels. With frame 0 in a QAM profile its decisions are wrong,
and at the reset gains (``CFG_PL`` = 0x0009) they kick the integrator far
enough to turn frame 1's pilot reference (fault 4). Frame 0's data blocks are
also the only blocks that the first bank equalizes before any check refresh
has tested it. After a jump inside frame 0's pilot B that bank is mixed, and
the loop, locked to its output, moves the reference against which frame 1's
check refresh measures (fault 1).

From release 1.7 two flags keep such beats out of the loop's error. Both are
set by the core reset.

* ``first_bank`` holds every beat of a data block, payload and unique word
  alike. It is cleared at the start of the first block of nonzero scale that
  is not a data block, which is frame 1's pilot A, or by a profile load.
* ``data_held`` holds the payload of data blocks (beats 0 to 223). It is also
  set at the start of every block of scale 0, and cleared by the next profile
  load, which only a good header gives.

A held beat gives the loop no error, as a dropped beat does. Derotation,
slicing, the header decisions and the LLRs are unchanged, and the NCO goes on
advancing by ``pl_freq``. After a core reset the flags hold frame 0's data
blocks whole, and ``data_held`` ends at frame 1's header where that header is
good. After a re-acquisition, the frame of the new first refreshes has a
failed header, so ``data_held`` holds its data payload, which is sliced with
the profile of the last good header. Section Phase loop, Hold before a good
header, gives the cycle at which each flag acts.

Holding the payload alone was not enough. The model then still failed 23 of
the 48 pilot B jumps of ``model/check_first_frame.py`` (26 in release 1.6),
because the unique words of frame 0's data blocks, equalized with the mixed
bank, also moved the loop. The hold of unique words is kept to the first bank
after a core reset. A first version also held them after a re-acquisition,
and that left one of the 332 jumps of ``model/check_reacquire.py`` late
(256-QAM, seed 22, half turn at symbol 200 of pilot B, symbol errors in frame
5).

Check refresh
~~~~~~~~~~~~~

Release 1.7 changes the check refresh of section Release 1.3, Check
refreshes, in three ways. Each acts in check refreshes only, and the
decision is still made at the end of pilot B's check refresh.

**Faded bins.** A bin whose stored estimate has a coarse L1 size ``A``
below 24 counts as turn 0 in the turn counts and is counted beyond neither
threshold. This is the floor of releases 1.7 to 1.9. Release 1.10 takes only
the bins whose observation is small as well (section Release 1.10). Its observation is turned, tested and smoothed in as before. An
unfaded bin has an ``A`` of about 72 to 91. Through one echo at -1 dB at
25 dB, the 30 smallest estimates of the bins that pass the quarter threshold
without a jump have an ``A`` of 3 to 23, and the bins that pass the half
threshold 3 to 26. In release 1.6
they fill the quarter count in every run and the half count to 7 to 12. Noise
also sets the quarter turns of faded bins. Through one echo at -0.5 dB at
22 dB the spreads were 12 and 10 at ``S`` = 100, which meets the condition of
a spread of 12 from ``S`` 96. The floor therefore covers the turns as well as
the outlier counts.

The floor was chosen by running the model of release 1.6 once and
recomputing every decision for each floor. The fading runs are QPSK at 16 to
36 dB through one echo at -0.5, -1, -2 or -3 dB, two at -1 and -3 dB, or
three at -6 dB, with six seeds, once with ``CFG_PL`` 0x0030 and two data
blocks a frame and once with 0x0009 and one. The jump runs are those of
``model/check_reacquire.py``.

.. list-table::
   :header-rows: 1

   * - Floor on ``A``
     - False re-acquisitions in 1,764 fading runs
     - Decisions changed in the 332 jump runs
     - Decisions changed in the 621 near-end jumps
   * - 0 (release 1.6)
     - 56
     - 0
     - 0
   * - 12
     - 9
     - 0
     - 0
   * - 16
     - 3
     - 0
     - 0
   * - 20
     - 0
     - 0
     - 0
   * - 24 (release 1.7)
     - 0
     - 0
     - 0
   * - 28
     - 0
     - 0
     - 5
   * - 32
     - 0
     - 0
     - 7

A floor on the counts alone, without the turns, still met the spread
condition in the run through the echo at -0.5 dB at every floor from 20.

The table and the figures above hold for the floor of releases 1.7 to 1.9 on
the runs named there. None of those runs has a jump a few symbols into frame
0's pilot A, whose mixed bins this floor drops, so that the check of frame 1
can miss the jump for good (section Release 1.10).

**Full counts.** A fifth condition re-acquires on a spread of 12 or more
with both outlier counts at their limits (12 beyond the half threshold and 24
beyond the quarter threshold), from ``S`` 64. With the hold above, 4 of the 48
pilot B jumps still failed. They are quarter turns at symbol 450 at 10 kHz,
which give spreads of 0 and 29 to 30, agreeing commonest turns, full counts and ``S`` of
89 to 95. The spread is under 32 and ``S`` under 96, so no condition of
release 1.3 holds there. In the 110 runs without a jump of section Release
1.3, Recovery, the largest spread at ``S`` of 64 or more is 9.

**Re-acquiring again.** A sixth condition re-acquires when ``S`` is below
half the ``S`` of the check refresh that made the last re-acquisition. The
weight unit keeps that figure in a new register, which the core reset
clears, so the condition cannot hold before the first re-acquisition. It
finds fault 3, which the model shows in the ``pilot_b_jump`` frames with one
or three data blocks. There the check frame's header is still equalized with
the failed bank and moves the loop's phase while the new first refresh of
pilot A takes its loop figures. Frame 2's data pulls the loop back, but
frame 3's pilots were sampled before that, so frame 3's check refresh sees a
common rotation of about 38 degrees with an ``S`` of 8 to 21, against 155 to
158 at the re-acquisition. Every limit of
``S`` keeps the other conditions off, and the smoothing takes 4 to 6 frames
to remove the rotation. A second re-acquisition starts again from pilots that
the failed bank no longer reaches.

The new conditions join the table of section Release 1.3, Check refreshes:

.. list-table::
   :header-rows: 1

   * - Condition
     - From ``S``
     - What it finds
   * - A spread of 12 or more, 12 observations beyond the half threshold
       and 24 beyond the quarter threshold
     - 64
     - A late jump in frame 0's pilot B
   * - ``S`` below half the ``S`` of the last re-acquisition
     - any
     - New first refreshes that were referred to a loop that the failed
       bank moved

The price of the sixth condition is a second re-acquisition in many runs
with a jump in frame 0, which costs one more frame of zero LLRs and one more
failed header (subsection Model figures). No run of the model is pushed past
its bound by it.

Zero LLRs at scale 0
~~~~~~~~~~~~~~~~~~~~

Only blocks equalized with no weights carry scale 0 (section ECO 3,
metal-only fix of release 1.4). From release 1.7 the demapper takes the gain
exponent's floor for a beat of scale 0, whatever the modulation and
``llr_shift``, so every LLR of the block is 0 for any sample. Release 1.6
scales such a block like any other, and its zero samples give label bit 1 a
small negative LLR in some 16-QAM and 64-QAM profiles (demapper, section LLR
arithmetic). With the profile word 0x00510329 (16-QAM, ``llr_shift`` 0)
every word of such a block holds the LLRs 0 and -2 in turn. The interface
specification gives what you see at the ``llr`` port (section LLRs out).

Scan enable in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.6 time ``scan_en`` only in their layout flow, as a
functional input under a multicycle of the core periods in one shift period
(section Speed grade 1250, Clocks and budgets). On release 1.6's database
after the clock tree, that flow timed and repaired the hold of ``scan_en``
into the clk_core, clk_half and clk_qtr registers, but found no path into the
181 clk_ring registers, whose hold the ring crossings' exception hides. It
also allowed 12 core periods for setup, looser than the shift mode's budget.

Release 1.7's shift mode (``constraints/fde_rx_1250d_shift.sdc``) keeps
``test_mode`` at 1 and leaves ``scan_en`` free. ``scan_en`` takes the shift
mode's port budget of 40% outside (4 ns, minimum 0) on both shift clocks,
from the mean clock arrival, at SS, TT and FF. Each register's own clock
times its setup and hold, and the ring crossings' bound of one shift period,
without a hold check, covers the launch on the other clock. The layout flow
(``constraints/fde_rx_1250d_flow.sdc``) gives ``scan_en`` a minimum input
delay on clk_ring too, so that its hold into chain 7 is repaired, and bounds
its setup into every register by 6 ns, the 60% of the shift period that the
block has, in place of the multicycle.

The new shift mode was first run on release 1.6's layout unchanged and on a
trial layout of release 1.6's sources with the new flow constraints. In both,
``scan_en`` reaches 12,599 endpoints: the scan enables of 12,535 scan
flip-flops (12,354 on clk_core and 181 on clk_ring) and of the 64 FIFO row
clock gates. Sign-off's timing group passed all eight checks in both modes on
both layouts, and the slack of every endpoint that the old shift mode timed
stayed within 0.1 ps at FF. The worst paths from ``scan_en`` were:

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Setup
     - Hold
   * - Release 1.6, unchanged
     - SS
     - +3584.6 ps
     - +71.9 ps
   * -
     - TT
     - +4296.8 ps
     - +48.9 ps
   * -
     - FF
     - +4679.4 ps
     - +33.0 ps
   * - Trial, new flow constraints
     - SS
     - +3865.9 ps
     - +77.2 ps
   * -
     - TT
     - +4480.3 ps
     - +50.0 ps
   * -
     - FF
     - +4806.0 ps
     - +31.0 ps

The worst hold on release 1.6's layout was into the scan enable of
``u_ring.u_core_reset_sync.first`` on clk_ring, a path that the old flow
never timed. A copy of the shift constraints with a minimum input delay of
-100 ps on clk_core failed hold at ``scan_en`` (-69.0 ps at FF), so the mode
does check it.

Model figures
~~~~~~~~~~~~~

Two model checks judge the repairs, and the tables give their figures with
each release flag. Each check prints every run and exits with 1 when the
release that it judges fails. ``model/check_first_frame.py``
covers the frames after a core reset (faults 1 and 4). A restart fails on a
bad header, a re-acquisition, a symbol error in frame 1 or more than 2 in a
later frame, and a jump fails on a bad header or a symbol error from frame 5
on. The strict count in brackets fails a run on any bad header or symbol
error from its first judged frame on. A row without brackets has no strict
failure.

.. list-table:: ``python3 model/check_first_frame.py --release eco3`` and ``--release 1.7``
   :header-rows: 1

   * - Runs
     - Release 1.6, failed
     - Release 1.7, failed
   * - Half and quarter turns at symbols 300, 375 and 450 of frame 0's
       pilot B, 5 and 6 data blocks, 0 and 10 kHz, frames 0 and 1 in QPSK or
       256-QAM, ``CFG_PL`` 0x0030 (48)
     - 26
     - 0
   * - The ``pilot_b_jump`` frames with 6 data blocks, half turns at symbols
       350, 400 and 440, seeds 15, 21, 22 and 23 (12)
     - 6
     - 0
   * - The same with 3 data blocks (12)
     - 0
     - 0
   * - Half turns at symbols 13 to 223 of frame 0's pilot A, 6 data blocks
       (20)
     - 5
     - 0
   * - Quarter turns at symbols 508 to 511 of frame 0's pilot A, 6 data
       blocks (16)
     - 0
     - 0
   * - Restarts at ``CFG_PL`` 0x0009 with frame 0 in the frames' QAM profile,
       256-QAM at 44 dB, 64-QAM and 16-QAM at 38 dB, 1 to 6 data blocks,
       8 seeds (112)
     - 17 (19)
     - 0 (1)
   * - The same restarts with frame 0 in QPSK (160)
     - 0 (4)
     - 0 (4)
   * - Restarts at ``CFG_PL`` 0x0030, frame 0 in 256-QAM (48)
     - 0 (1)
     - 0 (1)
   * - Restarts at 10 kHz, reported only, frame 0 in QAM and in QPSK
       (24 each)
     - 12 (16) and 0 (2)
     - 1 (7) and 2 (5)

Of release 1.6's 17 failed restarts, 10 have symbol errors from frame 1 on
and 7 re-acquire without a jump, so frame 1 goes out as zero LLRs. The runs
that fail only the strict count have a single symbol error in frame 3 at
44 dB, where the MER dips to 32.5 dB, in both releases and with frame 0 in
QPSK as well as in QAM. In release 1.7 the quarter turns at symbol 450 of
pilot B at 10 kHz re-acquire on full counts.

``model/check_reacquire.py`` covers the re-acquisition (section Release
1.3, Recovery) and faults 2, 3 and 5. Release 1.7 adds three judged groups:
240 runs without a jump through fading channels (QPSK at 20 to 32 dB through
one echo at -0.5, -1 or -3 dB, two at -1 dB or three at -6 dB, three seeds,
in the two loop settings above), 192 half turns at symbol 200 of frame 0's
pilot B with one data block a frame (64 seeds, ``R`` 500) or three (128
seeds, ``R`` 768), and 192 quarter and half turns at random symbols of the header or a
data block of frame 3 or 4, with up to 3 kHz of offset, one or three data
blocks and either loop setting.

.. list-table:: ``python3 model/check_reacquire.py --release eco3`` and ``--release 1.7``
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Jumps of section Release 1.3, Recovery, free of symbol errors from
       their bound
     - 332 of 332
     - 332 of 332
   * - Re-acquisitions in the 110 runs without a jump of release 1.3
     - 0
     - 0
   * - Runs without a jump through fading channels that re-acquire
     - 33 of 240
     - 0 of 240
   * - Jumps in frame 0 with one or three data blocks a frame, free of
       symbol errors from frame 5, one data block at ``R`` 500 and three at
       ``R`` 768
     - 186 of 192
     - 192 of 192
   * - Slips outside the pilots, free of symbol errors after their frame
     - 190 of 192
     - 190 of 192
   * - Last frame with symbol errors after a jump in frame 0, 256-QAM,
       64-QAM and ``workload``
     - 4, 3 and 4
     - 3, 3 and 4
   * - Jumps near the ends of frame 0's pilots free of symbol errors from
       frame 5 (reported only), 256-QAM at 44 dB, 64-QAM at 38 dB and QPSK
       at 18 dB
     - 194, 207 and 188 of 207
     - 194, 207 and 202 of 207
   * - Runs that re-acquire twice, of the 292 jumps in frame 0 and of the
       621 near its pilots' ends
     - 0 and 2
     - 106 and 86

Both releases fail the check, release 1.6 on three groups and release 1.7 on
the slips alone. In release 1.7 the two late slips (seeds 1015 and 1147)
leave 1 symbol error each in the frame after the slip's.

``make eco4-model`` runs both checks with ``--release 1.7``, so it fails on
the slips, which release 1.8 repairs. ``make eco4-model-bad`` requires
``check_first_frame.py`` to fail release 1.6's function.

Case figures
~~~~~~~~~~~~

Four cases of release 1.3 change their figures. A case's ``figures_1_7``
entry in ``model/gen_cases.py`` gives the figures that the model must show
in release 1.7, where they differ.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.6
     - Release 1.7
   * - ``first_pilot_b``, ``first_pilot_b_p1``
     - One re-acquisition, clean from frame 3
     - One re-acquisition, 3 symbol errors in frame 3, clean from frame 4
   * - ``first_pilot_a``
     - One re-acquisition, clean from frame 4
     - Two re-acquisitions, clean from frame 4
   * - ``check_cut_b``
     - One re-acquisition, clean from frame 5
     - Two re-acquisitions, clean from frame 5

In ``first_pilot_b`` the headers of frames 1 and 2 fail, so from release
1.7 ``data_held`` keeps frame 2's payload out of the loop. In release 1.6
those decisions, made with the reset profile's QPSK levels on 256-QAM,
happened to help the loop. Frame 3's check refresh gives an ``S`` of 65,
above half of the 123 of the re-acquisition, so it keeps the estimates, and
the smoothing leaves the 3 symbol errors in frame 3 at a worst MER of
33.8 dB. The bound of frame 5 of section
Release 1.3, Recovery, still holds. In ``first_pilot_a`` the check refresh of
frame 3 gives an ``S`` of 26 against 116 at the first re-acquisition, and in
``check_cut_b`` the check of frame 4 gives 59 against 123. Each of them
re-acquires again, sends that frame as zero LLRs, fails one more header, and
is still clean from its frame of release 1.6.

The streams of every case change except those of ``slip``, which release 1.7
gives word for word. ``ring.hex`` and ``fbin.hex`` never change.

.. list-table::
   :header-rows: 1

   * - Cases
     - Files that change
   * - ``multipath``, ``workload``, ``workload_p1``, ``workload_jump``,
       ``pilot_b_jump``, ``pilot_b_last``, ``pilot_b_repeat``,
       ``pilot_a_cut``, ``snr_init_0``
     - ``llr.hex``
   * - ``short``
     - ``eqbin.hex``, ``tsym.hex``
   * - ``badcrc``, ``both_pilots``, ``cfo``, ``cfo_p1``, ``qam256_cfo``,
       ``first_pilot_b``, ``first_pilot_b_p1``, ``check_pilot_b``,
       ``first_cut_a``
     - ``eqbin.hex``, ``tsym.hex``, ``llr.hex``
   * - ``first_pilot_a``, ``check_cut_b``
     - ``eqbin.hex``, ``tsym.hex``, ``llr.hex``, ``prof.hex``

Every case sends frame 0 in QPSK, and frame 0's data blocks are the first
bank after the reset, so from release 1.7 they no longer drive the loop. The
derotation of frame 0's data blocks changes, and with it their LLRs. Where
the loop's phase or frequency differs when the weight unit samples it for a
pilot, the new bank and therefore ``eqbin`` change too, and ``tsym``, the
model's inverse transform of ``eqbin``, with it. In the re-acquiring cases
the payload is also held until the next good header, and the second
re-acquisitions of ``first_pilot_a`` and ``check_cut_b`` add a failed report
each. The floor of faded bins and the demapper's rule change no stream of an
earlier case, because no decision of theirs moves with the floor, and their
blocks of scale 0 are QPSK or 256-QAM, whose zero samples already give zero
LLRs.

Open points
~~~~~~~~~~~

**Fault 5 is not repaired in release 1.7.** A few of the random slips
outside the pilots of ``model/check_reacquire.py`` leave symbol errors in
the frame after the slip's (subsection Model figures), and the top-level
case ``slip_uw`` is a listed miss of release 1.7 (verification, section
Release 1.7). Release 1.8 repairs the fault, and its section gives the cause.

**Margin of the full-counts condition.** Its spread of 12 lies close to the
largest spread that the runs without a jump give (subsection Check refresh),
and it rests on those runs and on the fading runs above. No other sweep of
fading or low SNR was run for it.

**Floor of faded bins.** The floor of 24 rests on the model's sweeps alone,
QPSK at 16 to 36 dB through up to three echoes. No 0 dB echo was run, and
nothing at 38 to 44 dB through the echo at -0.5 dB.

**Re-acquiring again** detects a stale reference. It does not remove it, so
a check refresh whose ``S`` stays just above half can leave the smoothing to
take the rotation out over several frames, as in ``first_pilot_b``.

**Fault 3 is repaired only at the model's round trips.** The bound of frame
5 after a jump in frame 0 holds with one data block a frame at ``R`` 500 and
with three at ``R`` 768, the round trips of the figures above. Release 1.7
misses it with three data blocks at round trips of 512 to 704 cycles, with
one at 1024, and with two, four and five at other round trips (run record
``model-1.9``), which the model of release 1.7 could not run. Release 1.9
repairs the fault at every round trip.

**Restarts at 10 kHz** at the reset gains keep symbol errors after frame 1
in both releases (subsection Model figures). They are reported and not
judged. With frame 0 in QPSK, release 1.7 is worse in one run: seed 32 with
one data block a frame keeps 150, 40 and 3 symbol errors in frames 4 to 6,
where release 1.6 keeps none. Its cause was not traced.

**Full counts in the cases.** No top-level case reaches the full-counts
condition. Only the model's quarter turns at symbol 450 of pilot B at 10 kHz
do.

**Scan enable.** A capture between clk_core and clk_ring registers, and the
launch of ``scan_en`` on the other shift clock, have only the one-period
bound and no hold check, as before. This holds only while a capture never
pulses both clocks together across the ring handshake. The Liberty timing
model is still written from the functional constraints with ``scan_en`` at
0, so it has no ``scan_en`` arcs.

**Model limits.** The model of release 1.7 refused round trips above 768
cycles and frames of one data block from about 540, so its one-block runs
used 500 and its one-block cases 256. Release 1.9's model lifts both limits
(section Release 1.9, Model). It does not reproduce fault 1 with quarter
turns at symbols 508 to 511 of pilot A, which pass in release 1.6 as well.

**What was run.** The figures of this section come from the model and from
simulation of the RTL. No new case was run on a netlist for it, and the
fourth layout's netlist is checked by its own sign-off.

Cost
~~~~

Release 1.7 needs no port, macro, pin or clock, and no pipeline stage. It
adds 10 registers, ``first_bank`` and ``data_held`` in ``fde_pl`` and the 8
bits of ``reacquire_snr`` in ``fde_wu``. The gates are small:

* in ``fde_pl``, the hold's gate on the detectors' valid,
* in each ``wu_bin``, a compare of ``A`` with 24, the gates on the two
  outlier flags and a 2-bit multiplexer in front of the turn register,
* in ``fde_wu``, the full-counts term on the existing flags and counts, and
  one 8-bit compare for the second new term,
* in ``fde_dm``, a zero test of ``dm_scale`` in front of the exponent's
  clamp.

Synthesis of the fourth layout's sources gives 60,831 cells by sign-off's
count, 154 fewer than
release 1.6's. Both fixed latencies and the throughput are unchanged. On the
repaired RTL the bench measured a loop latency of 7 cycles and a header
latency of 14 cycles.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The fourth layout's results and its sign-off are given in the releases
document and in the README.

Release 1.8
-----------

Release 1.8 is the fifth layout of the 1250 MHz grade. Its function repairs
the one fault of release 1.6 that release 1.7 leaves open, the slip outside
the pilots (fault 5 of section Release 1.7). The sign-off level is
``fde_rx_1250e``, with the grade's limits, modes and goals unchanged.
Releases 1.0 to 1.7 stay as released.

The sources are ECO 4's patched sources with ECO 5's two patches,
``eco/eco5/rtl.patch`` and ``eco/eco5/tb.patch``, which ``make eco5-src``
applies to a copy in ``build/eco5/src``. The fifth layout (``g1250e/``)
synthesizes that copy anew with the fourth layout's settings and
constraints, on release 1.0's die, pins and pin order. The model gives
release 1.8's function with ``--release 1.8``, which turns on
``PhaseLoop.PULL_FLAG`` and ``FrequencyPath.KEEP_ON_PULL`` on top of release
1.7's flags.

Cause of the late errors
~~~~~~~~~~~~~~~~~~~~~~~~

A slip in a header or data block is pulled back on the next known symbols,
and the pull takes about half a block. Each pilot is rotated back by the
loop's phase extrapolated to it (section Equalizer and weight unit, Phase
reference), and the weight unit samples the loop while the loop works
through blocks one to four behind the pilot. A pilot sampled before the loop
meets the slip is rotated by the old phase, and one sampled after the pull
by the new phase. Both differ from the carrier by a whole number of quarter
turns, which the quarter-turn choice removes. A pilot sampled during the pull
is rotated by a phase in between, and the integrator's kick, up to about
1,500 LSB of ``pl_freq`` after a half turn, adds about 16 degrees for each
block of the extrapolation. Smoothing then turns that pilot's bins by a few
degrees against the other pilot's, and at 256-QAM the next frame carries
symbol errors.

Repair
~~~~~~

The phase loop flags a pull (section Phase loop, Pull flag): a test of four
known beats that finds 7 or 8 of their 8 symbols outside the sector of 45
degrees around the I axis raises ``pl_pull`` for the next 255 beats. A
refresh after a pilot's check refresh whose sample finds the flag up keeps
its estimates (section Equalizer and weight unit, Refreshes that keep their
estimates). It rejects every observation without counting them, so the bank
takes that pilot's previous weights, which lie on the same reference as the
other pilot's. No pilot keeps twice in a row, so a bin is refreshed at least
every second frame whatever the flag does. The loop itself, the first
refreshes, the check refreshes and the decision to re-acquire are unchanged.
The test counts symbols outside the sector instead of summing their errors,
because after a jump near either end of frame 0's pilots the residual errors
are large for frames without any slip, and a refresh held on them would keep
estimates that need the refresh.

Model figures
~~~~~~~~~~~~~

.. list-table:: Model checks at ``--release 1.7`` and ``--release 1.8``
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Slips outside the pilots free of symbol errors after their frame
       (``check_reacquire.py``)
     - 190 of 192
     - 192 of 192
   * - The same on a second draw of 3,000 slips (``--only slips --slips
       3000 --slip-seed 11``) and on a third of 2,000 (seed 7)
     - 1,978 of 2,000 (seed 7)
     - 3,000 of 3,000 and 2,000 of 2,000
   * - Jumps of section Release 1.3, Recovery, free of symbol errors from
       their bound, and re-acquisitions in its 110 runs without a jump
     - 332 of 332, 0
     - 332 of 332, 0
   * - Runs without a jump through fading channels that re-acquire
     - 0 of 240
     - 0 of 240
   * - Jumps in frame 0 with one or three data blocks a frame free of
       symbol errors from frame 5, one data block at ``R`` 500 and three at
       ``R`` 768
     - 192 of 192
     - 192 of 192
   * - Jumps near the ends of frame 0's pilots free of symbol errors from
       frame 5 (reported only), 256-QAM, 64-QAM and QPSK
     - 194, 207 and 202 of 207
     - 194, 207 and 201 of 207
   * - Refreshes that keep their estimates in the 110 runs without a jump
       and in the 240 fading runs (reported only)
     - no such refresh
     - 3 (QPSK at 5 dB once, and ``pilot_b_last``) and 0
   * - ``check_slip.py --variants``, with and without ``--qam256``
     - 60 of 60
     - 60 of 60
   * - ``check_jumps.py``, ``check_cfo.py``
     - PASS, PASS
     - PASS, PASS

The figures of ``check_first_frame.py`` are in the run record
``model-1.8``. In the second draw a refresh keeps its estimates in 1,510 of
the 3,000 slips, so the flag acts well beyond the few slips that failed in
release 1.7.

Cases
~~~~~

Two cases are added in ``tests/cases/eco5``: ``slip_header_three`` (a half
turn at symbol 431 of frame 3's header, three data blocks, ``CFG_PL``
0x0009, 1,487.3 Hz) and ``slip_header_filler`` (a half turn at symbol 102 of
frame 3's header, one data block, ``CFG_PL`` 0x0030, 1,241.1 Hz). Each is held
by the port judge to no symbol error from frame 4. Both fail it with release
1.7's streams and pass with release 1.8's, and ``slip_uw``, release 1.7's
listed miss, now passes too. The offsets are those of the random draw that
found them, because release 1.7 keeps its errors only near them. Of the
earlier cases, only ``pilot_b_last`` changes its streams: frame 4's pilots
keep their estimates, and frame 3 keeps its 6 symbol errors as in release
1.7. The ECO 4 cases are written again in ``tests/cases/eco5`` because their
``sent.json`` names the release.

Open points
~~~~~~~~~~~

**A slip of less than a quarter turn** is not flagged, because its known
symbols stay inside the sector. Such a slip is no lock point of the
decision-directed loop, which pulls it in on the payload.

**The test and its hold** were chosen on the model's slips and jumps alone.
A slip whose known symbols never put 7 of 8 of one test outside the sector
is not flagged. The hold of 255 beats was enough in every slip of the model
of release 1.8, which took one data block at ``R`` 500 or three at 768 and
offsets up to 3 kHz. At the reset loop setting and other frame lengths and
round trips the integrator's kick outlasts it, and releases 1.8 to 1.10 leave
bit errors in a frame after the slip's (section Release 1.11, Pull of a slip
at the reset loop setting). Release 1.11 holds the flag while the kick
lasts.

**Fault 3 at other round trips.** Like release 1.7, release 1.8 meets the
bound of frame 5 after a jump in frame 0 only at the round trips of the
figures above. With three data blocks at round trips of 512 to 704 cycles
and with one at 1024 it misses it, and with two, four and five data blocks
at other round trips (section Release 1.9, Cause). The slips'
figures are taken at the same round trips, one data block at ``R`` 500 and
three at ``R`` 768.

**What was run.** The figures of this section come from the model and from
simulation of the RTL. No case was run on the fifth layout's netlist apart
from its sign-off.

Cost
~~~~

Release 1.8 needs no port, macro, pin or clock, and no pipeline stage. It
adds 32 registers: 17 in ``fde_pl`` for the flag, 9 in ``fde_wu`` (the
sampled flag, the block's decision, the two last decisions, ``hold_keep``
and four stages of its copy for the count of rejections), 2 bits in the pair
and spare registers, and 2 in each of the two ``wu_bin`` instances.
Synthesis of the fifth layout's sources gives 61,781 cells by sign-off's count, 950 more than
release 1.7's. Both fixed latencies and the throughput are unchanged, and
the bench measured a loop latency of 7 cycles and a header latency of 14.

Release 1.9
-----------

Release 1.9 is the sixth layout of the 1250 MHz grade. Its function repairs
fault 3 of section Release 1.7, symbol errors after a jump in frame 0's
pilots that last past frame 4 with frames of one or three data blocks, at
every round trip that the interface allows (section Interface, Time-domain
symbols back: 256 to 1024 core cycles). Releases 1.7 and 1.8 meet the bound
only at the round trips that their model figures use. The sign-off level is
``fde_rx_1250f``, with the grade's limits, modes and goals unchanged.
Releases 1.0 to 1.8 stay as released.

The sources are ECO 5's patched sources with ECO 6's two patches,
``eco/eco6/rtl.patch`` and ``eco/eco6/tb.patch``, which ``make eco6-src``
applies to a copy in ``build/eco6/src``. The sixth layout (``g1250f/``)
synthesizes that copy anew with the fourth layout's settings and
constraints, on release 1.0's die, pins and pin order. The model gives
release 1.9's function with ``--release 1.9``, which turns on
``PhaseLoop.COAST`` on top of release 1.8's flags.

Cause
~~~~~

A re-acquisition takes effect at the check frame's first data block. From
there the equalizer sends blocks of scale 0 until the next frame's pilots,
the first refreshes of the new estimates, have filled a bank, which is
swapped in at that frame's first data block (section Release 1.3,
Re-acquisition). Each first refresh is referred to the loop's phase
extrapolated to its pilot (section Equalizer and weight unit, Phase
reference). At a long round trip the loop still takes its error from blocks
that the failed bank equalized, the check frame's pilots and header and the
blocks in flight, after the weight unit has sampled it, and it keeps the
frequency that those blocks wound up until release 1.3 drops it at the first
block of the new weights. That block therefore reaches the loop at another
phase than the one to which its weights were referred. The estimates and the
loop differ by a common rotation, which the next check refresh sees. Release
1.7's second re-acquisition acts only where the check's ``S`` falls below
half of the re-acquisition's. Above that the smoothing takes the rotation
out over several frames, and a second re-acquisition's first refreshes are
referred in the same way.

In the model of release 1.8, a half turn at symbol 200 of frame 0's pilot B
at 44 dB, frames 0 and 1 in QPSK and the rest in 256-QAM, leaves symbol
errors from frame 5 on in 165 of 3,328 runs over the round trips of 256 to
1024 cycles in steps of 64 with one to six data blocks a frame (subsection
Model figures). With ``D`` data blocks the misses lie where the round trip,
counted in blocks, is at least ``D - 1`` and below ``D``, modulo the frame's
``D + 3`` blocks: one data block at 1024 cycles, two at 256 to 448, three
at 512 to 704, four at 768 to 960 and five at 1024. Six data blocks were
clean at every round trip.

Repair
~~~~~~

The phase loop coasts from the write of a descriptor of scale 0 to the start
of the first block of the new weights (section Phase loop, Coast). While it
coasts, ``pl_ref`` gives the coasting phase, the NCO's phase in the last
cycle before the coast, and ``pl_freq`` gives 0, so both first refreshes are
referred to that one phase. The first block of the new weights starts at the
coasting phase, and the integrator is dropped there as in release 1.3. The
errors of the beats that were derotated before that load are dropped too. The
loop itself goes on tracking the blocks of the failed bank, so the check
frame's header is decoded as before, and the blocks of scale 0 give it no
error. The new weights and the loop therefore start from the same phase
whatever the round trip, the frame length or the number of blocks in flight,
and a second re-acquisition is referred in the same way as the first.

After a core reset the loop coasts until the first block of weights. The
NCO does not move in that time, because every block is 0, so the outputs are
those of release 1.8. The streams of a case change only where it
re-acquires.

Model
~~~~~

The model of release 1.9 runs every round trip from 256 to 1024 cycles, with
any number of data blocks a frame. It refused round trips above 768 cycles
before. It adds the frame SNR summary when it runs pilot B, and the RTL
adds it when pilot B's last pair leaves the weight unit, about 300 cycles
later, so no header of a case may end within 384 cycles after a pilot B
(512 before). A check that judges only symbols and LLRs may pass such a
schedule, because the summary feeds only the far-end field of the report,
and ``check_reacquire.py`` does so for its jumps over the round trips. At a round trip of
1024 cycles with one data block a header ends after the next frame's pilot
B, and the model now adds every summary since the last header in order, as
the RTL does, where it added only the latest. No case of an earlier release
changes its streams by either change.

Model figures
~~~~~~~~~~~~~

``check_reacquire.py`` now runs its jumps in frame 0 at every round trip
from 256 to 1024 cycles in steps of 64, with one data block a frame (64
seeds), three (128 seeds), and two, four, five and six (16 seeds each),
3,328 runs. Its other groups keep their round trips (one data block at
``R`` 500, three at ``R`` 768).

.. list-table:: Model checks at ``--release 1.8`` and ``--release 1.9``
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Jumps in frame 0 over the round trips free of symbol errors from
       frame 5 (3,328 runs)
     - 3,163 of 3,328
     - 3,328 of 3,328
   * - The same with one data block at 1024 cycles, and with three at 512
       to 704 cycles
     - 34 of 64, and 415 of 512
     - 64 of 64, and 512 of 512
   * - Jumps of section Release 1.3, Recovery, free of symbol errors from
       their bound, and re-acquisitions in its 110 runs without a jump
     - 332 of 332, 0
     - 332 of 332, 0
   * - Runs without a jump through fading channels that re-acquire
     - 0 of 240
     - 0 of 240
   * - Slips outside the pilots free of symbol errors after their frame, and
       on the draws of 3,000 (seed 11) and 2,000 (seed 7)
     - 192 of 192, 3,000 of 3,000 and 2,000 of 2,000
     - 192 of 192, 3,000 of 3,000 and 2,000 of 2,000
   * - Jumps near the ends of frame 0's pilots free of symbol errors from
       frame 5 (reported only), 256-QAM, 64-QAM and QPSK
     - 194, 207 and 201 of 207
     - 194, 207 and 201 of 207
   * - Refreshes that keep their estimates in the 110 runs without a jump
       and in the 240 fading runs (reported only)
     - 3 and 0
     - 3 and 0
   * - ``check_first_frame.py``, judged groups and restarts at 10 kHz
       (reported only)
     - 0 failures, 0 and 1 of 24
     - 0 failures, 0 and 1 of 24
   * - ``check_slip.py --variants``, with and without ``--qam256``
     - 60 of 60
     - 60 of 60
   * - ``check_jumps.py``, ``check_cfo.py``
     - PASS, PASS
     - PASS, PASS

The figures come from run record ``model-1.9``. Release 1.9 changes no
figure of the other groups.

Cases
~~~~~

Two cases are added in ``tests/cases/eco6``, each a half turn at symbol 200
of frame 0's pilot B at 44 dB without offset, ``CFG_PL`` 0x0030, frames 0
and 1 in QPSK in profile 0 and frames 2 to 9 in 256-QAM in profiles 1 to 8:
``jump_one_block_1024`` (one data block a frame, round trip 1024 cycles,
seed 12) and ``jump_three_blocks_640`` (three data blocks, round trip 640
cycles, seed 15). Each is held by the port judge to no symbol error from
frame 5. Both fail it with release 1.8's streams and pass with release
1.9's. Release 1.8 re-acquires twice in ``jump_one_block_1024`` and keeps
339 symbol errors in frame 5, and keeps 35 and 1 symbol errors in frames 5
and 6 of ``jump_three_blocks_640``. The testbench took round trips up to 768
cycles only and now takes the interface's 256 to 1024.

Thirteen earlier cases change their streams, each of them a case that
re-acquires, and are written again in ``tests/cases/eco6``. In
``first_pilot_a`` and ``check_cut_b`` one re-acquisition now suffices where
release 1.7 needed two (a case's ``figures_1_9`` entry), and each is clean
one frame earlier than in release 1.8, from frame 3 and frame 4. In
``first_pilot_b`` and ``first_pilot_b_p1`` the 3 symbol errors of frame 3
are gone. Every other case gives release 1.8's streams word for word.

Open points
~~~~~~~~~~~

**The figures rest on the model's frames.** The round trips were swept with
one to six data blocks, a half turn at one place, no offset and 256-QAM,
and the other groups of ``check_reacquire.py`` at their own round trips
alone.

**Carrier offset while the loop coasts.** The coasting phase does not
advance, so the carrier turns against it from the coast's start to the first
block of the new weights, up to about 8 blocks at 20 kHz and a round trip of
1024 cycles. The first refreshes take the carrier's phase at their pilots,
and the frames up to the check frame carry what is left, as release 1.3's
drop of the integrator does.

**What was run.** The figures of this section come from the model and from
simulation of the RTL. No case was run on the sixth layout's netlist apart
from its sign-off.

Cost
~~~~

Release 1.9 needs no port, macro, pin or clock, and no pipeline stage. It
adds 31 registers to ``fde_pl``: the 4-bit count of descriptors of scale 0
in the FIFO, the 24-bit coasting phase and a 3-bit count of the cycles whose
errors are dropped after the load. A multiplexer in front of the NCO's
adders loads the coasting phase, two others choose ``pl_ref`` and
``pl_freq``, and gates drop the loop filter's errors. Synthesis of the sixth
layout's sources gives 61,859 cells by sign-off's count, 78 more than release
1.8's. Both fixed latencies and the throughput are unchanged, and the bench
measured a loop latency of 7 cycles and a header latency of 14 (run
``g1250f-closure``).

Release 1.10
------------

Release 1.10 is the seventh layout of the 1250 MHz grade. Its function
repairs the recovery after a quarter or half turn a few symbols into frame
0's pilot A, which releases 1.7 to 1.9 may never re-acquire: the check
refresh of frame 1 keeps the mixed estimates, and every later header fails
until a core reset. The sign-off level is ``fde_rx_1250g``, with the grade's
limits, modes and goals unchanged. Releases 1.0 to 1.9 stay as released.

The sources are ECO 6's patched sources with ECO 7's two patches,
``eco/eco7/rtl.patch`` and ``eco/eco7/tb.patch``, which ``make eco7-src``
applies to a copy in ``build/eco7/src``. The seventh layout (``g1250g/``)
synthesizes that copy anew with the fourth layout's settings and
constraints, on release 1.0's die, pins and pin order. The model gives
release 1.10's function with ``--release 1.10``, which turns on
``FrequencyPath.FADED_OBS`` on top of release 1.9's flags.

Cause
~~~~~

Release 1.7's floor of faded bins (section Release 1.7, Check refresh)
counts a bin whose stored estimate has an ``A`` below 24 as turn 0 and
beyond neither threshold. A jump a few symbols into frame 0's pilot A mixes
the old and the new phase in the first refresh, and in a few bins the two
parts nearly cancel, so their estimates are small. Those are the mixed bins
that the check exists to count. The floor drops them, and the spread and
both outlier counts of frame 1's check fall just short of their limits. In
the model, a quarter turn at symbol 16 (``pilot_b_jump`` frames at 5 kHz,
256-QAM at 44 dB, seed 22) gives a spread of 9, 10 observations beyond the
half threshold and 18 beyond the quarter threshold at ``S`` 130. The check runs
only in frame 1, so the block keeps the mixed estimates. Every later header
fails its CRC, and the data are demapped with the profile of the last good
header, the reset profile.

Release 1.3's model, which has no floor, re-acquires every flat run of the
group of pilot A below (run record ``model-1.10``). Without the floor,
though, the fading runs of release 1.6's fault 2 re-acquire again without a
jump (section Release 1.7, Check refresh: 56 of 1,764 in release 1.6's
model).

Repair
~~~~~~

A bin counts as faded only where the coarse L1 size of its observation, the
same coarse values that choose its quarter turn, is below 40 as well. A
faded channel makes both the estimate and the observation small, while a
jump leaves a small estimate beside an observation of the channel's full
size. A faded bin is counted as in release 1.7. Any other bin whose
estimate is small counts with its own turn and outlier flags. The
observation is turned, tested and smoothed in as before.

The observation floor was chosen by running the model at each floor on
1,764 fading runs set up as in section Release 1.7, Check refresh (QPSK at 16 to
36 dB through one echo at -0.5, -1, -2 or -3 dB, two at -1 and -3 dB, or
three at -6 dB, six seeds, both loop settings) and on the 448 jumps of
``check_reacquire.py``'s group of pilot A (symbols 13 to 40, quarter and
half turns, flat in 256-QAM at 44 dB and 64-QAM at 38 dB with three seeds
in ``pilot_b_jump``'s frames (5 kHz, three data blocks at 768 cycles), and
through the multipath case's channel at 10 kHz with three data blocks at
768 cycles and five at 512):

.. list-table:: ``model/check_faded.py --sweep`` (run ``model-1.10``)
   :header-rows: 1

   * - Observation floor
     - Re-acquisitions in the 1,764 fading runs
     - Jumps into pilot A late (flat, multipath)
   * - None, the estimate floor alone (release 1.9)
     - 0
     - 36 of 448 (11, 25)
   * - 24
     - 3
     - 9 (0, 9)
   * - 32
     - 0
     - 9 (0, 9)
   * - 40 (release 1.10)
     - 0
     - 9 (0, 9)
   * - 48
     - 0
     - 11 (0, 11)
   * - 56
     - 0
     - 15 (0, 15)
   * - 64
     - 0
     - 17 (0, 17)
   * - 80
     - 0
     - 29 (8, 21)

40 is the largest floor that loses no more jumps than 32, and one step of 8
above the first floor at which every fading run stays quiet. From 48 the
floor takes mixed bins again, first through the multipath case's channel and
from 80 on the flat channel too.

Model figures
~~~~~~~~~~~~~

``check_reacquire.py`` gains the group of pilot A above (``--only
pilot-a``), judged by section Release 1.3, Recovery: no symbol error from
frame 5.

.. list-table:: Model checks at ``--release 1.9`` and ``--release 1.10``
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.10
   * - Jumps at symbols 13 to 40 of frame 0's pilot A free of symbol errors
       from frame 5: flat (336 runs), through the multipath case's channel
       (112 runs)
     - 325 of 336, 87 of 112
     - 336 of 336, 103 of 112 (9 listed misses)
   * - Jumps in frame 0 over the round trips free of symbol errors from
       frame 5 (3,328 runs)
     - 3,328 of 3,328
     - 3,328 of 3,328
   * - Jumps of section Release 1.3, Recovery, free of symbol errors from
       their bound, and re-acquisitions in its 110 runs without a jump
     - 332 of 332, 0
     - 332 of 332, 0
   * - Runs without a jump through fading channels that re-acquire, in
       ``check_reacquire.py`` and in ``check_faded.py``
     - 0 of 240, 0 of 1,764
     - 0 of 240, 0 of 1,764
   * - Slips outside the pilots free of symbol errors after their frame, and
       on the draws of 3,000 (seed 11) and 2,000 (seed 7)
     - 192 of 192, 3,000 of 3,000 and 2,000 of 2,000
     - 192 of 192, 3,000 of 3,000 and 2,000 of 2,000
   * - Jumps near the ends of frame 0's pilots free of symbol errors from
       frame 5 (reported only), 256-QAM, 64-QAM and QPSK
     - 194, 207 and 201 of 207
     - 194, 207 and 202 of 207
   * - Refreshes that keep their estimates in the 110 runs without a jump
       and in the 240 fading runs (reported only)
     - 3 and 0
     - 3 and 0
   * - ``check_first_frame.py``, judged groups and restarts at 10 kHz
       (reported only)
     - 0 failures, 0 and 1 of 24
     - 0 failures, 0 and 1 of 24
   * - ``check_slip.py --variants``, with and without ``--qam256``
     - 60 of 60
     - 60 of 60
   * - ``check_jumps.py``, ``check_cfo.py``
     - PASS, PASS
     - PASS, PASS

The figures of release 1.10 come from run record ``model-1.10``, and those
of release 1.9 from ``model-1.9`` and, for the group of pilot A and
``check_faded.py``, from ``model-1.10``.

The nine listed misses are quarter turns through the multipath case's
channel, with three data blocks at symbols 13, 14, 17 and 18 and with five
at 13 to 17. Their check frame fills both outlier counts, but its ``S`` of
93 to 105 lies under both counts' limits (112 and 116) and its spread of 4
to 11 under the 12 of the full-counts condition, so no condition of
sections Release 1.3 and Release 1.7 holds. Release 1.3's model, which has
no floor of faded bins, leaves eight of the nine late too (all but five data
blocks at symbol 13) and 22 runs of this group through that channel in all,
so the floor is not their main cause. ``check_reacquire.py`` lists them by
name: a listed miss must stay late, and any other late run fails the
check. From release 1.11 the group takes minus quarter turns too (672 runs),
and release 1.10 misses 20 of them, at symbols 13 to 22 with both frame
lengths through that channel. Its list holds those as well, 29 in all, and
release 1.11 has none (section Release 1.11).

Cases
~~~~~

Two cases are added in ``tests/cases/eco7``, each a quarter turn at symbol
16 of frame 0's pilot A on a flat channel without offset, ``CFG_PL`` 0x0030,
three data blocks a frame at a round trip of 448 cycles, frames 0 and 1 in
QPSK in profile 0 and frames 2 to 7 in profiles 1 to 6, seed 21:
``quarter_a16_qam64`` (64-QAM at 38 dB) and ``quarter_a16_qam256`` (256-QAM
at 44 dB). Each is held by the port judge to no symbol error and no bad
header from frame 5. Both fail it with release 1.9's streams, which never
re-acquire, and pass with release 1.10's, which re-acquire in frame 1 and
are clean from frame 3. Every earlier case gives release 1.9's streams word
for word.

Open points
~~~~~~~~~~~

**Quarter turns through multipath at a low check SNR.** The nine listed
misses above, and 20 minus quarter turns at symbols 13 to 22 that the group
took only from release 1.11, keep the block without a good header until a
core reset, or with good headers and wrong data. Release 1.3 misses eight
of the nine too. The summed counts cannot tell them from noise, because
runs without a jump fill both at ``S`` of 81 to 94 with spreads of up to 2.
Release 1.10 does not change the decision, and release 1.11 repairs them
with a condition on each pilot's own counts (section Release 1.11, Check of
one pilot).

**The floor rests on the model.** The observation floor of 40 rests on the
sweep above: QPSK fading runs at 16 to 36 dB and the jumps of the group of
pilot A. No fading run above 36 dB or in a QAM profile was swept for it.

**What was run.** The figures of this section come from the model and from
simulation of the RTL. Of the cases, only the two new ones ran on the
seventh layout's final netlist outside its sign-off, and both passed.

Cost
~~~~

Release 1.10 needs no port, macro, pin or clock, and no pipeline stage. Each
``wu_bin`` adds a 14-bit sum of the observation's coarse magnitudes and a
compare, in front of the register that takes the turn and the outlier
flags. Synthesis of the seventh layout's sources gives 60,955 cells by
sign-off's count, 904 fewer than release 1.9's. That is more than the change
itself, and the rest comes from synthesis's choices elsewhere, which were not
traced. Both fixed latencies and the
throughput are unchanged, and the bench measured a loop latency of 7 cycles
and a header latency of 14 (run ``g1250g-closure``).

Release 1.11
------------

Release 1.11 is the eighth layout of the 1250 MHz grade. Its function
repairs two faults of release 1.10. Through a multipath channel, a quarter
turn of either sign a few symbols into frame 0's pilot A is never
re-acquired, and every later frame is lost until a core reset. After a slip
outside the pilots at the reset loop setting, a later pilot refresh takes
the loop's overshoot, and a frame after the slip's carries bit errors. The
sign-off level is ``fde_rx_1250h``, with the grade's limits, modes and goals
unchanged. Releases 1.0 to 1.10 stay as released.

The sources are ECO 7's patched sources with ECO 8's two patches,
``eco/eco8/rtl.patch`` and ``eco/eco8/tb.patch``, which ``make eco8-src``
applies to a copy in ``build/eco8/src``. The eighth layout (``g1250h/``)
synthesizes that copy anew with the fourth layout's settings and
constraints, on release 1.0's die, pins and pin order. The model gives
release 1.11's function with ``--release 1.11``, which turns on
``FrequencyPath.PILOT_COUNTS`` and ``PhaseLoop.PULL_KICK`` on top of release
1.10's flags.

Check of one pilot
~~~~~~~~~~~~~~~~~~

A jump a few symbols into frame 0's pilot A mixes the two phases in the
first refresh of that pilot alone. Through the multipath case's channel
(ten echoes at -20 dB with delays of 1 to 40 symbols, 40 dB, 10 kHz), a
quarter turn of either sign at symbols 13 to 22 leaves frame 1's check with
13 to 21 observations of pilot A beyond the half threshold and 28 to 47
beyond the quarter threshold, while pilot B has none beyond either and a
spread of 0. Both summed counts are full, but the check's ``S`` of 93 to
106 lies under their limits of 112 and 116, and pilot A's spread of 2 to 11
under the 12 of the full-counts condition, so no condition of sections
Release 1.3 and Release 1.7 holds. The next refresh of pilot A rejects the
mixed bins' observations, and the block never re-acquires. Release 1.10's
model misses 29 runs of the group of pilot A below, all of them through
that channel: nine quarter turns and twenty minus quarter turns, at
symbols 13 to 22.

The check refresh now also counts each pilot's own observations, those
beyond the half threshold up to 12 and those beyond the quarter threshold
up to 8. From ``S`` = 64 it re-acquires when one pilot has 12 observations
beyond the half threshold and the other fewer than 8 beyond the quarter
threshold. Noise and fading spread their outliers over both pilots. In
2,442 check refreshes without a jump, every one in which a pilot had 12 or
more beyond the half threshold had at least 30 of the other pilot beyond
the quarter threshold (``model/check_pilot_counts.py``, run
``model-1.11``). The runs are the 110 and the 240 of ``check_reacquire.py``,
the 1,764 of ``check_faded.py``, and 328 more: flat QPSK and 16-QAM at 12 to
22 dB, and 16-QAM and 64-QAM at 20 to 40 dB through five fading channels.
Every late jump of release 1.10 had 0.

Pull of a slip at the reset loop setting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the reset loop setting (``CFG_PL`` 0x0009, ``kp`` 1 and ``ki`` 1) the
known symbols of a slip kick the integrator by more than a thousand LSB of
``pl_freq``, and the frequency takes more than a block to come back, well
after the loop's phase has settled. The weight unit extrapolates the loop's
phase with ``pl_freq`` over the three or four blocks in flight (section
Equalizer and weight unit, Phase reference), so a pilot captured while the
kick lasts is referred to a phase 12 to 17 degrees from the carrier's. The
first pilot refresh after the slip finds the pull flag up and keeps its
estimates, but the flag's 255 beats have run out by the next pilot's capture.
Its outlier test rejects only some observations at that angle, the refresh
takes part of the turn into the estimates and the SNR of half the bins, and
the next frame's refreshes go untested at the fallen ``S``. A probe of
release 1.10's model in case A below (seed 7), not kept in the repository,
found the integrator at about -1,450 LSB after the slip, the capture of
frame 5's pilot B 16 degrees off and 6 of its observations rejected.

The phase loop now keeps the frequency from before a pull. Every test of
four known beats that finds all 8 symbols inside the sector while the flag
is down loads ``pull_freq`` with ``pl_freq``'s source. When the flag's 255
beats have run out, it waits at its last beat while the integrator lies 64
LSB or more from ``pull_freq``, for at most 1,023 beats. While the flag is
up, ``pl_freq`` gives ``pull_freq``, so a refresh that may not keep its
estimates is still referred to a phase without the kick. The keep rule of
release 1.8, the loop itself and the coast are unchanged, and the coast
still sets ``pl_freq`` to 0.

In the same probe of release 1.11's model both pilots of the frame after
the slip keep their estimates, and the next pilot A is referred to within
0.4 degrees of the carrier.

Model
~~~~~

The model can now give each block of a run its own round trip, drawn from a
range with a generator of its own, so that a run's noise is that of its
seed whatever the draw. A block never returns before the end of the block
ahead of it. The testbench takes one round trip for a whole case, so
``gen_cases.py`` refuses to write a case whose blocks have their own.

In ``check_reacquire.py`` the group of pilot A takes minus quarter turns as
well (672 runs), and from release 1.11 it judges every run by the bound,
with no listed miss. Release 1.10 lists the 29 runs that it misses, and
``--no-listed-misses`` judges it without them. A new group, the wider set of
slips outside the pilots, takes cases A to C below with 48 noise draws each,
and 384 draws with one to six data blocks a frame, a round trip of 256 to
1024 cycles for the run or for each block, an offset of up to 6.5 kHz,
either loop setting and a quarter, half or minus quarter turn at a random
symbol of the header or a data block of frame 3 or 4 (``--only
wide-slips``). The full check runs it from release 1.11. Its three cases,
all at ``CFG_PL`` 0x0009 in 256-QAM at 44 dB:

.. list-table::
   :header-rows: 1

   * - Case
     - Data blocks, round trip
     - Offset
     - Slip
   * - A
     - four, 859 cycles
     - +1.4e-6 turn per symbol
     - -90 degrees at symbol 429 of frame 4's header
   * - B
     - two, 511 cycles
     - none
     - +90 degrees at symbol 119 of frame 3's header
   * - C
     - one, 256 to 1024 cycles drawn for each block
     - -2.8e-6 turn per symbol
     - +90 degrees at symbol 239 of frame 3's data block

``model/check_pilot_counts.py`` runs the 2,442 check refreshes without a jump
and the group of pilot A, and fails where a check without a jump meets the
condition of one pilot.

Model figures
~~~~~~~~~~~~~

.. list-table:: Model checks at ``--release 1.10`` and ``--release 1.11``
   :header-rows: 1

   * - Figure
     - Release 1.10
     - Release 1.11
   * - Jumps at symbols 13 to 40 of frame 0's pilot A free of symbol errors
       from frame 5, quarter, half and minus quarter turns: flat (504 runs),
       through the multipath case's channel (168 runs)
     - 504 of 504, 139 of 168 (29 listed misses)
     - 504 of 504, 168 of 168
   * - Slips of the wider set free of symbol errors after their frame: cases
       A, B and C (48 draws each), the draws at ``CFG_PL`` 0x0030 and
       0x0009
     - 39, 46 and 37 of 48, 191 of 191 and 190 of 193
     - 48, 48 and 48 of 48, 191 of 191 and 193 of 193
   * - Check refreshes without a jump that meet the condition of one pilot
       (``check_pilot_counts.py``, 2,442)
     - not a condition
     - 0
   * - Jumps in frame 0 over the round trips free of symbol errors from
       frame 5 (3,328 runs)
     - 3,328 of 3,328
     - 3,328 of 3,328
   * - Jumps of section Release 1.3, Recovery, free of symbol errors from
       their bound, and re-acquisitions in its 110 runs without a jump
     - 332 of 332, 0
     - 332 of 332, 0
   * - Runs without a jump through fading channels that re-acquire, in
       ``check_reacquire.py`` and in ``check_faded.py``
     - 0 of 240, 0 of 1,764
     - 0 of 240, 0 of 1,764
   * - Slips outside the pilots free of symbol errors after their frame, and
       on the draws of 3,000 (seed 11) and 2,000 (seed 7)
     - 192 of 192, 3,000 of 3,000 and 2,000 of 2,000
     - 192 of 192, 3,000 of 3,000 and 2,000 of 2,000
   * - Jumps near the ends of frame 0's pilots free of symbol errors from
       frame 5 (reported only), 256-QAM, 64-QAM and QPSK
     - 194, 207 and 202 of 207
     - 194, 207 and 202 of 207
   * - Refreshes that keep their estimates in the 110 runs without a jump
       and in the 240 fading runs (reported only)
     - 3 and 0
     - 5 and 0
   * - ``check_first_frame.py``, judged groups and restarts at 10 kHz
       (reported only)
     - 0 failures, 0 and 1 of 24
     - 0 failures, 0 and 1 of 24
   * - ``check_slip.py --variants``, with and without ``--qam256``
     - 60 of 60
     - 60 of 60
   * - ``check_jumps.py``, ``check_cfo.py``
     - PASS, PASS
     - PASS, PASS

The figures come from run record ``model-1.11``. The two further refreshes
that keep their estimates are in QPSK at 3 dB (seed 31), where noise alone
puts 7 of 8 known symbols outside the sector.

Cases
~~~~~

Two cases are added in ``tests/cases/eco8``, each with ``PROFILE[1]`` to
``[15]`` at 0x0013CCFB (256-QAM), frames 0 and 1 in QPSK in profile 0 and
frames 2 to 7 in profiles 1 to 6:

* ``quarter_a13_multipath``: the multipath case's frames and channel (seed
  14) at 10 kHz, ``CFG_PL`` 0x0030, three data blocks a frame at a round
  trip of 768 cycles, and a quarter turn at symbol 13 of frame 0's pilot A.
  The port judge holds it to no symbol error and no bad header from frame 5.
* ``slip_reset_loop``: case A above with noise seed 25, flat at 44 dB. The
  port judge holds it to no symbol error after frame 4.

Both fail the judge with release 1.10's streams on release 1.10's copy, and
pass with release 1.11's. Release 1.10 keeps 1,344 symbol errors and a bad
header in each of frames 5 to 7 of ``quarter_a13_multipath`` and 4 symbol
errors in frame 5 of ``slip_reset_loop``. Every earlier case gives release
1.10's streams word for word.

Open points
~~~~~~~~~~~

**The condition of one pilot rests on the model.** Its limits rest on 2,442
check refreshes without a jump and the group of pilot A. A jump that mixes
bins of both first refreshes, or a pilot B that noise leaves with 8 or more
observations beyond the quarter threshold, is left to the other conditions.
None of the 2,442 runs re-acquires at release 1.11, among them 240 in
16-QAM and 64-QAM through five fading channels at 20 to 40 dB, which the
observation floor of release 1.10 was not swept on.

**The flag's wait rests on the model too.** The limit of 64 LSB and the
wait of at most 1,023 beats were chosen on the slips of the wider set. A
carrier whose frequency moves by 64 LSB (about 8.6 kHz) during a pull keeps
the flag up for the whole wait. While the flag is up, ``pl_freq`` gives the
frequency from before the pull, and a pilot keeps its estimates at most
every second frame.

**A late slip at the reset setting and a large offset.** In a draw of 2,000
further slips of the wider set (``--wide-slips 2000 --wide-seed 11``), one
at the reset setting leaves 1 symbol error two frames after the slip's
(three data blocks at a round trip of 956 cycles, -6.15 kHz). Release 1.10
gives the same symbol errors in every frame of that run. The run is one of
the reset loop setting's runs with an offset whose pilots take the
integrator's kicks, and release 1.12 leaves no symbol error in it (section
Release 1.12).

**What was run.** The figures of this section come from the model and from
simulation of the RTL. Of the cases, only the two new ones ran on the
eighth layout's final netlist outside its sign-off, and both passed.

Cost
~~~~

Release 1.11 needs no port, macro, pin or clock, and no pipeline stage. It
adds 10 registers to ``fde_wu`` (each pilot's two counts and pilot A's two
flags) and 34 to ``fde_pl`` (``pull_freq`` and the 10-bit wait), a 25-bit
subtractor and compare and a multiplexer in front of ``pl_freq``. Synthesis
of the eighth layout's sources gives 61,370 cells by sign-off's count, 415
more than release 1.10's. Both fixed latencies and the throughput are
unchanged, and the bench measured a loop latency of 7 cycles and a header
latency of 14 (run ``g1250h-closure``).

Release 1.12
------------

Release 1.12 is the ninth layout of the 1250 MHz grade. Its function
repairs two faults of release 1.11. At the reset loop setting and a carrier
offset near 10 kHz, with a round trip of about 912 to 992 cycles, the two
pilots of a frame are referred to phases up to 10 degrees apart and 256-QAM
frames carry bit errors frame after frame. Through a two-path channel whose
second path is the stronger, noise alone can fill frame 1's quarter count
at an ``S`` of 116 or more, and the block re-acquires without a jump. The
sign-off level is ``fde_rx_1250i``, with the grade's limits, modes and goals
unchanged. Releases 1.0 to 1.11 stay as released.

The sources are ECO 8's patched sources with ECO 9's two patches,
``eco/eco9/rtl.patch`` and ``eco/eco9/tb.patch``, which ``make eco9-src``
applies to a copy in ``build/eco9/src``. The ninth layout (``g1250i/``)
synthesizes that copy anew with the fourth layout's settings and
constraints, on release 1.0's die, pins and pin order. The model gives
release 1.12's function with ``--release 1.12``, which turns on
``PhaseLoop.AVERAGE_FREQ`` and sets ``FrequencyPath.QUARTER_SNR`` to 120 on
top of release 1.11's flags.

Average of the loop's frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the reset loop setting the integrator is fast, and it kicks wherever the
loop pulls in a phase step. Such steps come at the first data block of
every new bank and in the first beats of every pilot block. In a run of the
fault's frames at -10 kHz (-74 LSB of ``pl_freq``, noise seed 6) the
integrator rose by about 130 LSB within 32 beats of each first data block
and fell to about -150 LSB within 50 beats of each pilot's start. The weight unit extrapolates the loop's phase
by ``pl_freq`` over up to four blocks (section Equalizer and weight unit,
Phase reference), so 100 LSB in the captured frequency become about 12 of
the 1,024 steps of the rounded phase ``p`` (4.4 degrees). With four blocks in
flight pilot A's capture falls in the header block at ``tsym`` and pilot B's
in the first data block, in the kick. In that run pilot B took 20 to 111
LSB and pilot A -64 to -139, and the two pilots of frames 2 to 9 were
referred to phases 7 to 24 steps apart beyond the carrier's advance. Bins ``4k`` and ``4k+1`` carry another residual rotation than ``4k+2`` and
``4k+3``, and each new bank brings the next step. With one data block a
frame both captures fall in the pilots' own kicks instead. Release 1.0 has
the fault too. At ``CFG_PL`` 0x0030 the integrator moves too slowly to kick.

From release 1.12 the weight unit takes an average of the integrator's
frequency, whose time constant is one block (section Phase loop,
Frequency average). It stands still while the pull flag is up and while
the loop coasts, and clears with the integrator at the first block of new
weights. While the pull flag is up ``pl_freq`` still gives ``pull_freq``, and
while the loop coasts 0. The NCO and the loop filter are unchanged. In the
same run both pilots then take -63 to -70 LSB from frame 3 on, and the two
pilots of a frame lie within 1 step of the carrier's advance.

Quarter count through a two-path channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel of two paths whose second path is the stronger has the magnitude
of a path with an echo 0.5 to 3 dB below it, and notches 16 to 19 dB deep.
Noise in the notched bins puts observations beyond the quarter threshold in
both pilots. With the second path 2.8 dB stronger 38 symbols after the
first, at 24 dB, two of 3,000 noise draws leave frame 1's check with 24
observations beyond the quarter threshold at ``S`` = 116, no spread and 0 or
1 beyond the half threshold, and the block re-acquires. The noise figures
of section Release 1.3, Check refreshes came from three echoes at -6 dB,
which notch less.

From release 1.12 the quarter count re-acquires from ``S`` = 120. In 1,602
runs without a jump through such channels (``check_pilot_counts.py
--two-path``: second paths 0.5 to 3 dB stronger, 1 to 40 symbols later, 22
to 28 dB, and the two draws above), the count reaches 24 at ``S`` = 116 to
119 and at most 16 from ``S`` = 120. In the jump groups of
``check_reacquire.py`` at release 1.11, every check refresh that re-acquires
on the quarter count alone has an ``S`` of 123 or more, and every one under
120 that fills the count meets another condition too, so no jump that
release 1.11 recovers from depends on the old limit.

Model
~~~~~

``model/check_offset.py`` runs frames at the reset loop setting, frames 0
and 1 in QPSK in profile 0 and frames 2 to 9 in 256-QAM at 44 dB in
profiles 1 to 8, flat and without a jump. It judges every run with the port
judge to no symbol error and no bad header from frame 1:

* the fault's frames, three data blocks at a round trip of 956 cycles and
  -10 kHz or +10 kHz, 48 noise draws each,
* offsets of -10, -6.15, -3, +3, +6.15 and +10 kHz with one to six data
  blocks a frame at round trips of 256 to 1024 cycles in steps of 64, two
  draws each,
* the same blocks and round trips at ``CFG_PL`` 0x0030 and 10 kHz of either
  sign, one draw each.

The scenario takes a second path (``second_path``, delay and level against
the first path, of random phase). The fading runs of ``check_reacquire.py``
take five two-path channels whose second path is 0.5 to 3 dB stronger from
release 1.12, and the two draws of the fault. ``check_pilot_counts.py
--two-path`` runs the two-path channels above and fails where one
re-acquires or fills the quarter count from the release's limit.

Model figures
~~~~~~~~~~~~~

.. list-table:: Model checks at ``--release 1.11`` and ``--release 1.12``
   :header-rows: 1

   * - Figure
     - Release 1.11
     - Release 1.12
   * - Runs of ``check_offset.py`` with every header good and every symbol
       right from frame 1: the fault's frames (96), the sweep at 0x0009
       (936), the sweep at 0x0030 (156)
     - 61 of 96, 929 of 936, 156 of 156
     - 96 of 96, 936 of 936, 156 of 156
   * - Runs through two-path channels that re-acquire
       (``check_pilot_counts.py --two-path``, 1,602)
     - 2
     - 0
   * - Jumps of section Release 1.3, Recovery, free of symbol errors from
       their bound, and re-acquisitions in its 110 runs without a jump
     - 332 of 332, 0
     - 332 of 332, 0
   * - Jumps in frame 0 over the round trips free of symbol errors from
       frame 5 (3,328 runs)
     - 3,328 of 3,328
     - 3,328 of 3,328
   * - Jumps at symbols 13 to 40 of frame 0's pilot A free of symbol errors
       from frame 5 (672 runs)
     - 672 of 672
     - 672 of 672
   * - Slips outside the pilots free of symbol errors after their frame, and
       the slips of the wider set
     - 192 of 192, 528 of 528
     - 192 of 192, 528 of 528
   * - Runs without a jump through fading channels that re-acquire, in
       ``check_reacquire.py``, five two-path channels and the two draws
       above among them from release 1.12, and in ``check_faded.py``
     - 0 of 240, 0 of 1,764
     - 0 of 482, 0 of 1,764
   * - The draw of 2,000 slips of the wider set (seed 11) at ``CFG_PL``
       0x0009 free of symbol errors after their frame
     - 969 of 970
     - 970 of 970
   * - ``check_first_frame.py`` failures, ``check_slip.py --variants`` with
       and without ``--qam256``, ``check_jumps.py``, ``check_cfo.py``
     - 0, 60 of 60, PASS, PASS
     - 0, 60 of 60, PASS, PASS
   * - ``check_first_frame.py``, restarts at 10 kHz over the bound of two
       symbol errors in a frame, frame 0 in QAM and in QPSK (reported only)
     - 0 and 1 of 24
     - 0 and 0 of 24

The figures come from run record ``model-1.12``. Restarts at 10 kHz still
keep a single symbol error, or two, in frame 3 in 6 and 2 of those 24 runs
at 44 dB, where the MER dips after a restart (section Release 1.7).

Cases
~~~~~

Two cases are added in ``tests/cases/eco9``:

* ``reset_loop_offset``: frames of three data blocks at a round trip of 956
  cycles, ``CFG_PL`` 0x0009, -4.44e-6 turn per symbol (-10 kHz), flat at 44
  dB, noise seed 6, frames 0 and 1 in QPSK in profile 0 and frames 2 to 7
  in 256-QAM in profiles 1 to 6. The port judge holds it to no symbol error
  and no bad header from frame 1. Release 1.11 leaves 9, 8, 14 and 18 symbol
  errors in frames 4 to 7.
* ``two_path_quarter``: four QPSK frames of one data block at ``CFG_PL``
  0x0009 through a second path 2.8 dB stronger 38 symbols after the first,
  at 24 dB, noise seed 1537. The port judge holds it to no block of zero
  LLRs and no bad header from frame 1. Release 1.11 re-acquires at frame 1's
  check, sends frame 1's data block as zero LLRs and fails frame 2's header.

Both fail the judge with release 1.11's streams on release 1.11's copy, and
pass with release 1.12's. With release 1.12's streams no earlier case shows
the floor of faded bins (release 1.10) or the pull flag's wait (release
1.11), so the planted faults of those repairs passed the testbench. Two
more cases hold them, and release 1.12 passes both:

* ``two_path_floor``: three QPSK frames of one data block at ``CFG_PL``
  0x0009 and 5 kHz through a second path 0.5 dB stronger 5 symbols after
  the first, at 26 dB, noise seed 1, one of the fading runs of
  ``check_reacquire.py``. Without the floor its check refresh re-acquires.
  The port judge holds it to no block of zero LLRs from frame 1 and no bad
  header from frame 2, since frame 1's header fails its CRC through that
  channel in every release.
* ``slip_reset_loop_12``: case ``slip_reset_loop`` with noise seed 12,
  which keeps 1 symbol error in frame 5 without the wait.

The average changes the streams of 26 earlier
cases, which release 1.12 writes to ``tests/cases/eco9``, and every one of
them meets its figures. The other earlier cases give release 1.11's streams
word for word.

Open points
~~~~~~~~~~~

**The average rests on the model.** Its time constant of one block was
chosen on probes of the fault's round trips, in which time constants of one
and four blocks both cleared the sweep. At ``CFG_PL`` 0x0030 and 20 kHz,
where the slow integrator is still far from the offset in the first frames,
a probe of 1,200 runs with a form of the average that also took the
integrator's fraction bits left a single symbol error in frame 2 or 3 in 6
runs, and release 1.11 in 1. Those probes are not kept in the repository,
and ``check_offset.py`` sweeps 10 kHz at 0x0030.

**The quarter limit rests on the model too.** The two-path runs reach 16
from ``S`` = 120 in 1,602 runs, and a probe of 21,760 further runs of
release 1.11's model, not kept, reached 19. A jump that fills only the
quarter count at an ``S`` of 116 to 119 is no longer re-acquired on it.
None of the jump groups has one.

**What was run.** The figures of this section come from the model and from
simulation of the RTL. No case ran on the ninth layout's final netlist
outside its sign-off.

Cost
~~~~

Release 1.12 needs no port, macro, pin or clock, and no pipeline stage. It
adds 32 registers to ``fde_pl`` (the average), a 33-bit subtractor and an
adder, and changes one constant in ``fde_wu``. Both fixed latencies and the
throughput are unchanged.

.. include:: units/model_and_cases.rst

.. include:: units/verification.rst
