Mocoa-RSB integration notes
===========================

``mocoa_rsb`` is hardened once and placed eight times in the tester, one copy
for each DDR5-6400 subchannel of the four DIMM sockets. Each copy is placed around
its subchannel's memory controller, which sits in the notch of the block's L
outline, and taps the AXI4 port between the pattern engine and that
controller. The ports and their behaviour are specified in *Mocoa-RSB
interface*. The floorplan, clocks and budgets are derived in *Mocoa-RSB plan*.

Outline and pins
----------------

The outline is an L. Its bounding box is about 380 by 235 um, and the
northeast quarter, about 190 by 117.5 um, is left to the controller. These
sizes are planned and will be replaced by those of the first floorplan run.
The block may be placed in R0 or MY only, because the macros inside it keep
R0 and MY.

=================  ===============================================================
Edge               Pins
=================  ===============================================================
Notch, south side  AW, W and B taps, ``core_clk``, ``core_rst_n``
Notch, west side   AR and R taps
North              ``throttle``, to the pattern engine
South, west end    ``fail_valid``, ``fail_data``, ``fail_ready``, ``ring_out_*``
West               ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``,
                   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=================  ===============================================================

Exact pin positions are in the LEF abstract. Signal pins are planned on M4 on
the west edge and the notch's west side, and on M5 on the other edges.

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
balanced to that arrival.

``ring_clk`` is asynchronous to ``core_clk``. Every crossing is inside the
block and bounded there. The eight copies can share one ring, since each node
passes words on and a frame's ``HOP`` field picks its target.

``scan_clk`` is used only with ``test_mode`` high, when it drives both trees.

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
- No accepted read waits, at the controller, for W beats that the engine has
  not yet transferred.
- No burst crosses a 4 KB boundary.

The sustained rate of one beat a cycle holds under the conditions in the same
document's section Throughput, among them a B within 128 cycles of its AW.

Timing
------

The block has two modes, each with its own SDC in the hand-off.

=========  =================================  ===========================
Mode       Clocks                             Case analysis
=========  =================================  ===========================
``func``   ``core_clk`` 1.25 ns,              ``test_mode`` 0, ``scan_en`` 0
           ``ring_clk`` 5 ns
``shift``  ``scan_clk`` 10 ns                 ``test_mode`` 1, ``scan_en`` 1
=========  =================================  ===========================

The port budgets and the delay left to the chip side are given in *Mocoa-RSB
plan*, section Sizes and margins. The block's own analysis takes every input
as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded by 10 fF.

The block is one flat level, so its sign-off timing is its flat timing. The
chip times it through its Liberty views, which leave out the paths inside
it. The views are written for each mode at SS and FF, one corner to a view,
from the mode's SDC with no driving cell on the clock ports. The SRAM macros
have typical timing views only, so every arc through a macro is an estimate.

Power
-----

The block's VDD and VSS pins are on upper straps on M8 (planned), above the
signal layers M1 to M7. The macros take 28.8 mW at the figures of the
specification (1.5 mW for each single-port macro, 0.6 mW for each two-port).
The standard-cell power comes from the sustained workload run and is not yet
measured.

Static drop inside the block is at most 3% on each rail, measured from its
supply pins. The chip grid's drop to those pins adds to it, so the chip's IR
budget must be shared out with the block's 3% counted in.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. They shift at
100 MHz with ``test_mode`` and ``scan_en`` high. Chain lengths and order are
in the layout's scan report.

Hand-off
--------

=================  ==============================================================
View               Contents
=================  ==============================================================
Routed database    Final layout database of the block
GDS                Block layout merged with the kit's cells and macros
LEF abstract       Bounding box as SIZE, the L as an OVERLAP shape (planned),
                   pins, obstructions over the L only
Liberty            ``func`` and ``shift``, each at SS and FF
Netlist            Final netlist with scan stitched
SPEF               Extracted parasitics of the final layout
SDC                ``func`` and ``shift``, with a written reason for every
                   exception
=================  ==============================================================

Open items
----------

- The controller rule (case C5 of *Mocoa-RSB design review*) must be confirmed
  for the controller. A controller that orders a read behind an incomplete
  write burst to the same address can deadlock with ``throttle``.
- The outline, the supply pin layer and the write table depth are planned
  figures. The depth may be set between 48 and 64 after the first synthesis,
  and the B latency condition (twice the depth in cycles) moves with it.
