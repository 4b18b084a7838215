Register ring
-------------

The block is one node of a daisy-chained register ring on ``clk_ring``. Bytes
enter on ``ring_in_valid`` and ``ring_in_data``, pass through the node and
leave on ``ring_out_valid`` and ``ring_out_data`` exactly 6 ring cycles later:
a byte on ``ring_in`` in cycle ``n`` appears on ``ring_out`` in cycle
``n + 6``, and a cycle with ``ring_in_valid`` low gives a cycle with
``ring_out_valid`` low 6 cycles later. The node never stalls, drops or adds a
byte in normal operation. Every register sits in the core domain, so the node
reaches it through a handshake into ``clk_core`` and writes the answer into
the packet as it passes.

Packets
~~~~~~~

A packet is 8 bytes on consecutive ring cycles. It starts with the first
valid byte after a cycle with ``ring_in_valid`` low. Multi-byte fields go most
significant byte first.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Sent by the requester
   * - 0
     - 7
     - ``write``: 1 write, 0 read
     -
   * - 0
     - 6
     - ``broadcast``: every node performs the write
     -
   * - 0
     - 5:0
     - ``hop``: number of nodes to pass before the target
     - 0 for the first node after the requester
   * - 1, 2
     - 7:0
     - Register address, bits 15:8 then 7:0
     -
   * - 3 to 6
     - 7:0
     - Data, bits 31:24, 23:16, 15:8 and 7:0
     - Write data, or any value for a read
   * - 7
     - 7:0
     - Status
     - 0

You must start packets at least 12 ring cycles apart (8 bytes and at least 4
idle cycles) on every node's input. The node forwards a longer burst, but
bytes 8 and on of a burst are forwarded unchanged and start no packet. A
burst of fewer than 8 bytes is forwarded with the changes that a packet
gets, in the bytes that it has. A read in it is
performed if the burst reaches byte 2, a write if it reaches byte 6, and the
answer that it has no room for is lost.

Addressing
~~~~~~~~~~

Each node looks at byte 0 of every packet:

.. list-table::
   :header-rows: 1

   * - ``broadcast``
     - ``hop``
     - Node action
     - Byte 0 forwarded as
   * - 0
     - 0
     - Performs the access
     - ``hop`` 63
   * - 0
     - 1 to 62
     - Passes the packet on
     - ``hop`` minus 1
   * - 0
     - 63
     - Passes the packet on (already taken)
     - unchanged
   * - 1
     - any
     - Performs a write, passes a read on unchanged
     - unchanged

A ring can therefore hold up to 63 nodes. Only byte 0, the data of a read and
the status byte are ever changed by a node, and only by a node that performs
the access.

Status byte and answers
~~~~~~~~~~~~~~~~~~~~~~~

A node that performs or refuses an access sets its bits in the status byte
with an OR. Bits 7:4 are passed on unchanged.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``DONE``
     - The core took the access and answered
   * - 1
     - ``RESET``
     - The core was in reset, or a core reset ended the handshake before the
       answer came
   * - 2
     - ``ADDRESS``
     - With ``DONE``: no register at the address, or a write to a read-only
       register. Nothing is changed, and a read returns 0
   * - 3
     - ``BUSY``
     - The node was still finishing an earlier handshake, or the answer was
       not back in time for the packet

For a read with ``DONE`` set, the node replaces bytes 3 to 6 with the
register's value. For a read without ``DONE`` the data bytes are passed on
as they came. A write is acknowledged only in the status byte.

A read is requested as byte 2 passes the node's input register, and a write
as byte 6 passes it. The answer is needed 4 ring cycles later. With
``clk_core`` running, the core answers within 3 ring cycles (two for the
acknowledge synchronizer and one to register the answer), and the fourth
covers a synchronizer flip-flop that resolves late. ``BUSY`` for a late
answer can therefore only be seen with ``clk_core`` stopped or far below its
rate, and such a write may still be performed after its packet has left.

Register map
~~~~~~~~~~~~

