Router markers at the notch pins
================================

Route-15 ended with 1,352 router markers, all at the pins of the two notch
edges, while sign-off's routing check and the DRC deck found none on the same
layout. We took the markers apart to see whether they would show at chip
level. The trials were run by hand in a scratch folder, on copies of the
routed database and the abstract of route-15's clean build, and not by the
flow.

What the markers are
--------------------

The route, ECO and final reports hold the same 1,352 entries. Each names one
port's net and the notch as an obstruction, and every notch pin has exactly
one end-of-line marker and one short (the router's report, excerpt in
``tools/log_excerpts.rst``, section *Router markers at the notch pins*).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - End-of-line
     - Short
   * - Notch, west side (x = 191.646 um)
     - M4
     - 320 (AR and R taps)
     - 320
     - 320
   * - Notch, south side (y = 119.88 um)
     - M5
     - 356 (AW, W and B taps, ``core_clk``, ``core_rst_n``)
     - 356
     - 356

None involves a strap, a macro or a second net. The 170 signal pins on the
north, south and west edges touch their edges in the same way and have no
marker.

The router takes the part of the bounding box outside the L as an
obstruction of wide metal. Sign-off's routing check reads the die as the
bounding box, and the DRC deck has no shape there. The floorplan ends every
pin (0.024 um wide, 0.192 um deep) on its edge, and the wire of each notch net
runs to the pin end. A notch pin therefore touches the obstruction, which is
the short. Its end is also a line end at zero spacing, where the end-of-line
rule of M4 and M5 asks for 0.024 um within 0.04 um.

Trials
------

* Die set to the bounding box, check only: no marker of any kind.
* Wires of the 676 notch nets removed, check only: still 1,352, so the pin
  shapes alone cause the markers.
* Pins moved inward, wires removed, check only: at 0.012 um every pin keeps
  two markers, at 0.024 and 0.048 um one spacing marker, and from 0.072 um
  none against the notch. 0.072 um is the spacing that the technology asks
  next to metal wider than 0.025 um, which shows that the router treats the
  notch as wide metal.
* Pins inset by 0.072 um, their nets routed again with the flow's settings:
  no marker and no wiring fault, with 15 um less wire out of 1,462,759 um.
* Our abstract in a 420 x 270 um top, with a top port for each of the 676
  notch pins and those nets routed: no marker and no wiring fault with the
  pins at the edge. Each top wire continues its pin in line, so no line end is
  left at the boundary. With the pins inset by 0.072 um the top route left
  1,321 markers, because the abstract's L obstruction covers the 72 nm in front
  of each pin: 676 shorts of top wires against the block on M4 and M5, 638 on
  M2 and M3 where the router tried to reach the pins from below, and 7 others.

===========================================  ================  ===================
Figure                                       Pins at the edge  Pins inset 0.072 um
===========================================  ================  ===================
Router markers at the notch pins, block      1,352             0
Other router markers, block                  0                 0
Router markers, top with the abstract        0                 1,321
Wiring faults, top with the abstract         0                 0
===========================================  ================  ===================

Decision
--------

We keep the pins at the edge and leave the flow as it is. Inset pins clean
the block but break pin access in the top. To reach them the abstract's
obstruction would need a slot at least 0.168 um wide at each pin, and the
block would follow two pin conventions. A die set to the bounding box would
make the notch part of the block, where the router could use it, and the
abstract would no longer be an L. The ECO stage counts the notch markers
apart from the others.

In the chip the notch holds the controller and the channel that carries the
taps. Other shapes there are checked against the pin shapes of the abstract
by the top-level router, as on the outer edges. Integration must keep a
neighbour's wide metal at least 0.072 um from our pin ends on M4 and M5, on
every edge.

Not checked: timing of the inset trial, a full flow run with inset pins,
sign-off on such a layout, the slot in the abstract, and a top with the
controller's own abstract next to the notch.
