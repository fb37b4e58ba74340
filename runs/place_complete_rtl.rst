Placement of the complete RTL
=============================

The complete RTL (commit 8fb869c) was synthesized with the
write table at its default depth of 64 and placed in the L outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 56,191, of which 20,026 registers and 372 clock gates
   * - Cell area after synthesis
     - 9,308 um2 by Liberty, 9,858 um2 by LEF
   * - Macro area
     - 26,333 um2
   * - Box and L
     - 385.34 x 240.84 um, L of 69,605 um2 at 52.0% starting utilization
   * - Scan
     - 16 chains of 1,251 or 1,252 flops, 320 ring flops at the head of
       chain 0, one lockup latch
   * - SLVT
     - 2.4% of cells after repair

Synthesis estimated the core clock met by 6 ps, with the latest path from
``u_write_table.pool_id[4][0]`` to ``u_write_table.list_head[15][0]``. At
placement, at SS with 5% derates, 40 ps of uncertainty, scan flops and ideal
clocks, the worst core path runs from ``u_write_table.complete_count[13][5]``
through about 25 cells of the per-ID list update to
``u_write_table.list_head[0][2]``:

.. code-block:: text

   1036.5   data arrival time
   1174.6   data required time
    138.0   slack (MET)

In shift mode the worst setup path is the reset bound of ``core_rst_n`` with
more than 1 ns to spare, and hold at ideal clocks is -7 ps, which the clock
tree stage repairs.

The first placement of this RTL left the core clock mux near the west edge,
200 um from the ``core_clk`` pin on the notch. The placement stage now moves
both clock muxes to their clock pins after global placement, before
legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Std-cell area after repair
   * - First RTL (place-1)
     - +129.8 ps
     - +17.6 ps
     - 13,720 um2
   * - Complete RTL
     - +123.8 ps
     - +17.6 ps
     - 12,804 um2
   * - Complete RTL, scan ports timed as core ports, macros derated 10%
     - +138.0 ps
     - +17.7 ps
     - 12,543 um2
   * - The same with the write table at 48 entries
     - +96.4 ps
     - +17.3 ps
     - 12,328 um2
   * - The same with every pin wholly inside the die
     - +116.9 ps
     - +17.8 ps
     - 12,181 um2

The second and third runs differ in their constraints only, which also
changed the synthesized netlist. At 48 entries synthesis gave 53,713 cells
(19,402 registers), the box shrank to 383.29 x 239.76 um, and the worst core
path is again in the per-ID list update, from
``u_write_table.complete_count[9][1]`` to ``u_write_table.list_head[2][3]``
through 32 cells, with 1,070 ps of arrival against 1,210 ps less setup time.

Routing of an earlier placement left 676 router violations at pins on the
notch edges: each pin was centred on its edge, so half of its shape lay in the
notch. The pins now stand wholly inside the die, and the floorplan check
holds every pin shape to the die outline. It failed on the earlier DEF:

.. code-block:: text

   FAIL  pin sides  848 pins
         axi_araddr[0] reaches outside the die

The sign-off crossings check was run once on the placed DEF of the last
run, through a scratch copy of the configuration whose DEF points at it. Its
first run failed on one entry:

.. code-block:: text

   fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   note: mode shift only shifts scan chains, and was not searched

The shift-mode entry for the reset pins was dropped, since that mode is not
searched, and the second run passed 8 of 8 items, with the lockup latch and
the chain ends in place.

Not checked at this stage: the clock tree, routing and extraction, the fast
and typical corners, and the drop on the grid.
