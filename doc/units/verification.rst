Verification
------------

The top-level testbench (``fde_rx_tb``) drives ``fde_rx`` only through its
ports, so it runs unchanged on the RTL and on a flat gate netlist. It is
written from this specification and from the interface specification. Its
expected values come from the case files that the reference model writes into
``tests/cases`` (``model/gen_cases.py``). It uses no DPI, writes no file and
overrides no parameter.

Testbench
~~~~~~~~~

The bench instantiates the design once as ``dut`` and four models of its
neighbours, one module each in ``tb/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Job
   * - ``fde_te_model``
     - ``u_te``
     - Transform engine. Returns block ``b`` of the case's ``tsym.hex``
       exactly ``R`` core cycles after the first ``eqbin`` beat of block
       ``b``, in order, and is not reset with the core.
   * - ``fde_decoder_model``
     - ``u_decoder``
     - LDPC decoder input. Reset with ``rst_core_n``, it returns ``C0``
       initial credits from exactly 8 core cycles after ``rst_core_n`` rises,
       then one credit 3 cycles after each word. It compares every word with
       ``llr.hex`` and fails a word that arrives without a credit.
   * - ``fde_prof_monitor``
     - ``u_prof``
     - Profile report receiver on ``clk_core``. It samples ``prof_valid`` and
       ``prof_data`` at the edge at which it samples ``prof_phase`` high and
       compares every report with ``prof.hex``.
   * - ``fde_ring_bfm``
     - ``u_ring``
     - Requester on the register ring. It sends packets at least 12 ring
       cycles apart and checks that each returns exactly 6 ring cycles later.

``clk_core`` has the period that the run passes in ``+period_ns``
(0.888889 ns). ``clk_ring`` runs at 10 ns from an offset of 3.217 ns, so its
edges sweep across the core cycle. Every input is driven on a falling edge of
its clock and every output is sampled on a falling edge, so the bench has no
race with the design in any simulator.

Every check prints a progress line as it runs, and every mismatch prints the
expected and the seen value. A run ends with ``BENCH PASS`` only when no check
failed, and a ``FIGURE`` line is printed only by a check that passed. A
watchdog ends a run after 400,000 core cycles with ``BENCH FAIL``. When a case
file is missing, the run fails.

The following checks run in every run:

* After the core reset has acted, ``eqbin_valid``, ``llr_valid``,
  ``prof_valid`` and ``prof_phase`` are never unknown.
* ``prof_phase`` is 0 from the sixth cycle of a core reset on, rises 6 or 7
  cycles after ``rst_core_n`` rises (the synchronizer and the first
  quarter-rate edge in the clocks section) and is then high in exactly one
  cycle of every four. ``prof_valid`` and ``prof_data`` change only in the
  cycle after a cycle with ``prof_phase`` high, are 0 during the core reset,
  and ``prof_data`` is 0 until the first report.
* The decoder never receives more words than it has returned credits.
* ``ring_out_valid`` is low in the three ring cycles after ``rst_ring_n``
  rises.

Runs
~~~~

``tb/runs.txt`` lists the runs, one set of plusargs a line.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Figures
     - Review finding
   * - ``+test=workload``
     - Case ``workload``: nine frames with a profile change at every frame,
       every ``eqbin`` beat, LLR word and profile report against the model,
       sustained throughput, header latency of every frame
     - ``symbols_per_cycle``, ``cycles``
     - R5
   * - ``+test=workload_p1``
     - Case ``workload_p1``: the same frames with line 0 at divider count 1,
       so that every block starts in the other clk_half phase, with every
       ``eqbin`` beat, LLR word and report compared and the throughput
       checked
     -
     -
   * - ``+test=badcrc``
     - Case ``badcrc``: a header with a bad CRC keeps the previous profile
     -
     -
   * - ``+test=cfo``
     - Case ``cfo``: carrier frequency offset and phase drift across bank
       swaps at 256-QAM over nine frames
     -
     - R2
   * - ``+test=cfo_p1``
     - Case ``cfo_p1``: the same frames with line 0 at divider count 1
     -
     -
   * - ``+test=multipath``
     - Case ``multipath``: a multipath channel inside the guard
     -
     - R11
   * - ``+test=slip``
     - Case ``slip``: a 90-degree phase step in a 64-QAM data block. Then the
       bench's own frame with three data blocks and a 90-degree step from
       beat 50 of the first, whose last data block must carry the same bit
       decisions as without the step
     -
     -
   * - ``+test=latency``
     - A frame built by the bench, with the stream started 1 to 4 core
       cycles after a ``prof_phase`` cycle so that the last header symbol
       meets each of the four divider phases, and twice more with one beat
       rotated
     - ``header_latency_cycles``, ``loop_latency_cycles``
     - R3, R4
   * - ``+test=core_reset``
     - Case ``short``: core reset alone in mid-traffic, then both resets
       together in mid-traffic, each followed by a frame inside the window
       after the reset and then by the case again
     -
     - R10
   * - ``+test=ring``
     - Register map, ring forwarding and errors, core reset and both resets
       in every cycle of a register write. Then the ring reset alone in every
       ring cycle of a register write, and during reads in mid-traffic while
       case ``short`` runs
     -
     - R9
   * - ``+test=faults``
     - A block returned without a descriptor, fifteen blocks sent with none
       returned (the later pilots with smoothing shifts 3 and 1), and 300 data
       blocks of 256-QAM without a credit, which saturate ``llr_overflows`` at
       65535. Then case ``workload`` with three credit starvations of 40
       cycles without loss, and one of 3000 cycles that overflows the FIFO
     -
     -
   * - ``+test=profile``
     - The far-end choice with the SNR history exactly at a threshold, the
       profile in effect before any header is decoded, symbols at the clip of
       the profile gain, and data blocks behind a header descriptor lost to a
       full FIFO
     -
     -

Workload and throughput
~~~~~~~~~~~~~~~~~~~~~~~

Each case gives the divider count of its line 0 (0, or 1 for ``workload_p1``
and ``cfo_p1``). The count is 0 in the cycle after a ``prof_phase`` cycle, so
a case run puts line 0 of ``fbin.hex`` that many cycles after it. The
expected streams are the same in either phase (the specification's section
Clocks), and the ``_p1`` runs compare them in the phase that the other cases
do not start in.

The workload run plays the case from reset to its last output. Its fbin
schedule has no idle cycle between blocks, so the block must take and return
two symbols in every core cycle. ``symbols_per_cycle`` counts the symbols that
leave through ``eqbin`` from the first block of the second frame to the last
block, over the cycles from that block's first beat to the last beat, and
the run fails below 2.0. Every one of those symbols has also passed the
transform engine model, the phase loop and the demapper, whose outputs are
compared. ``cycles`` is the number of core cycles of the whole run. This run
gives the switching activity for the power estimate.

After every case has drained, the bench reads ``HEADER_COUNT`` and checks it
against the good and bad CRC bits of the reports, checks the profile, CRC bit
and sequence bits of ``HP_STATUS`` against the last reports, and expects
``STS_PL`` bits 6:0 at 0 (no descriptor left or dropped), one frame summary
per frame in ``STS_WU`` and ``STS_DM`` at 0.

Latencies
~~~~~~~~~

The header latency is measured at the ports. The last header symbol is on
``tsym`` in the cycle in which the transform engine model drives beat 223 of
the header block. The header and profile section puts the report edge on the
quarter-rate edge after the check stage, two core cycles after ``prof_load``,
which is the edge at which both shadow copies hold the new profile. The
profile is therefore in effect in the cycle before ``prof_valid`` rises at
the port, and the latency is that cycle minus the cycle of the last header
symbol. The run fails above 28 cycles and prints a note outside 10 to 14
cycles, which are the 10 to 13 cycles of the header and profile section and
the one cycle between the shadow load and the report. The divider phase of
each header is the cycle of its last symbol modulo 4 from the first
``prof_phase`` cycle, and the run fails unless all four phases occur.