Addresses count 32-bit registers. Bits that a register does not list read as
0 and ignore writes. Every register is reset by the core reset only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - 0x0000
     - ``ID``
     - 31:0
     - Block identifier
     - RO
     - 0x46444531
   * - 0x0001
     - ``CFG_WU``
     - 15:0
     - Weight unit configuration (``cfg_wu``)
     - RW
     - ``CFG_WU_RESET``
   * - 0x0002
     - ``CFG_PL``
     - 15:0
     - Phase loop configuration (``cfg_pl``)
     - RW
     - ``CFG_PL_RESET``
   * - 0x0003
     - ``CFG_DM``
     - 15:0
     - Demapper configuration (``cfg_dm``)
     - RW
     - 0x0000
   * - 0x0004
     - ``STS_WU``
     - 15:0
     - Weight unit status (``sts_wu``)
     - RO
     - unit's reset
   * - 0x0005
     - ``STS_PL``
     - 15:0
     - Phase loop status (``sts_pl``)
     - RO
     - unit's reset
   * - 0x0006
     - ``STS_DM``
     - 15:0
     - ``llr_overflows``
     - RO
     - 0
   * - 0x0007
     - ``HP_STATUS``
     - 3:0
     - Profile index in effect (the last header with a good CRC). Until the
       first good header after a core reset, the data blocks use the reset
       profile (QPSK, ``step`` 724, ``gain`` 91, both shifts 0), whatever
       ``PROFILE[0]`` holds, and this field reads 0.
     - RO
     - 0
   * -
     -
     - 7:4
     - Far-end profile choice
     - RO
     - 0
   * -
     -
     - 8
     - CRC of the last header was good
     - RO
     - 0
   * -
     -
     - 27:16
     - Sequence number of the last header with a good CRC
     - RO
     - 0
   * - 0x0008
     - ``HEADER_COUNT``
     - 15:0
     - Headers with a good CRC, wrapping
     - RO
     - 0
   * -
     -
     - 31:16
     - Headers with a bad CRC, saturating at 65535
     - RO
     - 0
   * - 0x0009
     - ``FRAME_SNR``
     - 7:0
     - Latest frame SNR summary (log2 SNR, Q4.4)
     - RO
     - 0
   * -
     -
     - 15:8
     - Minimum of the SNR history, from the minimum stage of the far-end
       choice, one quarter-rate cycle behind bits 7:0
     - RO
     - 0
   * - 0x000A
     - ``HP_CONFIG``
     - 7:0
     - ``hysteresis`` of the far-end choice (log2 SNR, Q4.4)
     - RW
     - 0x08
   * - 0x0010 + p
     - ``PROFILE[p]``
     - 31:0
     - Profile word of index ``p`` (0 to 15), ``profile_t``
     - RW
     - see the header and profile section
   * - 0x0020 + i
     - ``THRESHOLD[i]``
     - 31:0
     - SNR thresholds of profiles ``4i`` to ``4i+3`` (i = 0 to 3), profile
       ``4i+j`` in bits ``8j+7 : 8j`` (log2 SNR, Q4.4)
     - RW
     - i = 0: 0x80604000, others: 0xFFFFFFFF

Every other address is unmapped. ``CFG_WU_RESET`` and ``CFG_PL_RESET`` are
given in the package ``fde_pkg`` and in the sections of their units.
``CFG_DM`` resets to 0x0000, because the demapper uses no configuration.
The meaning of the status words ``sts_wu`` and ``sts_pl`` is
given in the sections of their units.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The node handles one core access at a time and performs accesses in packet
order. The core performs a ring write on one ``clk_core`` edge, and every
register keeps its last value otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Core access while the node sees the core reset
     - ``RESET``, nothing is performed, read data passed on as it came
   * - Core reset during a handshake
     - ``RESET``, or ``DONE`` if the answer reached the node first. A write
       that the core took before the reset is cleared by it. The core never
       performs the access after its reset ends
   * - Ring reset during a handshake
     - The packet is lost. A write that the core had already taken is
       performed exactly once, and otherwise not at all. The core never
       performs a write with other data or twice
   * - Core access while an earlier handshake is still in progress
     - ``BUSY``, nothing is performed. This cannot happen when packets start
       at least 12 ring cycles apart
   * - Write to a read-only or unmapped address
     - ``DONE`` and ``ADDRESS``, nothing changes
   * - Read of a status register in the cycle it changes
     - The value before that cycle's edge
   * - Write to ``PROFILE[p]`` in the cycle the header unit loads entry
       ``p``
     - The header unit loads the value before the write, and the next header
       gets the new value
   * - Write to ``THRESHOLD[i]`` or ``HP_CONFIG`` while a far-end choice is
       being made
     - The choice uses the old value on that quarter-rate edge and the new
       value from the next
   * - Write to ``CFG_*``
     - The unit sees the new value from the core cycle after the write edge
   * - Broadcast write while the core is in reset
     - ``RESET`` is ORed into the status byte, other nodes still perform it

After a core reset, an access is performed when its request point (byte 2
of a read, byte 6 of a write, leaving the input register) comes 4 or more
ring cycles after ``rst_core_n`` rises. Earlier accesses may get ``RESET``.

After a ring reset, the node takes and forwards nothing until it has sampled
``ring_in_valid`` low out of reset. A packet whose first byte is on
``ring_in`` 5 or more ring cycles after ``rst_ring_n`` rises, with
``ring_in_valid`` low in the cycle before, is handled normally. Bytes that
were inside the node when the reset acts are lost. ``ring_out_valid`` is low
from the fifth ring edge after ``rst_ring_n`` falls until the reset ends.

Example
~~~~~~~

To write 0x00001234 to ``CFG_PL`` of the first node, send
``80 00 02 00 00 12 34 00``. Six cycles after each byte, the node sends
``BF 00 02 00 00 12 34 01``. To read it back, send
``00 00 02 00 00 00 00 00``, and ``3F 00 02 00 00 12 34 01`` returns.
