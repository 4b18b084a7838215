Gallarate-FDE interface
=======================

This document gives what you see at the ports and registers of ``fde_rx``:
every port, the streams and their timing, the pin order, the register map and
the ring protocol. Widths are for ``LANES`` = 2. Every data port is registered
inside the block at the boundary.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1.125 GHz core clock from the modem PLL; the scan clock in shift mode
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz register ring clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, for clk_core, clk_half and clk_qtr logic
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - Opens the divider gates for scan
   * - ``scan_en``
     - in
     - 1
     - clk_core and clk_ring
     - Scan shift enable, to the flops of both clocks
   * - ``scan_in``
     - in
     - 8
     - clk_core, bit 7 clk_ring
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_core, bit 7 clk_ring
     - Scan chain outputs
   * - ``fbin_valid``
     - in
     - 1
     - clk_core
     - A beat of two frequency bins
   * - ``fbin_sob``
     - in
     - 1
     - clk_core
     - First beat of a block
   * - ``fbin_sof``
     - in
     - 1
     - clk_core
     - First beat of a frame (pilot A); only together with ``fbin_sob``
   * - ``fbin_data``
     - in
     - 48
     - clk_core
     - Two bins, 12-bit I and Q each
   * - ``eqbin_valid``
     - out
     - 1
     - clk_core
     - A beat of two equalized bins
   * - ``eqbin_sob``
     - out
     - 1
     - clk_core
     - First beat of a block
   * - ``eqbin_data``
     - out
     - 56
     - clk_core
     - Two equalized bins, 14-bit I and Q each
   * - ``tsym_valid``
     - in
     - 1
     - clk_core
     - A beat of two time-domain symbols
   * - ``tsym_sob``
     - in
     - 1
     - clk_core
     - First beat of a block
   * - ``tsym_data``
     - in
     - 56
     - clk_core
     - Two symbols, 14-bit I and Q each
   * - ``llr_valid``
     - out
     - 1
     - clk_core
     - An LLR word
   * - ``llr_sof``
     - out
     - 1
     - clk_core
     - First word of a frame's first data block
   * - ``llr_data``
     - out
     - 80
     - clk_core
     - Sixteen 5-bit LLRs
   * - ``llr_credit``
     - in
     - 1
     - clk_core
     - One credit (room for one word) returned by the decoder
   * - ``prof_valid``
     - out
     - 1
     - clk_qtr
     - A profile report
   * - ``prof_data``
     - out
     - 16
     - clk_qtr
     - The profile report
   * - ``prof_phase``
     - out
     - 1
     - clk_core
     - High in the core cycle before each clk_qtr edge
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - A ring byte
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - A ring byte
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - Ring byte, held while ``ring_out_valid`` is low, 0 after a ring reset

Bus formats
-----------

Each lane of a bus is a complex sample with I in the lower half. For lane
``l``:

.. list-table::
   :header-rows: 1

   * - Bus
     - Lane l, I
     - Lane l, Q
   * - ``fbin_data``
     - ``[24l+11 : 24l]``
     - ``[24l+23 : 24l+12]``
   * - ``eqbin_data``
     - ``[28l+13 : 28l]``
     - ``[28l+27 : 28l+14]``
   * - ``tsym_data``
     - ``[28l+13 : 28l]``
     - ``[28l+27 : 28l+14]``

All samples are two's complement. Beat ``b`` of a block carries bin or symbol
``2b`` on lane 0 and ``2b+1`` on lane 1.

``llr_data`` holds sixteen LLRs, the first in time in bits 4:0 and LLR ``j``
in bits ``5j+4 : 5j``. Within a beat, the bits of the lane-0 symbol come
before those of the lane-1 symbol, and within a symbol the I label comes
before the Q label, most significant bit first.

Pin order
---------

The four wide interfaces sit on the north edge from west to east in data-flow
order, and each bus runs from bit 0 at its west end. The control bits of each
interface sit at the west end of their group, ahead of bit 0.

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

The south edge holds, from west to east, east of the macro row: ``clk_core``,
``clk_ring``, then ``prof_valid``, ``prof_phase``, ``prof_data[0]`` to
``[15]``, then ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``, then ``rst_core_n``,
``rst_ring_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]`` and
``scan_out[0]`` to ``[7]``.

Streams
-------

Bins in
~~~~~~~