The latency run builds its own frame, so that every symbol is known. It holds
two pilots (the Chu bins of magnitude 256 at ``fbin`` and the Chu symbols at
``tsym``), a header block with QPSK filler and a header that names profile 3
(256-QAM) with sequence number 0x35A and the CRC of the header and profile
section, and two data blocks. The stream starts with 1100 idle cycles, so its
``fbin_sof`` comes after the 1024 cycles in which ``fbin`` is ignored after a
reset. The report of the header must read 0xB503 (profile 3, CRC good,
far-end choice 0), and the two data blocks must give 448 words. The frame is
played four times with the stream started 1, 2, 3 and 4 cycles after a
``prof_phase`` cycle, which gives the header latency in each divider phase.

Every data beat carries the grid points (15d, d) on lane 0 and (d, 15d) on
lane 1 (d = 79). At the first frame's SNR scale (``snr_init``, 128) the sign
bit and the least significant bit of the small axis give LLRs of about 12,
so they are not saturated. Beat 100 of the first data block holds the corner
point (15d, 15d) on both lanes. The frame is played twice more with that beat
rotated by +0.04 and -0.04 rad, which keeps the slicer's decision and gives
the largest detector error of one beat. With ``kp`` = 0 (``CFG_PL`` =
0x0018) the loop filter's correction is larger than one step of the sine
table, so the first corrected beat changes by at least 7 ``tsym`` LSB on its
large axis and its LLRs change. At 256-QAM one word holds one beat, so the
word index is the beat index. The loop latency is the index of the first
word after beat 100 that differs from the unrotated pass, minus 100, and the
smaller of the two rotated passes is printed. The run fails above 9 cycles,
when no later word changes, or when a word before beat 100 changes.

Resets
~~~~~~

The core reset and the ring reset are always held for exactly their minimum
length (64 core cycles and 4 ring cycles).

In ``core_reset`` the reset starts while the transform engine model holds at
least two blocks, one of them being returned, an ``eqbin`` block has just
begun and the decoder has credits outstanding. The fbin stream plays the rest
of its block through the reset, and the transform engine goes on returning
its blocks, so an ``fbin`` beat (which must be ignored) and a ``tsym`` beat
arrive in the first cycle after the reset. The decoder sends its first credit
exactly 8 cycles after ``rst_core_n`` rises.

The bench then plays frame 1 of the case with its ``fbin_sof`` 1016 cycles
after ``rst_core_n`` rises. That is inside the window in which ``fbin`` is
ignored for either delay of the reset synchronizer, and the frame's later
blocks run on past the window. Until the case is played again, no ``eqbin``
beat, LLR word or profile report may leave, and once the old blocks have
come back ``STS_PL`` must read 0 in bits 6:0. The old blocks are therefore
dropped at ``tsym`` without a descriptor read and without counting as blocks
that found no descriptor.

Next the bench writes the case's registers again and plays the case from its
first line, whose first ``fbin_sof`` comes long after the window, and
compares all of it. A credit starvation of 120 cycles in the 64-QAM frame
uses up every credit, so a credit kept over the reset would show as a word
without one, and ``llr_overflows`` must read 0 at the end. The same is
repeated with both resets together, followed by the first two frames of the
case.

In ``ring`` a write to ``THRESHOLD[3]`` is met by a reset
that starts in every core cycle of the packet and its handshake (the core
reset alone, and both resets every fourth cycle), or in every ring cycle
(the ring reset alone). The outcome is judged against the rules of the
register ring section:

* The status is ``DONE`` or ``RESET`` (or the packet is lost with a ring
  reset), never ``BUSY``.
* With the core reset, the register holds the written value only if the
  status is ``DONE`` and the request point came after ``rst_core_n`` rose,
  and then it must. A request 4 or more ring cycles after the rise must be
  performed, and a write answered 4 or more ring cycles before the reset
  began must be cleared.
* With the ring reset, the register holds its earlier value or, when the
  request point had passed, the written value, and a normal write that
  follows is not overtaken. A packet that starts in the first ring cycle
  after the ring reset is neither performed nor forwarded.
* With both resets, the register holds its reset value.

After the core reset in ``ring``, a read whose first byte is in the first
ring cycle after ``rst_core_n`` rises must end with ``RESET`` or with
``DONE`` and the right data.

Register ring
~~~~~~~~~~~~~

The ``ring`` run reads every register's reset value (``STS_PL`` first, while
the window after reset is open), writes and reads back all 16 profile
entries, the four thresholds, ``HP_CONFIG`` and ``CFG_PL``, and checks that
unlisted bits read 0. A write to ``ID`` and any access to an unmapped address
must end with ``DONE`` and ``ADDRESS`` and change nothing. Packets with hop
1, 2, 17 and 62 must pass with the hop one lower, and hop 63 and a broadcast
read unchanged. A broadcast write must be performed and passed on with
``DONE`` ORed into a status byte whose bits 7:4 are kept. An 11-byte burst
is answered in its first 8 bytes and passes the rest, and a 5-byte burst
returns as 5 bytes and writes nothing. Two packets one idle cycle apart must
end with ``DONE`` and then ``DONE`` or ``BUSY``, and a ``BUSY`` write must
not be performed. With ``clk_core`` stopped, a write and a read must end with
``BUSY``, and after the clock restarts the late write may have been
performed. With the core held in reset, a read must end with ``RESET`` and
its data bytes as sent, a write with ``RESET`` and a broadcast write with
``RESET`` ORed in.

Profile checks
~~~~~~~~~~~~~~

The ``profile`` run starts with the far-end choice. After a core reset the
SNR history holds eight zeros, so its minimum is 0. For every profile ``p``
from 1 to 15 the bench sets the hysteresis to 0 and the threshold of ``p``
to 0, so the choice rises to ``p``. It then sets the hysteresis back to 8.
The minimum is then exactly at the threshold of the current choice, and
``HP_STATUS`` must still show ``p``. With the threshold back at its reset
value the choice must fall to 0.

The bench's own frame is then played twice from reset with ``snr_init`` at 0,
once with a header that names profile 0 and once with the same header and
one CRC bit inverted. The bad header is the first after the reset, so the
data blocks are demapped with the reset profile (QPSK, ``llr_shift`` 0),
which is also the reset value of ``PROFILE[0]``. Both passes must give the
same 112 words, and at this scale most LLRs are between 1 and 14 in size, so
a wrong reset exponent shows.

Last, the frame is played with profile 3 (256-QAM), ``snr_init`` 64 and the
loop open, so the derotation is exactly 0. Beats 10 to 21 of the second data
block carry the same value on both axes of both lanes: 8191 and -8192 in
beats 10 and 11, which the gain clips to 2047 and -2048, and plus and minus
2250 to 2450 in steps of 50, which give ``dm_sym`` values of about 1824 to
1986 in size, inside the clip. Every such beat must give the same four LLRs
on all four axes, and the beats inside the clip must give other LLRs than the
clipped beat of their sign. At this scale (``E`` = -7) the two least
significant bits of a clipped symbol give LLRs of 15 and 13, and the symbols
inside the clip give smaller ones.

The run ends with a descriptor FIFO that overflows on purpose, as in
``faults``, with ``snr_init`` at 0 and the loop closed. Three frames of 4, 3
and 5 blocks enter ``fbin`` back to back and the bench returns no block until
the FIFO is full, so the descriptors of the third frame's pilot B and header
are lost. The bench then returns one block before each of the third frame's
data descriptors is written and the rest after it, ten blocks in all. At
``tsym`` the third frame's data blocks follow its pilot A, so they are not a
first data block and must keep the profile that the first frame's header
(profile 1, 16-QAM) put in effect, although the second frame's header
(profile 2, no data block) has loaded a new shadow copy. Their data beats lie
at (9d, d) of 16-QAM, beyond the grid, where the 64-QAM and 256-QAM levels of
the slicer would give other decisions. The frame is played twice, with
``PROFILE[2]`` at the 16-QAM and at the 256-QAM reset word, and both passes
must give the same 336 words. Only the register changes between the passes,
because a header with other bits moves the loop by a few LSB through its own
decisions. ``STS_PL`` must read 0x10 afterwards (FIFO empty, a descriptor
lost).

