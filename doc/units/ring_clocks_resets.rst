Register ring, clocks and resets
--------------------------------

Three small units sit at the edges of the clock domains. ``u_clk`` (module
``fde_clk``) divides ``clk_core`` into ``clk_half`` and ``clk_qtr``. ``u_rst``
(module ``fde_rst``) synchronizes the two reset inputs into the four
domains. ``u_ring`` (module ``fde_ring``) is the register ring node on
``clk_ring`` with the register file ``fde_regs`` on ``clk_core`` and the
handshake between them. The ring protocol and the register map are given in
the interface specification.

Clock dividers
~~~~~~~~~~~~~~

``fde_clk`` holds a two-bit counter ``div_count`` on ``clk_core`` and two
instances of the clock gate wrapper ``clock_gate``, ``u_half_gate`` and
``u_qtr_gate``. The wrapper contains the kit's latch-based gate
``ICGx1_ASAP7_75t_R`` as ``u_icg``, so the gate latches its enable while
``clk_core`` is low and every divided edge is a ``clk_core`` rising edge.
``half_phase`` is the counter's low bit, and ``qtr_phase`` is a register that
is high while the counter is 3.

.. list-table::
   :header-rows: 1

   * - ``div_count``
     - 0
     - 1
     - 2
     - 3
   * - ``half_phase``
     - 0
     - 1
     - 0
     - 1
   * - ``qtr_phase``
     - 0
     - 0
     - 0
     - 1
   * - Edge at the end of the cycle
     - clk_core
     - clk_core, clk_half
     - clk_core
     - clk_core, clk_half, clk_qtr

The half-rate gate is enabled by ``half_phase`` and the quarter-rate gate by
``qtr_phase``. Their test enable is ``test_mode``, so in shift mode both gates
are open and ``clk_half`` and ``clk_qtr`` are ``clk_core``. The SDC creates
the generated clocks on the gate outputs with ``-edges {1 2 5}`` and
``-edges {1 2 9}``.

The synchronized core reset holds ``div_count`` at 0. While ``rst_core`` is
high, both gate enables are also forced high, so ``clk_half`` and ``clk_qtr``
run at the core rate. Without this the counter at 0 would stop both divided
clocks, and the resets retimed on them could never act. Counting from the
first core cycle with ``rst_core`` low (cycle 0), the first clk_half edge
ends cycle 1 and the first clk_qtr edge ends cycle 3.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset input passes a two-flop synchronizer (``sync_2ff``) in its own
domain and an output register, so a change of ``rst_core_n`` or
``rst_ring_n`` acts on the third edge of its clock, or the fourth when the
first flip-flop resolves late. Both assertion and release are synchronous.
``rst_half`` and ``rst_qtr`` are ``rst_core`` retimed by one flip-flop on
``clk_half`` and ``clk_qtr``.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - From
     - Released on
   * - ``rst_core``
     - clk_core
     - ``rst_core_n``, synchronizer and register
     - The 3rd or 4th core edge after ``rst_core_n`` rises
   * - ``rst_half``
     - clk_half
     - ``rst_core``, one register
     - The first clk_half edge after ``rst_core`` falls (end of cycle 1)
   * - ``rst_qtr``
     - clk_qtr
     - ``rst_core``, one register
     - The first clk_qtr edge after ``rst_core`` falls (end of cycle 3)
   * - ``rst_ring``
     - clk_ring
     - ``rst_ring_n``, synchronizer and register
     - The 3rd or 4th ring edge after ``rst_ring_n`` rises

The first functional edge of each domain is the one after its release. No
synchronizer flip-flop has a reset, so a synchronizer always shows its input
within two edges, in reset or not.

Ring node and handshake
~~~~~~~~~~~~~~~~~~~~~~~

``fde_ring`` contains the ring node ``ring_node`` (clk_ring), the core side
``ring_core_port`` (clk_core), the register file ``fde_regs`` (clk_core) and
three ``sync_2ff`` instances: ``u_req_sync`` (request into clk_core),
``u_ack_sync`` (acknowledge into clk_ring) and ``u_core_reset_sync``
(``rst_core`` into clk_ring).

The node's byte path is an input port register, four delay stages and an
output port register. A parser at the input register tracks the byte
position, decides from byte 0 whether the node takes the packet, and raises
the request at byte 2 of a read or byte 6 of a write. The last delay stage
feeds a multiplexer that puts in the new byte 0, the read data and the
status byte.

The request and acknowledge are four-phase levels that idle at 0:

#. The node raises ``req`` only when the synchronized acknowledge is low and
   the synchronized core reset is low. Address, write flag and write data
   are loaded into their registers on the same edge and are held until the
   next request. These registers have no reset, so a ring reset never
   changes the data under a request that the core may still see.
#. The core side leaves its reset in a state that ignores ``req`` until it
   has seen it low. From idle, it loads address, write flag and data on the
   edge on which it sees ``req`` high. On the next edge it registers the
   read data, the address-error flag and the decoded write target, and on
   the edge after that it performs the write and raises ``ack``. It drops
   ``ack`` on the edge on which it sees ``req`` low. The acknowledge
   therefore rises 5 or 6 core cycles (at most 5.3 ns) after the request,
   well inside one ring cycle.
#. The node registers the answer and drops ``req`` on the edge on which it
   sees ``ack`` high. If it sees the core reset first, it drops ``req`` and
   answers ``RESET``. In both cases it starts no new request until the
   synchronized acknowledge is low and the core reset has ended.
#. The ring reset holds ``req`` low. After it, the node starts no request
   until the synchronized acknowledge is low.

