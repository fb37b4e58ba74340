Mocoa-RSB integration notes
===========================

``mocoa_rsb`` is hardened once and placed eight times in the tester, one copy
for each DDR5-6400 subchannel of the four DIMM sockets. Each copy is placed
around its subchannel's memory controller, which sits in the notch of the
block's L outline, and taps the AXI4 port between the pattern engine and that
controller. The ports and their behaviour are specified in *Mocoa-RSB
interface*. The floorplan, clocks and budgets are derived in *Mocoa-RSB plan*.

The block is not signed off yet. The RTL and the outline are frozen (commit
8b3e45c). The last full sign-off run, route-15, fails on one item (see Open
items), and its hand-off views are described below.

Outline and pins
----------------

The outline is an L, given here in the block's own coordinates with the origin
at the southwest corner.

===========================  =====================================
Figure                       Value (run route-15)
===========================  =====================================
Bounding box                 383.292 x 239.760 um
Notch (controller)           x 191.646 to 383.292, y 119.880 to
                             239.760 um
Area of the L                68,924 um2
Die polygon                  (0, 0) (383.292, 0) (383.292, 119.880)
                             (191.646, 119.880) (191.646, 239.760)
                             (0, 239.760)
===========================  =====================================

The block may be placed in R0 or MY only, because the macros inside it keep
R0 and MY.

=================  ======================================  =====  =====  ==========================
Edge               Pins                                    Count  Layer  Position (um)
=================  ======================================  =====  =====  ==========================
Notch, south side  ``core_clk``, ``core_rst_n``, AW, B     356    M5     y = 119.88,
                   and W taps                                            x 194.9 to 380.0
Notch, west side   AR and R taps                           320    M4     x = 191.65,
                                                                         y 123.0 to 236.6
North              ``throttle``, to the pattern engine     1      M5     y = 239.76, x = 175.2
South, west end    ``fail_valid``, ``fail_data``,          99     M5     y = 0, x 3.1 to 30.3
                   ``fail_ready``, ``ring_out_*``
West               ``ring_in_*``, ``ring_clk``,            70     M4     x = 0, y 3.8 to 116.1
                   ``ring_rst_n``, ``scan_clk``,
                   ``test_mode``, ``scan_en``,
                   ``scan_in``, ``scan_out``
=================  ======================================  =====  =====  ==========================

``core_clk`` and ``core_rst_n`` are the two pins nearest the inside corner.
Every pin shape lies wholly inside the die. Exact positions are in the LEF
abstract. VDD and VSS are pins on the block's M8 straps.

Clocks
------

============  =====================================  ============  ==================
Clock         Source                                 Frequency     Pin
============  =====================================  ============  ==================
``core_clk``  Subchannel PLL, the output that also   800 MHz       Notch, south side,
              clocks the controller                                by the inside
                                                                   corner
``ring_clk``  Register ring clock of the tester      200 MHz       West
``scan_clk``  Scan shift clock                       100 MHz       West
============  =====================================  ============  ==================

``core_clk`` is the DRAM clock divided by four at the controller's 1:4 DFI
ratio, and the block receives that divided clock itself at its pin. The core
tree's insertion is at most 350 ps at SS, to match the controller's tree that
launches the tapped signals. The tap budgets count from the mean clock arrival
at the block's port registers, so the controller's launch clock must be
balanced to that arrival. In route-15, the layout of the last full sign-off run, the mean core
arrival at SS is 245 ps, the port registers lie within 22.5 ps of it, and the
insertion is at most 281.8 ps over all core sinks without derates.

``ring_clk`` is asynchronous to ``core_clk``. Every crossing is inside the
block and bounded there. The eight copies can share one ring, since each node
passes words on and a frame's ``HOP`` field picks its target.

``scan_clk`` is used only with ``test_mode`` high, when it drives both trees.
``scan_clk`` must be held low in functional mode, and ``core_clk`` and
``ring_clk`` low in shift mode, as the constraints assume. ``test_mode`` must
change only while ``core_clk``, ``ring_clk`` and ``scan_clk`` are all low.
Each clock mux is an AO22 behind an inverter on the select, and a change of
the select with both of its clocks high gives the tree a short low pulse.

Resets and sequencing
---------------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and
synchronized inside the block. Both clocks must run while a reset is
asserted.

1. At power-up, assert both resets together for at least eight ``ring_clk``
   cycles, then release them in either order.
2. Software then writes ``WINDOW``, writes ``CONTROL`` with ``START`` set and
   waits for ``BUSY`` low, with the port idle.
3. The engine writes the window through the port.
4. Software writes ``CONTROL`` with ``START`` and ``ARM`` set.