Status registers after a case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reads ``FRAME_SNR`` only after its own frame, where the
history minimum is 0, and after a case it compares ``HP_STATUS`` without its
far-end field. A second bench, the status bench (``tests/case_status/fde_rx_status_tb.sv``),
plays case ``workload_p1`` from reset through the ports of ``fde_rx`` with
the transform engine, decoder, report and ring models of ``tb/``. It compares
every ``eqbin`` beat, LLR word and profile report with the case, then reads
``HP_STATUS``, ``HEADER_COUNT`` and ``FRAME_SNR`` over the ring and compares
each whole register with the model's. The model's registers are in the
case's ``status.hex``, which ``model/case_status.py`` writes after it has run
the case in each of the model's releases up to 1.11. The three registers
are the same in all of them, and the script fails where they are not.
Release 1.12's average of the loop's frequency changes the case's streams
and its ``FRAME_SNR`` (0x82A0), which the script reports and does not
compare, and the status bench does not run on ECO 9's copy. With
``--check`` it compares the committed file with the model and writes
nothing.

The case's eight frame SNR summaries, from the newest to the oldest, are
159, 154, 145, 137, 130, 133, 134 and 133, so ``FRAME_SNR`` reads 0x829F and
its minimum comes from the fifth newest summary alone. A minimum stage that
leaves out the fifth and sixth summaries reads 0x859F. The far-end choice is
profile 2 at either minimum with the case's thresholds, so ``FRAME_SNR`` is
the only port that shows such a fault.

``make case-status`` runs the script's check, the same check on a
``status.hex`` whose minimum is moved by one, which must fail, and the status
bench in the team simulator and in Verilator. The bench must pass on the
RTL, stop on a ``status.hex`` of two registers, fail on an ``eqbin.hex`` with
one bit of beat 3000 inverted, and fail on ``FRAME_SNR`` alone on a copy of
the RTL with the fault of ``tests/cases/case_status/history_min.patch``, in
which the minimum's second group of four compares ``pair_min[3]`` with
itself. Run ``case-status`` in the run records gives the results. Sign-off
counts the status bench's run for coverage and mutants of release 1.0's
level (``extra_bench`` in ``signoff/fde_rx.toml``), but not at a release.

Running
~~~~~~~

To run the bench, call ``scripts/run_bench.sh`` from anywhere in the
checkout. It builds the bench in Verilator (``--binary --timing``) and runs
every entry of ``tb/runs.txt`` from the project's root with ``+period_ns``
added last. It then runs every entry in the team's four-state simulator
through the command in ``tools/``, and the ``ring`` and reset runs again from
two random two-state start states of ``fde_rx``. A run passes when its last
line is ``BENCH PASS`` with no failure message. The script prints a line per
run with its figures, the total Verilator time against the 40 s budget, and
``N passed, N failed``, and exits non-zero on any failure. You can set
``BENCH_SIMULATORS=verilator`` to run Verilator alone, and find every log in
``build/tb/logs``.

Results
~~~~~~~

Every run passes on the current RTL in both simulators, and the ``ring`` and
reset runs also from both random starts (30 runs). The twelve Verilator runs
take about 4 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Bound
   * - ``symbols_per_cycle``
     - ``workload``
     - 2.0000
     - at least 2.0
   * - ``cycles``
     - ``workload``
     - 17034
     -
   * - ``header_latency_cycles``
     - ``latency``
     - 14
     - at most 28
   * - ``loop_latency_cycles``
     - ``latency``
     - 7
     - at most 9

An earlier RTL lost every write to ``THRESHOLD[3]`` (0x0023), because the
write decode of ``fde_regs`` had no bit for it, and the ring runs failed on
their read-backs.

In the bench's own slip frame, 173 words of the first data block (every
word from beat 50 on but one) and all 224 of the second have other bit
decisions than without the step, and the last data block none. The loop is
therefore back on the grid within the frame, but only after the second
block's UW, not the first block's as the phase loop section describes for
its own case.

The header latency is 12, 11, 14 and 13 cycles in divider phases 0 to 3 and
12 cycles in every frame of the case runs, one cycle more than the header and
profile section gives in each phase, because the report edge comes one cycle
after the shadow copies are loaded. The loop latency is 7 cycles for both
rotations, as the phase loop section gives.

Each check was seen to fail on a bad input: one changed word of
``llr.hex``, ``eqbin.hex`` and ``prof.hex`` each, ``prof_phase`` moved by one
cycle, a credit counter that leaves its reset at 1 (caught by ``faults`` and
``core_reset``), the latency bounds lowered to 12 and 6 cycles, an overflow
count that does not saturate, a top with no units wired (unknown control
outputs in the four-state simulator), a stand-in design with gaps between
frames (``symbols_per_cycle`` below 2.0) and without the 1024-cycle ``tsym``
hold, the ``tsym`` hold shortened to 256 cycles (caught by ``core_reset``),
an equalizer that takes a frame inside the window after a core reset (caught
by ``core_reset``, whose frame in the window then leaves through ``eqbin``),
the watchdog with its limit lowered to 2000 cycles, and the ``THRESHOLD[3]``
fault above. The checks of the ``profile`` run were written for mutants of
sign-off that the other runs did not catch, and each of them fails
``profile``: the reset value of the demapper's shadow exponent with bit 4
inverted, a threshold bit inverted in the far-end comparison of profile 4,
the negative clip of one lane's Q gain at -1792, and the slicer's 64-QAM and
256-QAM level enables copied from the shadow profile in other cycles than at
the switch. With the loop opened through
``CFG_PL``, the rotated beat changes its own word and no later one, which
the latency run also checks.

The ring model checks that ``ring_out_data`` holds the last byte sent
between bursts, and 0 after a ring reset. That check was added for a mutant
of sign-off that survived every run (the ring node's output byte register
loading in every ring cycle, ``rtl/ring_node.sv``), and the mutant then
failed ``ring``, ``workload`` and ``core_reset``.

Not covered
~~~~~~~~~~~

* The bench sees only the ports. The one multicycle into a divided domain,
  from the pilot holding register into clk_half (finding R1), is checked by
  the assertion ``hold_still`` in the weight unit, which runs in every bench
  run in both simulators. It failed every run of a copy of the RTL that loads
  the holding register in every core cycle. The three multicycles out of
  clk_half into the macros rest on their written reasons, and no assertion
  checks that every estimate address is written once per frame.
* The estimate error bound of finding R11 is a model check. The bench shows
  only that the design matches the model on the multipath case.
* Scan shift and ``test_mode`` are held at 0.
* Resets shorter than their minimum are not run. At the minimum length a
  request that was high when the core reset began is low before it ends
  (register ring, clocks and resets section), so the core side's rule to
  ignore a request that is high at its reset release is never reached from
  the ports, and a design without it passes every run.
* The Verilator runs start from zero. Random start states are covered by the
  team simulator's two-state runs of ``ring`` and the reset runs, and by the
  gate-level runs of sign-off.
* The cases run with line 0 at divider count 0 or 1 only. Counts 2 and 3
  give the same clk_half phases as 0 and 1 and move only the profile report
  edge, which the latency run's own frame covers in all four counts, with
  its header latency and word count checked in each. The LLR words of that
  frame were compared across the four counts once with a probe in a scratch
  copy of the bench (all 448 equal), and the bench does not compare them.
  The same scratch copy also ran ``workload``, ``cfo``, ``multipath``,
  ``slip`` and ``badcrc`` at counts 1 and 3, which all passed.
* On the slip case the bench shows only that the design matches the model,
  whose own check of the recovery fails because the next frame's weights
  carry the step. The bench's own slip frame checks the phase loop alone,
  since its pilots at ``fbin`` do not carry the step.