The core reset clears ``ack`` and the core side's state but not the read
data register, which stays as the node may still sample it. The node never
waits for the core except through a request, so a stopped or reset core can
never stall the ring.

Request, acknowledge and core reset cross through the synchronizers. The
address, write flag and data (49 bits, clk_ring to clk_core) and the answer
(32 bits of read data and the address-error flag, clk_core to clk_ring) are
held while the other side loads them under its synchronized control. The SDC
gives every path between clk_ring and clk_core a ``set_max_delay`` of one
core period (888.9 ps) and a ``set_false_path -hold``, because held data is
loaded at least two receiving-clock edges after the control that qualifies
it.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears every clk_core, clk_half and clk_qtr register of
the block, the register file included, and holds the divider counter at 0.
The ring node goes on forwarding bytes. While it sees the core reset it
answers every core access with ``RESET``, and a handshake in progress ends
as the handshake rules give. The other units' behaviour after a core reset
is given in their sections and in the interface specification.

A ring reset alone clears the ring node, including the bytes inside it, and
keeps ``ring_out_valid`` low. The register file and the core keep running.
A write that the core had taken before the ring reset is performed exactly
once, and the core side finishes its handshake when it sees the request low.
After the reset the node waits for an idle input cycle, as the interface
specification gives.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must be low for at least 64 core cycles (``CORE_RESET_MIN``).

.. list-table::
   :header-rows: 1

   * - Part
     - Core cycles
   * - Synchronizer and output register, with one late resolution
     - 4
   * - Retiming into clk_half and clk_qtr: one edge to set the retimed
       reset and one to act on the flip-flops, counted at the quarter rate
     - 8
   * - Ring node sees the core reset: three ring cycles of 11.25 core cycles
       (two synchronizer edges and one late resolution)
     - 33.75
   * - Core side sees the dropped request: three core cycles
     - 3
   * - Sum
     - 48.75

The sum is rounded up to 64, a margin of 15 core cycles. With that length a request that was high when the
core reset began is low before the core reset ends, so the core side's rule
to wait for a low request is only a second guard.

``rst_ring_n`` must be low for at least 4 ring cycles (``RING_RESET_MIN``):
one for a late synchronizer resolution, one in which the core side sees the
request low and drops its acknowledge (a few core cycles), and two for the
acknowledge synchronizer. The synchronized acknowledge is then already low
when the node leaves its reset.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``fde_clk``
     - in ``clk_core``, ``rst_core``, ``test_mode``; out ``clk_half``,
       ``clk_qtr``, ``half_phase``, ``qtr_phase``
   * - ``fde_rst``
     - in ``clk_core``, ``clk_half``, ``clk_qtr``, ``clk_ring``,
       ``rst_core_n``, ``rst_ring_n``; out ``rst_core``, ``rst_half``,
       ``rst_qtr``, ``rst_ring``
   * - ``fde_ring``
     - in ``clk_ring``, ``rst_ring``, ``clk_core``, ``rst_core``,
       ``ring_in_valid``, ``ring_in_data[7:0]``, ``sts_wu[15:0]``,
       ``sts_pl[15:0]``, ``sts_dm[15:0]`` and the ``hp_*`` status of
       ``u_hp``; out ``ring_out_valid``, ``ring_out_data[7:0]``,
       ``cfg_wu[15:0]``, ``cfg_pl[15:0]``, ``cfg_dm[15:0]``,
       ``profile_table[511:0]``, ``snr_thresholds[127:0]``,
       ``snr_hysteresis[7:0]``
   * - ``clock_gate``
     - in ``clk``, ``enable``, ``test_enable``; out ``gated_clk``
   * - ``sync_2ff``
     - in ``clk``, ``d``; out ``q``

Verification
~~~~~~~~~~~~

``tests/unit/header_ring/run.sh`` also runs ``tb_ring``, which connects
``fde_ring`` to ``fde_clk`` and ``fde_rst`` with a ring requester on the
ring ports and logs every register write that the core performs. It checks
the reset value of every register, writes and reads, the address errors,
forwarding with a hop count, an already taken packet and a broadcast read,
a broadcast write, a burst longer and one shorter than a packet, the 6-cycle
node delay of every byte, ``BUSY`` for a read too close behind a write, and
``BUSY`` for an answer that comes late while ``clk_core`` is stopped.

The reset cases use the minimum lengths. A core reset alone starts at 75
offsets 3.1 ns apart that cover a whole write from before its first byte to
after its status byte, and again over a read. A ring reset alone starts at
75 offsets 2.7 ns apart over a write. Both resets then run together at 14
offsets. In every case the testbench checks that the status is ``DONE`` or
``RESET``, that a refused write is never performed after the reset, that
every write strobe carries the address and data that were sent, that no
write is performed twice, that the register holds what these rules give,
and that the next access is answered, so no handshake is left stuck. Both
outcomes occur in each sweep. A read whose request point is the fourth ring
edge after ``rst_core_n`` rises, and a packet 5 ring cycles after
``rst_ring_n`` rises, are performed. The testbench fails on a ring node that
does not give up its request when it sees the core reset. It was also run
from three random two-state start states of ``fde_ring`` in the team
simulator, which ``run.sh`` does not repeat.

A trial synthesis at the SS corner gave 3,584 cells for ``fde_ring`` (950
registers, 696 of them the register file) and 26 cells for ``fde_clk`` and
``fde_rst``. Not run yet: the units inside ``fde_rx``, the crossing check
and a gate-level simulation.
