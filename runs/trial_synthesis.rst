Trial synthesis
===============

The first synthesis of the whole block, with every unit at full size and
``LANES`` = 2, was run to set the lane count and the outline. It mapped to
the RVT and LVT SS libraries with registers kept by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - Synthesis for the placed layout
   * - Cells
     - 56,325
     - 58,409
   * - Registers
     - 12,289
     - 12,328
   * - Area with macros
     - 11,948 um2
     - 12,267 um2
   * - Worst slack before repair, ideal clocks
     - -353 ps (clk_half)
     - not recorded

The cell count lies near the planned 50,000, so ``LANES`` stays at 2. The
demapper alone first gave 25,389 cells, 18,490 of them in its 64-word output
FIFO, because every stored bit needed a load multiplexer and a feedback
inverter. A clock gate for each FIFO row (with ``scan_en`` on its test
enable) took the demapper to about 15,000 cells, and that form is the one in
both columns above.

The worst path before repair ran from the weight unit's leading-one register
(``u_wu.u_bin_odd.lead15``) to its weight register on clk_half. Repair
during placement closed it, and the placed layout met every clock (flow run
records). The growth between the two columns comes from the later RTL
changes, the closed-loop phase reference among them.