* The far-end profile choice is checked through the reports of the cases,
  in which it changes once (from the eighth frame of ``workload`` on), and
  with register writes alone at an SNR minimum of 0.
* The status registers are compared with the model's after one case,
  ``workload_p1``, and on the RTL of ``rtl/`` alone: not on a netlist and not
  on the copies of later releases. The model gives other registers after
  ``cfo``, ``badcrc``, ``slip`` and ``short`` in different releases, and the
  other cases end with fewer than eight summaries. In ``workload_p1`` the
  minimum is the fifth newest summary alone, so a fault of the minimum stage
  that loses another summary, or compares another pair wrongly, leaves
  ``FRAME_SNR`` at 0x829F and passes.
* The equivalence job is seen to refute a broken control output of the
  placed netlist (``make equivalence-bad``, an inverted data input of the
  ``eqbin_valid`` register, in about 2 minutes), but not a broken data bit. With
  bits 0 and 1 of ``eqbin_data`` swapped it ended without an answer after
  13 minutes (run record Equivalence on broken netlists).
* Two mutants of sign-off change nothing that a port can show. The core side
  of the ring leaving its reset in its answer state instead of its wait
  state behaves the same, because both wait for a low request and then go
  idle, and the reset clears the acknowledge in either. A pair queue entry of
  the weight unit that keeps its valid bit over a reset is cleared by the
  first selected pair before it can be read, because the read needs the
  other entry, which is reset.

Release 1.1
~~~~~~~~~~~

The testbench of release 1.1 is the release bench with the patch
``eco/eco1/tb.patch``, which make applies to the copy of ``tb/`` and
``tests/unit/`` together with the RTL patch. It drives the design only
through its ports, as before, and every check above still runs. It reads
a case from ``tests/cases/eco1/NAME`` when that folder holds a
``params.hex``, and from ``tests/cases/NAME`` otherwise, and prints the folder
that it took. The ``slip`` run therefore compares the release 1.1 streams of
its case (section Release 1.1, Port streams), and every other case of
release 1.0 runs against its own files.

A run can also name further cases with ``+then=NAME,NAME``. After its own
test, the run plays each of them in turn from both resets, with every check
of a case run: each ``eqbin`` beat, LLR word and profile report against the
model, the status registers after the drain and the header latency of every
frame. The bench stays at twelve runs, and ``eco/eco1/runs.txt`` (also the
patched ``tb/runs.txt``) changes two of them:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases, in turn
     - Rejected observations in the model (frame, pilot, count)
   * - ``+test=cfo +then=qam256_cfo``
     - ``cfo``, then ``qam256_cfo`` (256-QAM at 20 kHz without a jump, the
       test on with ``t`` = 1 in six refreshes)
     - none in either, so a false alarm shows as a changed stream
   * - ``+test=slip +then=pilot_b_jump,pilot_b_last,both_pilots``
     - ``slip`` with its release 1.1 streams and the bench's own slip frame,
       then the three cases with a jump inside a pilot
     - ``pilot_b_jump`` (3, B, 38), ``pilot_b_last`` (4, B, 256),
       ``both_pilots`` (3, A, 38) and (3, B, 34)

Sign-off runs them from ``build/eco1/design.json``, which ``make
build/eco1/design.json`` writes. The rejections cannot be seen at the ports.
A design that smooths a mixed observation in, or rejects one more, gives
other estimates, so other weights and ``eqbin`` beats, and the run fails on
the first changed beat. The assertion ``estimate_once`` of the weight unit
checks the write rule of the estimate macros in every run.

Frequency path unit test
^^^^^^^^^^^^^^^^^^^^^^^^

For release 1.1, ``model/wu_cases.py`` writes the unit cases into
``tests/cases/unit_frequency_path/eco1/`` with the model's outlier test on.
Each case there also holds ``est.hex``, one line for every refresh that
ends before a reset: the pilot in bit 512 and a bit for each bin whose
observation is accepted. ``python3 model/wu_cases.py --release 1.0`` writes
the release's own cases, which come out unchanged, file for file.

The patched unit testbench counts the writes at the pins of the four
estimate and SNR history macros. Pilot A owns the even words and pilot B the
odd ones, and each refresh is judged 64 cycles after its last beat. Every
bin of the pilot must be written exactly once if the model accepts its
observation and never if it rejects it, in the estimate macro and in the
history macro, and the count of judged refreshes must equal the lines of
``est.hex``. A refresh that a core reset cuts off is not judged. The case
``base`` rejects 4 observations in 17 refreshes, single faded bins, none of
which makes its refresh count as rejecting. The case ``stress`` rejects 111
in 11 refreshes (30 in pilot B of frame 2 and 81 in pilot A of frame 3).

The fault run ``+write_rejected`` writes back the unchanged estimate of the
first rejected observation of the even lane from the third frame on (in
``base``, one bin of pilot B of frame 2), which must fail on ``rejected
observations written``. The fault run ``+double_write`` now drives the
write enable of the even estimate macro for one cycle, which must fail on
``written twice``. When you run ``run.sh`` in the patched copy,
set ``PROJECT_ROOT`` to the checkout, which holds the model, the cases and
``tools/``.

Results of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 fails the new case. Run ``r10-pilot-b-jump`` played
``pilot_b_jump`` on the RTL and bench of release 1.0 in Verilator, with the
one change of the bench that lets it take that case by name (the name
``eco1/pilot_b_jump`` added to the list of case runs). It ended with
``BENCH FAIL``:

.. list-table::
   :header-rows: 1

   * - Stream
     - Words that differ
     - First
   * - ``eqbin``
     - 2,436 of 9,216 beats: 22 in each block of frame 3 and the pilots and
       header of frame 4, all 256 in each later block
     - beat 5377 (block 21, beat 1, the first data block of frame 3)
   * - ``llr``
     - 1,498 of 3,528 words: 155 in frame 3, 672 in frame 4, 671 in frame 5
     - word 1518 (frame 3)
   * - Reports, status registers, header latency
     - none
     -

The 22 beats in each block up to the header of frame 4 hold the bins whose
observations release 1.1 rejects. From the first data block of frame 4 on,
every beat differs, because the integrator limit changes the phase reference
of frame 4's pilots. The LLR words differ through the phase loop alone,
because the transform engine model returns the release 1.1 ``tsym`` words.
The model's own streams of release 1.0 (``python3 model/gen_cases.py
--release 1.0 pilot_b_jump`` into a scratch folder) differ from the release
1.1 case in the same 2,436 beats.

On the patched copy of the RTL and testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``eco1-bench``: ``scripts/run_bench.sh``, Verilator
     - 12 of 12 passed, 5.8 s together, ``symbols_per_cycle`` 2.0000,
       ``cycles`` 17034, ``header_latency_cycles`` 14,
       ``loop_latency_cycles`` 7
   * - ``eco1-bench``, four-state simulator
     - 12 of 12 passed, and the ``ring`` and ``core_reset`` runs from random
       start 12. From random start 11 both fail on ``estimate_once`` at
       445 ps, in the first core cycle, before the reset has acted
   * - ``so_eco1_bench``: ``signoff run signoff/fde_rx_eco1.toml --only
       design,bench,coverage,mutants -j 4``
     - Design, bench, coverage and mutants passed on the design description
       that ``make build/eco1/design.json`` wrote, the runs in 4.2 s. Lines
       99.87% (1,555 of 1,557), branches 97.73% (819 of 838). Mutants 30 of
       30 and 20 of 20 in control logic caught, 1 more of each proved
       equivalent, no survivor
   * - ``eco1-unit``: ``tests/unit/frequency_path/run.sh``
     - Passed: ``base`` and ``stress`` in both simulators, both random
       starts, and each of the six fault runs failed on its own message
   * - ``eco1-bench-both``: ``scripts/run_bench.sh`` on the final patch,
       with the design description of the patched copy and the runs of
       ``eco/eco1/runs.txt``, in both simulators
     - 28 of 28 passed: the twelve runs in Verilator (4.3 s together) and in
       the four-state simulator, and the ``ring`` and ``core_reset`` runs
       from random starts 11 and 12
   * - ``eco1-closure``: ``signoff run signoff/fde_rx_eco1.toml`` on the
       final patch and the ECO layout
     - Bench 16 of 16 items. Lines 99.87% (1,558 of 1,560), branches 97.73%
       (819 of 838). Mutants 30 of 30 and 20 of 20 in control logic caught,
       1 more of each proved equivalent, no survivor. Gate-level runs of the
       synthesized and final netlists (gatesim, 24 items), equivalence of the
       final netlist with the patched RTL's synthesized one (equiv) and with
       the RTL (rtl) passed