A block is 256 beats with ``fbin_valid`` high on consecutive cycles, the first
with ``fbin_sob``. Blocks may follow each other directly or after any number
of idle cycles. The block cannot stall the stream. A frame starts with a beat
that has both ``fbin_sob`` and ``fbin_sof``. After a core reset, every beat is
ignored for the transform engine's longest round trip (1024 core cycles from
the first cycle in which ``rst_core`` is low, the same window in which
``tsym`` is dropped) and then until the next ``fbin_sof``. No block can
therefore return through ``tsym`` while that port still drops blocks.
``rst_core`` is low from the third or fourth core cycle after the one in
which ``rst_core_n`` rises, so a frame that starts 1030 or more core cycles
after the rise is always taken.

Equalized bins out
~~~~~~~~~~~~~~~~~~

Every block that enters ``fbin`` after the first ``fbin_sof`` leaves through
``eqbin`` in the same order, 256 consecutive beats with ``eqbin_sob`` on the
first, a fixed number of cycles after it entered. The latency is given in the
equalizer's section of the specification.

Time-domain symbols back
~~~~~~~~~~~~~~~~~~~~~~~~

The transform engine returns every block that left through ``eqbin``, in
order, as 256 consecutive beats with ``tsym_sob`` on the first. Its round
trip, from the first ``eqbin`` beat of a block to the first ``tsym`` beat of
the same block, is 256 to 1024 core cycles. After a core reset, ``tsym``
beats are dropped for 1024 core cycles, so no block from before the reset
is taken for a new one.

LLRs out
~~~~~~~~

Every data block gives ``448 * 2q / 16`` words (56, 112, 168 or 224 for QPSK,
16, 64 and 256-QAM). ``llr_sof`` is set on the first word of the first data
block of each frame. Words wait in an output FIFO of 64 words and leave one
per cycle while the credit counter is above zero. Each word that leaves takes
one credit, and each cycle with ``llr_credit`` high adds one. A credit that
arrives in the cycle a word leaves keeps the counter unchanged. A word that
finds the FIFO full is dropped and counted in the status register
``llr_overflows``, even when another word leaves in the same cycle.
``llr_data`` and ``llr_sof`` are 0 whenever ``llr_valid`` is low. The credit
counter has 10 bits, so the decoder must never grant more than 1023 words of
room.

The credit counter is cleared by the core reset. The decoder's LLR input must
be reset with ``rst_core_n`` and return its initial credits afterwards, and it
must wait at least 8 core cycles after ``rst_core_n`` rises before the first
credit, because the block's reset synchronizer and the decoder's can release
a few cycles apart. A credit that arrives while the block is in reset is lost.

The LLRs of a data block are scaled by the SNR scale of the weight bank that
equalized it, which the demapper adds to its exponent. A bank of weights
whose frame SNR is 0 when its refresh ends is sent with scale 1, so its LLRs
are about 2^(1/16) times what scale 0 would give before rounding, or the
same where the exponent is clamped at its floor (256-QAM with an
``llr_shift`` of 3 or more, 64-QAM with 5 or more and 16-QAM with 7). The frame SNR is the mean of each bin's SNR
over eight refreshes, so it is 0 at a first refresh with ``snr_init``
(``cfg_wu[15:8]``) of 0 and after several refreshes near 0 dB, but not after
one bad frame between good ones. ``sts_wu[7:0]`` still reads the frame SNR
of 0. Only blocks equalized with no weights carry scale 0. These are the
blocks after a core reset or a re-acquisition until the next bank is swapped
in, and their ``eqbin`` beats are zero.

From release 1.7 a data block of scale 0 still gives its full count of words,
and every LLR in them is 0, whatever the modulation and ``llr_shift`` of its
profile. The first word of a frame's first data block carries ``llr_sof`` as
usual, so your decoder can treat the frame as erasures without losing its
place in the stream. Releases before 1.7 give label bit 1 of each axis an LLR
of -2 or -1 in such a block where its profile is 16-QAM with an
``llr_shift`` of 0 or 1, or 64-QAM with an ``llr_shift`` of 0, and 0 in
every other LLR (specification, section Demapper, LLR arithmetic).

Profile report
~~~~~~~~~~~~~~

``prof_valid`` and ``prof_data`` are launched by clk_qtr and hold for a whole
quarter-rate period. ``prof_phase`` is a clk_core register that is high in
the core cycle before each clk_qtr edge. A receiver on clk_core samples
``prof_data`` and ``prof_valid`` at the core edge at which it samples
``prof_phase`` high. The report's fields and when it is sent are given in
the header and profile section of the specification.

.. include:: units/registers_ring.rst
