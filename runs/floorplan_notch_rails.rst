Floorplan: rails along the notch
================================

The die is the L itself: ``initialize_floorplan`` takes it as a polygon and
cuts the rows to it, and OpenROAD reads the polygon back from the DEF, so no
blockage stands in for the missing quarter.

In the first floorplan the core was the same polygon as the die. The supply
check of the floorplan stage stopped the run, because nine parts of VSS, each
with one tap cell, were cut off from the main part of the net. The first was
the VSS pin of ``TAP_TAPCELL_ROW_405_8888`` at (199.638, 109.620) um (the
supply check's report, excerpt in ``tools/log_excerpts.rst``, section
*Floorplan: rails along the notch*).

Row 405 is the last row below the notch. Its VSS rail lies on the notch edge,
and the grid generator drew the M1 and M2 follow-pin rails there only west of
the inside corner. East of it the taps of that row kept their own M1 and
nothing else.

We gave the core a margin of 2.16 um inside every edge of the die, the notch
included. 2.16 um is eight rows and a whole number of M4 tracks, so the
shadow row, placed flush with the core, keeps its pins on track. The rails on
the notch edge of the core then get their vias, and both supply nets pass.

.. list-table::
   :header-rows: 1

   * - Core
     - VDD
     - VSS
   * - Equal to the die
     - connected
     - 9 taps cut off
   * - 2.16 um inside the die
     - connected
     - connected

Not checked here: the drop on the grid and the design rules of its vias,
which come with routing and sign-off.
