Equivalence on broken netlists
==============================

``make equivalence-bad`` runs the equivalence job of ``make equivalence`` on a
copy of the placed netlist with one deliberate fault, and passes only when
the job refutes it with a counterexample. The netlist is that of detailed
placement in run ``clean-rebuild`` (commit ``13a200c``), whose RTL and flow
have not changed since. Each case below ran once through the make target at
8 threads with a wall budget of 1200 s, in its own folder
``build/fde_rx/equivalence_bad_<case>``. Each edit is a sed script in
``tests/cases/equivalence_check/``.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - What the job said
     - Job time
     - Target
   * - ``swap_eqbin_bits``
     - Drivers of ``eqbin_data`` bits 0 and 1 swapped at their port buffers
     - No answer (exit 2)
     - 775 s
     - fails
   * - ``ring_out_valid_early``
     - ``ring_out_valid`` driven from ``stage_valid[3]`` of the ring node
       instead of its own register
     - Difference at ``ring_out_valid`` in frame 12, but both designs are 0
       there in its waves
     - 98 s
     - fails
   * - ``invert_eqbin_valid``
     - Inverter in front of the data input of ``u_eq.eqbin_valid``
     - Difference at ``eqbin_valid`` in frame 8, 0 in the RTL and 1 in the
       broken netlist
     - 119 s
     - passes

The target used to run the swapped bits and to pass on any exit but 0. It
now runs ``invert_eqbin_valid`` by default, and you choose another case with
``EQUIV_BAD_CASE``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Default case
     - ``swap_eqbin_bits``
     - ``invert_eqbin_valid``
   * - Pass rule
     - any exit but 0
     - exit 1, a refuted difference, and the port apart in the waves
   * - Outcome
     - no answer after about 13 minutes, which that rule passed
     - refuted in 119 s, 1 min 59 s for the whole target

The last lines of the default run::

   equivalence 119 s, exit 1
   Checking the equivalence job in build/fde_rx/equivalence_bad_invert_eqbin_valid
   The report gives a difference at eqbin_valid in frame 8
   At frame 8 of the waves eqbin_valid is 0 in the golden and 1 in the candidate
   The witness is marked incomplete: the waves start from one power-up of each design
   Refuted with a counterexample
   Equivalence refuted the broken netlist with a counterexample as expected

Why the swapped bits get no answer
----------------------------------

In every job the synthesis stages that guide the proof of the good netlist
did not carry it, and 50,437 compare points were left undecided. The job then
paired the registers by name. Under that pairing the same group of registers
differed in every job, also where the edit lay elsewhere: ``eqbin_data`` bits
2, 19 and 22 and registers of the weight unit (``pair``, ``spare``, and the
odd bin's mantissa and reciprocal stages). A fault at a control output whose
logic avoids that group was reported in under two minutes. The swapped bits
leave the equalizer beside those bits, so the job looked for another relation
between the registers, found none, and ended by itself after 775 s, well
inside its budget, with the advice to name the core reset. This is why the
default case breaks a control output and not a data bit.

Reading the counterexample
--------------------------

The job marked the witness of every difference in this design as
incomplete, and its waves start from one chosen power-up of each design. The
check therefore also reads the waves. In those of ``invert_eqbin_valid``,
``rst_core_n`` is low in frames 0 to 5 and clk_core rises in the odd frames.
The core reset synchronizer then asserts the core reset at the third edge
from any start state, and the fourth edge clears ``eqbin_valid`` in the RTL
and sets it in the broken netlist. The difference is therefore forced by
frame 7 whatever either design powered up as.

For ``ring_out_valid_early`` the job reported a difference but its waves show
none. A trace that shows it needs the ring reset synchronizer to settle and
a valid byte to pass the node's four-stage delay line, about ten ring cycles,
and the waves stop at frame 12 (six edges). The check
rejects this case, which is kept to show the check telling a counterexample
from a reported difference without one.

Trials outside the target
-------------------------

The same jobs were run by hand before the waves were part of the target:
``ring_out_valid_early`` with waves (97 s) and ``invert_eqbin_valid`` with
waves (113 s), with the outcomes above. ``invert_eqbin_valid`` was also run
once with ``rst_core_n`` and ``rst_ring_n`` named as the job's reset. It
reported the difference at frame 17 in 26 s, again with the witness marked
incomplete. A named reset makes the job claim less than the one that CI
runs, so it was not adopted. The first two runs of ``ring_out_valid_early``
and ``invert_eqbin_valid`` through the target, before the waves were added,
took 103 s and 114 s with the same outcomes. The check then also required a
complete witness, so both failed.

CI
--

The default case takes about 2 minutes at 8 threads. ``make ci-flow`` takes
under four minutes, so the target could join it within the 20-minute aim of
CI. It has not been added.

Not run
-------

* ``swap_eqbin_bits`` was not run again after the waves were added to the
  job. Its exit 2 fails the check in either form, and the check was run on
  its folder.
* No counterexample was replayed in the simulator. The forcing argument above
  rests on reading the waves and the reset synchronizer.
* No fault in a data bit (``eqbin_data``, ``llr_data``) was refuted, so the
  job is not shown to catch a datapath fault in the placed netlist.
* The routed netlist was not tried.
* ``ring_out_valid_early`` names nets of the current placed netlist. If a
  new build renames them, the edit no longer applies and the target says so.