An earlier version of the RTL patch added ``snr_init`` into ``S`` for a first
refresh, where the section Outlier observations counts 0, so it tested the
second frame after a reset. The unit test failed on it from refresh 2 on,
with observations rejected that the model accepts (4 in ``base``, 89 in
``stress``), while every top-level run passed.

Not covered in release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^

* No case rejects an observation with ``t`` = 1, so the half threshold is
  only reached with accepted observations (in ``cfo``, ``workload`` and
  ``qam256_cfo``).
* No case has two refreshes in a row of one pilot that reject 12
  observations or more, so the count never reaches 2 and no refresh runs
  untested for that reason. The top-level cases reach a count of 1
  (``pilot_b_last`` and ``both_pilots``). The branch of ``fde_wu`` that holds
  the count at 2 is never taken, and it cannot be, because a refresh after a
  count of 2 is not tested.
* An earlier version of the patch judged ``estimate_once`` from random
  starts of the four-state simulator before the core reset had acted, and
  random start 11 failed there. The final patch judges it only after a
  core reset has been seen, and both random starts pass
  (``eco1-bench-both``). No run starts the weight unit from a state that
  breaks the write rule without a reset.
* The jumps that the specification lists as not covered (frames 0 and 1
  after a reset, and the same pilot in consecutive frames) have no case.

Release 1.3
^^^^^^^^^^^

Release 1.3's bench (``eco/eco2/tb.patch``, runs in ``eco/eco2/runs.txt``)
reads a case from ``tests/cases/eco2/``, then ``tests/cases/eco1/``, then
``tests/cases/``, and keeps the twelve runs of release 1.1, with the new
cases played after them (``+then=``). ``model/gen_cases.py --release 1.3``
writes the new cases and checks that every case of releases 1.0 and 1.1
keeps its streams word for word.

.. list-table::
   :header-rows: 1

   * - Case
     - Jump or frame order
     - What it shows
   * - ``first_pilot_b``, ``first_pilot_b_p1``
     - Quarter turn at symbol 200 of pilot B of frame 0, 256-QAM, in both
       clk_half phases
     - The failing case of release 1.1: one re-acquisition, no symbol error
       from frame 3. It fails on release 1.1's RTL
   * - ``first_pilot_a``
     - Half turn at symbol 200 of pilot A of frame 0
     - One re-acquisition, no symbol error from frame 4
   * - ``check_pilot_b``
     - Quarter turn in pilot B of frame 1
     - A jump inside the check refresh, no symbol error from frame 2
   * - ``first_cut_a``, ``check_cut_b``
     - Frame 0 cut after a jumped pilot A, and the check frame cut after
       pilot B
     - The cut frame orders of the specification's section Release 1.3
   * - ``pilot_a_cut``
     - Half turns in pilot A of frames 2, 3 and 4, frame 3 cut after pilot
       A, 64-QAM at 28 dB
     - Rejections at the half threshold, and a pilot A that follows a pilot
       A takes the count of 2 that holds it there

In every re-acquiring case the bench checks that each ``eqbin`` beat from
the first data block of the failed frame to the swap of the new bank is zero,
and every LLR word of that frame. ``test=core_reset`` also cuts
``first_pilot_b`` at beat 128 of its check refresh, of the header between
the decision and the swap, and of the new first refresh, and then plays it
to the end against the model.

Two items of release 1.1's list above were reached by release 1.1's own
cases: ``workload_jump`` rejects 5 observations at the half threshold, and
``pilot_b_repeat`` reaches a count of 2 with an untested third refresh. The
arm of ``fde_wu`` that holds the count at 2 can be taken after all, through
the count that a pilot A takes when it follows a pilot A, and ``pilot_a_cut``
takes it.

Not covered in release 1.3: a frame without data blocks or without a
header around a re-acquisition, the loop's clear meeting an open loop,
``snr_init`` of 0, a hold of the loop figures kept over a reset (which the
ports cannot show), and gate-level runs of the ECO's netlist.

Re-acquisition thresholds
'''''''''''''''''''''''''

The cases above re-acquire far from the limits of the decision, so they
cannot tell a limit that is off by one. ``model/wu_thresholds.py`` writes
14 unit cases into ``tests/cases/eco2_thresholds/``, each of which puts one
condition of the decision exactly at its limit or one step short of it,
with every other condition off. A case is two frames after a core reset
(pilot A, pilot B, header and one data block each), with the loop figures
at 0. Frame 0 is free of noise. In frame 1, the check frame, the generator
turns a number of pilot bins by a quarter turn, shrinks observations to 1/4
of their first value (beyond the half threshold) or to 5/8 (beyond the
quarter threshold only), and adds noise in proportion to each bin's gain to
the remaining bins. It then searches the noise scale until the model's
latest SNR ``S`` of the check frame is the target. The generator stops with
an error if a spread, a count or ``S`` lands anywhere but on its target, if
another condition holds, or if the model decides otherwise than intended,
and it prints the landed values.

.. list-table::
   :header-rows: 1

   * - Case
     - Landed at the check of pilot B
     - Model
   * - ``spread_32_snr_64``
     - Spread 32 in pilot A, ``S`` = 64
     - Re-acquires
   * - ``spread_32_snr_63``
     - Spread 32 in pilot A, ``S`` = 63
     - Keeps the estimates
   * - ``spread_31_snr_64``
     - Spread 31 in pilot A, ``S`` = 64
     - Keeps the estimates
   * - ``spread_12_snr_96``
     - Spread 12 in pilot B, ``S`` = 96
     - Re-acquires
   * - ``spread_12_snr_95``
     - Spread 12 in pilot B, ``S`` = 95
     - Keeps the estimates
   * - ``spread_11_snr_96``
     - Spread 11 in pilot B, ``S`` = 96
     - Keeps the estimates
   * - ``halves_12_snr_112``
     - 12 observations beyond the half threshold (6 in each pilot),
       ``S`` = 112
     - Re-acquires
   * - ``halves_12_snr_111``
     - 12 beyond the half threshold, ``S`` = 111
     - Keeps the estimates
   * - ``halves_11_snr_112``
     - 11 beyond the half threshold, ``S`` = 112
     - Keeps the estimates
   * - ``halves_13_snr_112``
     - 13 beyond the half threshold, ``S`` = 112
     - Re-acquires
   * - ``quarters_24_snr_116``
     - 24 observations beyond the quarter threshold only (12 in each
       pilot), ``S`` = 116
     - Re-acquires
   * - ``quarters_24_snr_115``
     - 24 beyond the quarter threshold, ``S`` = 115
     - Keeps the estimates
   * - ``quarters_23_snr_116``
     - 23 beyond the quarter threshold, ``S`` = 116
     - Keeps the estimates
   * - ``quarters_25_snr_116``
     - 25 beyond the quarter threshold, ``S`` = 116
     - Re-acquires

Every case lands on the first seed. Below ``S`` = 112 the noise sets the
outlier counts (up to 235 observations beyond the quarter threshold at
``S`` = 63), which ``S`` keeps out of the decision. The cases with 13 and
25 observations reach a count that the unit saturates, so a saturation
limit that is moved shows there.