After a core reset alone, or a ring reset alone, the block is stopped and
disarmed, and steps 2 to 4 must be repeated with the port idle. A reset of
one domain alone keeps the fail log. ``test_mode`` and ``scan_en`` must be low
in functional operation.

Engine and controller rules
---------------------------

The block can't stall the port, so the pattern engine and the controller keep
the rules of *Mocoa-RSB interface*, section Engine contract. In short:

- The engine starts no AW, AR or W transfer from the second cycle after it
  samples ``throttle`` high.
- The engine accepts R and B at all times.
- W beats never precede their AW, and at most four AWs have W data
  outstanding.
- No burst crosses a 4 KB boundary.
- A read ends before 512 later reads are tapped.

Two of the rules bind the memory controller, and chip integration must
confirm both for the controller that is placed in the notch:

- No accepted read waits for W beats that the engine has not yet
  transferred. A controller that orders a read behind an incomplete write
  burst to the same address can deadlock with ``throttle`` (case C5 of
  *Mocoa-RSB design review*).
- Writes to one address are applied in AW order, whatever their IDs. The
  shadow merges in AW order, so a controller that completed two such writes
  in the other order would leave memory and shadow different, and later
  reads would be reported.

The sustained rate of one beat a cycle holds under the conditions in the same
document's section Throughput, among them a B within 96 cycles of its AW.

Timing
------

The block has two modes, each with its own SDC in the hand-off.

=========  =================================  ================================
Mode       Clocks                             Case analysis
=========  =================================  ================================
``func``   ``core_clk`` 1.25 ns,              ``test_mode`` 0, ``scan_en`` 0,
           ``ring_clk`` 5 ns                  ``scan_clk`` 0
``shift``  ``scan_clk`` 10 ns                 ``test_mode`` 1, ``scan_en`` 1,
                                              ``core_clk`` and ``ring_clk`` 0
=========  =================================  ================================

The port budgets and the delay left to the chip side are given in *Mocoa-RSB
plan*, section Sizes and margins. In ``func`` the scan ports are timed as core
ports with 250 ps outside the block, so that no endpoint is left unconstrained.
The block's own analysis takes every input as driven by ``BUFx2_ASAP7_75t_R``
and every output as loaded by 10 fF.

The block is one flat level, so its sign-off timing is its flat timing. The
chip times it through its Liberty views, which leave out the paths inside it.
The SRAM macros have typical timing views only, so every arc through a macro
is an estimate.

Power
-----

The block's VDD and VSS pins are on its M8 straps. M9 is left free over the
whole L for the chip grid. The macros take 28.8 mW at the figures of the
specification (1.5 mW for each single-port macro, 0.6 mW for each two-port).
The standard-cell power and the static drop have not been computed yet.

Static drop inside the block is at most 3% on each rail, measured from its
supply pins. The chip grid's drop to those pins adds to it, so the chip's IR
budget must be shared out with the block's 3% counted in.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. They shift at
100 MHz with ``test_mode`` and ``scan_en`` high. Chain 0 starts with the ring
flops and passes the block's one lockup latch. Chain lengths and order are in
the layout's scan report (1,212 or 1,213 flops in run route-15).

Each ``scan_out`` passes an AND with ``test_mode``, so it is low in functional
mode (case C11), and a buffer drives the pin.

Hand-off
--------

``make finish`` writes the routed database and the GDS, and ``make views``
writes the other views from the final database, for the SS, TT and FF corners.

=================  ==============================================================
View               Contents
=================  ==============================================================
Routed database    Final layout database and DEF of the block
GDS                Block layout with the kit's cell layouts merged. The kit has
                   no layout for the SRAM macros, so they stay empty cells of
                   their own names.
LEF abstract       The bounding box as the size, the pins, and the L as a
                   polygon obstruction on every layer up to M7, which leaves
                   the notch free. M8 carries only the supply pins, and M9 is
                   free.
Liberty            One timing model for each mode and corner (``func`` and
                   ``shift`` at SS, TT and FF), written from the mode's SDC
                   without its driving cells, since the chip has its own
                   drivers
Netlist            Final netlist with the scan chains stitched
SPEF               Extracted parasitics of the final layout, one file for each
                   corner's session, from the platform's single set of rules
SDC                ``func`` and ``shift`` as used by the layout, with a
                   written reason for every exception
=================  ==============================================================

The views were written from route-15's final database by ``make views``, one
session a corner (run record *Sign-off of route-15 from a clean checkout*).
No top level has read them back yet.

Open items
----------

- The two controller rules above must be confirmed for the controller.
- ``ring_clk`` meets eleven copies of its clock mux with no buffer between
  (route-15). The fix is in the clock tree stage and does not move the
  outline or the pins.
- The macro clocks are not held to their window after routing (case C12).
  Hold passes, with repair.