``make eco2-thresholds`` runs ``tests/eco2_thresholds/run.sh`` on the
patched copy. It writes the cases and runs each in the four-state
simulator on the unit testbench of the patched copy, with
``tests/eco2_thresholds/reacquire_check.sv`` bound into it. That check
compares ``refresh_reacquire`` at every ``refresh_done`` with the model's
decision in ``reacquire.hex``, and the number of decisions with the model's.
Every check of the unit testbench also runs, so a wrong decision shows a
second time in the ``eqbin`` beats and descriptors of frame 1's data block.
A case fails on a mismatch, and the test also fails on a missing case file
or a log without a verdict. The 14 cases take about 4 s.

``make eco2-thresholds-bad`` copies the patched RTL into
``build/eco2_thresholds/mutants/NAME/`` and applies one edit of
``tests/eco2_thresholds/mutants.txt`` with sed to each copy. An edit must
change exactly one line. It then runs the 14 cases on every copy and fails
if a mutant passes them all. Both targets run in ``make eco2-ci``.

.. list-table::
   :header-rows: 1

   * - Limit in ``fde_wu``
     - Edits
     - Caught by
   * - ``check_snr >= 8'd64``
     - ``>`` 64, ``>=`` 63, ``>=`` 65
     - ``spread_32_snr_64``, ``spread_32_snr_63``, ``spread_32_snr_64``
   * - ``check_snr >= 8'd96``
     - ``>`` 96, ``>=`` 95, ``>=`` 97
     - ``spread_12_snr_96``, ``spread_12_snr_95``, ``spread_12_snr_96``
   * - ``check_snr >= 8'd112``
     - ``>`` 112, ``>=`` 111, ``>=`` 113
     - ``halves_12_snr_112`` and ``halves_13_snr_112``,
       ``halves_12_snr_111``, the first two again
   * - ``check_snr >= 8'd116``
     - ``>`` 116, ``>=`` 115, ``>=`` 117
     - ``quarters_24_snr_116`` and ``quarters_25_snr_116``,
       ``quarters_24_snr_115``, the first two again
   * - ``largest <= 8'd224``
     - ``<`` 224, ``<=`` 223, ``<=`` 225
     - ``spread_32_snr_64``, ``spread_32_snr_64``, ``spread_31_snr_64``
   * - ``largest <= 8'd244``
     - ``<`` 244, ``<=`` 243, ``<=`` 245
     - ``spread_12_snr_96``, ``spread_12_snr_96``, ``spread_11_snr_96``
   * - ``halves == 4'd12``
     - 11, 13
     - All three ``halves_*_snr_112`` cases, ``halves_12_snr_112`` and
       ``halves_13_snr_112``
   * - ``(halves_sum > 4'd12) ? 4'd12``
     - Both 11, both 13, limit 13 alone, value 11 alone, value 13 alone
     - ``halves_12_snr_112`` and ``halves_13_snr_112``, then
       ``halves_13_snr_112`` for the other four
   * - ``quarters == 5'd24``
     - 23, 25
     - All three ``quarters_*_snr_116`` cases, ``quarters_24_snr_116`` and
       ``quarters_25_snr_116``
   * - ``(quarters_sum > 5'd24) ? 5'd24``
     - Both 23, both 25, limit 25 alone, value 23 alone, value 25 alone
     - ``quarters_24_snr_116`` and ``quarters_25_snr_116``, then
       ``quarters_25_snr_116`` for the other four

All 32 mutants were caught, each on a ``reacquire`` mismatch, in 35 s with
two mutants at a time, and the unchanged copy passed all 14 cases. The RTL
agrees with the model at every limit. Lowering a saturation limit alone
(``(halves_sum > 4'd11) ? 4'd12``, and 23 for the quarters) gives the same
count for every sum, so that edit is not in the list.

Not covered by these cases: the commonest turns of the two pilots
differing, which has no limit, other ``cfg_wu`` settings, a check frame
cut short, and runs in the two-state simulator or on the ECO's netlist.

Release 1.7
~~~~~~~~~~~

Release 1.7's bench is ECO 3's with the patch ``eco/eco4/tb.patch``. It reads
a case from ``tests/cases/eco4/`` first, then from the folders of the
earlier releases, and its twelve runs (``eco/eco4/runs.txt``) play ECO 4's
fourteen cases after the earlier cases with ``+then=``. The model of release
1.7 writes into ``tests/cases/eco4/`` every case whose streams change, which
is every earlier case but ``slip`` (specification, section Release 1.7, Case
figures), and the new cases.

The new cases are judged twice. The testbench compares every port word with
the model's streams, as in every run. The port judge
(``tests/eco4/judge_ports.py``) then holds what the bench saw at the ``llr``
and profile report ports to the demand of the case's fault, apart from the
model. With ``+observe=DIR`` the bench writes each LLR word and report of a
case into ``DIR/NAME.observed``, and each case folder holds the sent frames
and the demand in ``sent.json``. The judge finds each frame's modulation from
its word count, counts the wrong signs of each bit and symbol against the
sent bits, and reads the CRC bit of each report. A zero LLR is no error by
itself, but a data block whose LLRs are all zero is lost. A demand names one
or more of these:

.. list-table::
   :header-rows: 1

   * - Demand
     - Meaning
   * - ``clean_from``
     - No symbol error from this frame on
   * - ``good_headers_from``
     - A good CRC in every report from this frame on
   * - ``nonzero_from``
     - No data block of zero LLRs from this frame on, so no re-acquisition
   * - ``zero_frames``
     - Frames whose LLRs must all be zero

A missing file or an unknown bit in a word makes the judge fail.
``tests/eco4/judge_bad.py`` checks the judge itself. The sent frames as
ideal streams must pass for every case, and each of 31 damaged copies (one
wrong sign, a missing last frame, a bad CRC, a block of zero LLRs, a nonzero
LLR in a zero frame, a missing file) must fail.

Each case was chosen with the model of release 1.6 so that the judge fails
its streams, and is as short as its fault allows. The faults are numbered as
in the specification, section Release 1.7, Faults of release 1.6. The cases
run at 44 dB
with frame 0 in QPSK unless the table says otherwise. A frame of one data
block needs the shortest round trip (``R`` = 256), so that no header ends
while the next frame's SNR summary is written.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Frames and event
     - Demand
   * - ``pilot_b_held``
     - 1
     - Seed 21, 6 frames of 5 data blocks (QPSK, then 256-QAM), no offset,
       ``CFG_PL`` 0x0030, half turn at symbol 350 of frame 0's pilot B
     - Clean and good headers from frame 5
   * - ``pilot_a_held``
     - 1
     - As ``pilot_b_held``, half turn at symbol 180 of frame 0's pilot A
     - The same
   * - ``pilot_a_end``
     - 1
     - As ``pilot_b_held``, quarter turn of -90 degrees at symbol 510 of
       frame 0's pilot A
     - The same
   * - ``echo_quiet``
     - 2
     - Seed 1, 3 QPSK frames of 1 data block, 25 dB, one echo at -1 dB, no
       offset, ``CFG_PL`` 0x0009, no jump
     - No block of zero LLRs from frame 1
   * - ``one_block_jump``
     - 3
     - Seed 119, 6 frames of 1 data block (QPSK twice, then 256-QAM), half
       turn at symbol 200 of frame 0's pilot B, no offset, ``CFG_PL`` 0x0030
     - Clean from frame 5
   * - ``three_block_jump``
     - 3
     - As ``one_block_jump`` with seed 124 and 3 data blocks, ``R`` 768
     - Clean from frame 5
   * - ``frame_0_qam256``
     - 4
     - Seed 17, 2 frames of 1 data block, both 256-QAM in profile 7,
       ``PROFILE[1]`` to ``[15]`` = 0x0013CCFB, ``CFG_PL`` 0x0009, no offset
     - Clean and good headers from frame 1
   * - ``frame_0_qam256_long``
     - 4
     - As ``frame_0_qam256`` with seed 2 and 4 data blocks, ``R`` 768
     - The same
   * - ``frame_0_qam64``
     - 4
     - Seed 10, 2 frames of 3 data blocks in 64-QAM profile 6,
       ``PROFILE[1]`` to ``[15]`` = 0x0027867E, 38 dB, ``R`` 768
     - The same
   * - ``slip_one_block``
     - 5
     - Seed 206, 5 frames of 1 data block (QPSK, then 256-QAM), -2.7 kHz,
       ``CFG_PL`` 0x0030, half turn at symbol 89 of frame 3's header block
     - Clean from frame 4
   * - ``slip_uw``
     - 5
     - As ``slip_one_block`` with seed 67, quarter turn of -90 degrees at
       symbol 471 (in the UW) of frame 3's header block
     - Clean from frame 4. A listed miss
   * - ``slip_default_loop``
     - 5
     - Seed 215, 5 frames of 3 data blocks, +1.62 kHz, ``CFG_PL`` 0x0009,
       ``R`` 768, half turn at symbol 18 of frame 3's header block
     - Clean from frame 4
   * - ``zero_scale_llr``
     - 6
     - Seed 22, 42 dB, no offset, ``CFG_PL`` 0x0009, ``R`` 256, frame 0 in
       profile 0 and cut after its first data block, frames 1 and 2 of 2
       data blocks in profile 5 (``PROFILE[5]`` = 0x00510329, 16-QAM),
       quarter turn at symbol 200 of frame 1's pilot B
     - Every LLR of frame 1 zero
   * - ``zero_scale_llr_64``
     - 6
     - As ``zero_scale_llr`` in profile 6 (``PROFILE[6]`` = 0x0027867E,
       64-QAM)
     - The same

A case with a ``miss_1_7`` entry in ``ECO4_CASES`` is a listed miss of
release 1.7, which does not meet its demand, and the case stays so that it
shows when that changes. ``model/gen_cases.py --release 1.7`` writes the new cases, runs the
judge on the model's own streams and requires it to pass every case but a
listed miss, and to fail a listed miss. Under any earlier release it requires
the judge to fail every case.

``make eco4-cases`` runs the fourteen cases on ECO 4's copy
(``tests/eco4/run_cases.sh --expect pass``), each in the bench with
``+observe`` and then through the judge. ``make eco4-cases-bad`` writes the
cases' streams with the model of release 1.6 and runs them on release 1.6's
copy, where the judge must fail every case while the bench passes, so each
failure is the RTL's own behaviour and not a mismatch with the model. The
transform engine model replays the case's ``tsym`` blocks, so the judge's
verdict holds only while the copy's ``eqbin`` beats equal the case's, and
``run_cases.sh`` gives no verdict otherwise.

These results come from the repaired RTL and the model, merged from the
repairs before ECO 4's patches were written:

.. list-table::
   :header-rows: 1

   * - RTL and streams
     - Testbench
     - Port judge
   * - Release 1.6's RTL, streams of release 1.6
     - 14 of 14 pass
     - 14 of 14 fail, as required. Faults 1 and 4 leave hundreds to
       thousands of symbol errors in the judged frames, fault 3 leaves 87
       and 207, fault 5 leaves 1, 1 and 12, fault 6 leaves 1,792 nonzero
       LLRs, and ``echo_quiet`` re-acquires at frame 1
   * - Repaired RTL, streams of release 1.7
     - 14 of 14 pass
     - 13 of 14 pass. ``slip_uw`` keeps 1 symbol error in frame 4 (fault
       5, not repaired)

The full regression of the twelve runs on the repaired RTL, in both
simulators and with the random starts of ``core_reset`` and ``ring``, gave
28 passed and 0 failed. No run of the new cases on a netlist is recorded,
although ``run_cases.sh`` takes one with ``--netlist``.

Not covered in release 1.7: ``full_counts``, which no case of the project
reaches, and the hold of the loop in the phase loop's own unit test.

Release 1.8
~~~~~~~~~~~

Release 1.8 repairs fault 5 (specification, section Release 1.8), and two
cases join ``slip_uw`` in ``tests/cases/eco5``. Each runs at 44 dB with five
frames (QPSK, then 256-QAM) and a half turn in frame 3's header block, and
must be clean from frame 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames and event
   * - ``slip_header_three``
     - Seed 1595, 3 data blocks, ``R`` 768, +1,487.3 Hz, ``CFG_PL`` 0x0009,
       half turn at symbol 431 (header bits)
   * - ``slip_header_filler``
     - Seed 2479, 1 data block, ``R`` 256, +1,241.1 Hz, ``CFG_PL`` 0x0030,
       half turn at symbol 102 (filler)

``model/gen_cases.py --release 1.8`` writes every ECO 4 and ECO 5 case to
``tests/cases/eco5`` and requires the judge to pass each on the model's
streams. Under release 1.7 it requires the judge to fail the two new cases.
``make eco5-cases`` runs the three slips on ECO 5's copy with
``tests/eco5/run_cases.sh``, and ``make eco5-cases-bad`` runs them on ECO 4's
copy with release 1.7's streams, where the judge must fail each while the
bench passes. The multipath run of ``eco/eco5/runs.txt`` takes both new
cases, so the bench of sign-off level ``fde_rx_1250e`` compares them with the
model's streams, and the level's fault ``pull_never_flagged`` must fail that
run.

Release 1.9
~~~~~~~~~~~

Release 1.9 repairs the recovery after a jump in frame 0's pilots at every
round trip (specification, section Release 1.9), and two cases go to
``tests/cases/eco6``. Each runs at 44 dB without offset with ten frames,
QPSK in frames 0 and 1 and 256-QAM in profiles 1 to 8 after them, ``CFG_PL``
0x0030 and a half turn at symbol 200 of frame 0's pilot B, and must be clean
from frame 5.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames and round trip
   * - ``jump_one_block_1024``
     - Seed 12, 1 data block, ``R`` 1024
   * - ``jump_three_blocks_640``
     - Seed 15, 3 data blocks, ``R`` 640

Release 1.9's bench is ECO 5's with the patch ``eco/eco6/tb.patch``. It
reads a case from ``tests/cases/eco6`` first and takes round trips of 256 to
1024 cycles, where ECO 5's took 256 to 768. ``model/gen_cases.py --release
1.9`` keeps every earlier case whose streams do not change and writes the
others, the thirteen cases that re-acquire and the two new ones, to
``tests/cases/eco6``. It requires the judge to pass every ECO 4, ECO 5 and
ECO 6 case on the model's streams, and under release 1.8 it requires the
judge to fail the two new cases. ``make eco6-cases`` runs the two new cases
on ECO 6's copy with ``tests/eco6/run_cases.sh``, and ``make eco6-cases-bad``
runs them on ECO 5's copy with release 1.8's streams, where the judge must
fail each while the bench passes. The latency run of ``eco/eco6/runs.txt``
takes both new cases, so the bench of sign-off level ``fde_rx_1250f``
compares them with the model's streams, and the level's fault
``loop_never_coasts``, release 1.8's phase reference, must fail that run.

On the repaired RTL the sign-off bench of run ``g1250f-closure`` passed every
run of ``eco/eco6/runs.txt`` at 0.8 ns, and ``make eco6-cases`` passed both
new cases. On release 1.8's RTL with release 1.8's streams the bench passed
both new cases and the port judge failed both (``make eco6-cases-bad``). The
synthetic frame of ``test=profile`` returns real symbols for blocks of scale
0, so it is the run that sees the loop drop the errors of beats derotated
before the coasting phase is loaded.

Not covered in release 1.9: the coast in the phase loop's own unit test
(``tests/unit/phase_loop``), whose model runs with release 1.0's flags and
which was not run on ECO 6's copy, and a run of the new cases on a netlist.

Release 1.10
~~~~~~~~~~~~

Release 1.10 repairs the recovery after a jump a few symbols into frame 0's
pilot A (specification, section Release 1.10), and two cases go to
``tests/cases/eco7``. Each runs on a flat channel without offset with eight
frames of three data blocks at ``R`` 448, ``CFG_PL`` 0x0030, QPSK in profile
0 in frames 0 and 1 and the case's constellation in profiles 1 to 6 after
them, and a quarter turn at symbol 16 of frame 0's pilot A. Each must have no
symbol error and no bad header from frame 5.

.. list-table::
   :header-rows: 1

   * - Case
     - Constellation
   * - ``quarter_a16_qam64``
     - Seed 21, 64-QAM at 38 dB
   * - ``quarter_a16_qam256``
     - Seed 21, 256-QAM at 44 dB

Release 1.10's bench is ECO 6's with the patch ``eco/eco7/tb.patch``, which
makes it read a case from ``tests/cases/eco7`` first. ``model/gen_cases.py
--release 1.10`` keeps every earlier case, whose streams do not change, and
writes the two new ones to ``tests/cases/eco7``. Under release 1.9 it
requires the judge to fail both. ``make eco7-cases`` runs them on ECO 7's
copy with ``tests/eco7/run_cases.sh``, and ``make eco7-cases-bad`` runs them
on ECO 6's copy with release 1.9's streams, where the judge must fail each
while the bench passes. The profile run of ``eco/eco7/runs.txt`` takes both
new cases, so the bench of sign-off level ``fde_rx_1250g`` compares them with
the model's streams, and the level's fault ``faded_observation_ignored``,
release 1.9's floor, must fail that run.

On the repaired RTL ``make eco7-cases`` passed both new cases, bench and
judge. On release 1.9's RTL with release 1.9's streams the bench passed both
and the port judge failed both (``make eco7-cases-bad``). Release 1.9 does
not re-acquire, and frames 5 to 7 have bad headers and are demapped with
profile 0, every symbol in error.

Both new cases also passed the bench and the judge on the seventh layout's
final netlist (``tests/eco7/run_cases.sh --netlist``, run record
``eco7-bench``).

Not covered in release 1.10: a case through a multipath channel; the jumps
through the multipath case's channel run in the model only
(``check_reacquire.py``, group of pilot A).

Release 1.11
~~~~~~~~~~~~

Release 1.11 repairs the check after a jump a few symbols into frame 0's
pilot A through a multipath channel and the pull flag after a slip at the
reset loop setting (specification, section Release 1.11), and two cases go
to ``tests/cases/eco8``. Both take ``PROFILE[1]`` to ``[15]`` at 0x0013CCFB
(256-QAM), eight frames, QPSK in profile 0 in frames 0 and 1 and profiles 1
to 6 after them.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames, channel and jump
     - Demand
   * - ``quarter_a13_multipath``
     - The multipath case's frames and channel (seed 14, ten echoes at
       -20 dB, 40 dB) at 10 kHz, three data blocks at ``R`` 768, ``CFG_PL``
       0x0030, a quarter turn at symbol 13 of frame 0's pilot A
     - No symbol error and no bad header from frame 5
   * - ``slip_reset_loop``
     - Seed 25, flat at 44 dB, +1.4e-6 turn per symbol, four data blocks at
       ``R`` 859, ``CFG_PL`` 0x0009, a minus quarter turn at symbol 429 of
       frame 4's header
     - No symbol error after frame 4

Release 1.11's bench is ECO 7's with the patch ``eco/eco8/tb.patch``, which
makes it read a case from ``tests/cases/eco8`` first. ``model/gen_cases.py
--release 1.11`` keeps every earlier case, whose streams do not change, and
writes the two new ones. ``make eco8-cases`` runs them on ECO 8's copy with
``tests/eco8/run_cases.sh``, and ``make eco8-cases-bad`` runs them on ECO
7's copy with release 1.10's streams, where the judge must fail each while
the bench passes. The profile run of ``eco/eco8/runs.txt`` takes
``quarter_a13_multipath`` and the latency run ``slip_reset_loop``, so the
bench of sign-off level ``fde_rx_1250h`` compares both with the model's
streams. The level's faults ``one_pilot_never_taken`` (the condition of one
pilot held at 0) and ``pull_hold_not_extended`` (the flag dropping 255 beats
after the last test, as in release 1.10) must fail those runs.

On the repaired RTL ``make eco8-cases`` passed both cases, bench and judge,
and both passed on the eighth layout's final netlist too. On release 1.10's
RTL with release 1.10's streams the bench passed both and the port judge
failed both (``make eco8-cases-bad``): ``quarter_a13_multipath`` with a bad
header and every symbol in error in frames 5 to 7, and ``slip_reset_loop``
with 4 symbol errors in frame 5 (run record ``eco8-bench``).

Not covered in release 1.11: a top-level case of a slip in cases B and C, or
of a minus quarter turn into pilot A, which run in the model only
(``check_reacquire.py``).

Release 1.12
~~~~~~~~~~~~

Release 1.12 repairs the pilots' phase reference at the reset loop setting
with a carrier offset and the quarter count of the check through a two-path
channel (specification, section Release 1.12), and four cases go to
``tests/cases/eco9``.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames, channel and jump
     - Demand
   * - ``reset_loop_offset``
     - Seed 6, flat at 44 dB, -4.44e-6 turn per symbol (-10 kHz), three
       data blocks at ``R`` 956, ``CFG_PL`` 0x0009, frames 0 and 1 in QPSK
       in profile 0 and frames 2 to 7 in 256-QAM in profiles 1 to 6, no jump
     - No symbol error and no bad header from frame 1
   * - ``two_path_quarter``
     - Seed 1537, four QPSK frames of one data block, ``CFG_PL`` 0x0009, a
       second path 2.8 dB stronger 38 symbols after the first, 24 dB, no
       jump
     - No block of zero LLRs and no bad header from frame 1
   * - ``two_path_floor``
     - Seed 1, three QPSK frames of one data block, ``CFG_PL`` 0x0009, 5
       kHz, a second path 0.5 dB stronger 5 symbols after the first, 26 dB,
       no jump
     - No block of zero LLRs from frame 1, no bad header from frame 2
   * - ``slip_reset_loop_12``
     - ``slip_reset_loop`` with noise seed 12
     - No symbol error after frame 4

Release 1.12's bench is ECO 8's with the patch ``eco/eco9/tb.patch``, which
makes it read a case from ``tests/cases/eco9`` first. ``model/gen_cases.py
--release 1.12`` writes the four new cases and the 26 earlier cases whose
streams the average changes, and keeps the others, whose streams do not
change. ``make eco9-cases`` runs the first two on ECO 9's copy with
``tests/eco9/run_cases.sh``, and ``make eco9-cases-bad`` runs them on ECO
8's copy with release 1.11's streams, where the judge must fail each while
the bench passes. The runs of ``eco/eco9/runs.txt`` take all four, so the
bench of sign-off level ``fde_rx_1250i`` compares them with the model's
streams: ``reset_loop_offset`` in the latency run, ``two_path_quarter`` in
the ``workload_p1`` run, and ``two_path_floor`` and
``slip_reset_loop_12`` in the ``cfo`` run. The level's faults
``frequency_not_averaged`` (``pl_freq`` from the integrator, as in release
1.11) and ``quarter_limit_116`` (the quarter count's old limit) must fail
the latency run and the ``workload_p1`` run, and the faults
``faded_bins_counted`` and ``pull_hold_not_extended`` of the earlier
repairs the ``cfo`` run.

On the repaired RTL ``make eco9-cases`` passed both cases, bench and judge.
On release 1.11's RTL with release 1.11's streams the bench passed both and
the port judge failed both (``make eco9-cases-bad``): ``reset_loop_offset``
with 9, 8, 14 and 18 symbol errors in frames 4 to 7, and
``two_path_quarter`` with a block of zero LLRs in frame 1 and a bad header
in frame 2 (run record ``eco9-bench``).

Not covered in release 1.12: the cases on the ninth layout's final netlist
outside its sign-off, a top-level case at +10 kHz or at ``CFG_PL`` 0x0030
with an offset, and the status registers after a case on ECO 9's copy. The
sweeps of offsets, blocks and round trips and of two-path channels run in
the model only (``check_offset.py``, ``check_pilot_counts.py --two-path``).
