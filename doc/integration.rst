Mocoa-RSB integration notes
===========================

``mocoa_rsb`` is hardened once and placed eight times in the tester, one copy
for each DDR5-6400 subchannel of the four DIMM sockets. Each copy is placed
around its subchannel's memory controller, which sits in the notch of the
block's L outline, and taps the AXI4 port between the pattern engine and that
controller. The ports and their behaviour are specified in *Mocoa-RSB
interface*. The floorplan, clocks and budgets are derived in *Mocoa-RSB plan*.

The outline and pins are those of release 1.1, and every later release keeps
them, so the abstract's outline and pins and the block's place on the chip
stay valid. Release 1.1 (commit c4d3ed4, run route-30) is release 1.1's RTL
laid out from scratch. Release 1.2 (commit 73ef531, run route-35) adds the W
burst length rule as a functional ECO of release 1.1's routed database.
Release 1.3 (commit b012048, run route-41) is release 1.2's
logic with every macro clock pin gated and three RTL repairs (commands written
during a core reset, the B bound for any AW lead, and the addresses of
``READ_ERROR`` records), laid out from scratch inside release 1.2's outline
and pins, which the sign-off's frozen check holds. Its placement, netlist, scan chains and
timing models are new. Each release is rebuilt by ``make signoff`` on its
own commit.

Outline and pins
----------------

The outline is an L. In the block's own coordinates, with the origin at the
southwest corner, the bounding box is 383.292 x 239.76 um and the notch for
the controller spans x 191.646 to 383.292 um and y 119.88 to 239.76 um, which
leaves 68,924 um2.

The controller takes the northeast quarter, and the AXI taps face it across
the two notch edges, so the controller's port should come out on its west and
south edges. ``throttle`` leaves on the north edge just west of the notch, towards
the pattern engine. The block may be placed in R0 or MY only, because the
macros inside it keep R0 and MY. In MY the notch lies in the northwest and the
ring and test pins are on the east edge.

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
Each pin is 0.024 um wide and 0.192 um deep, lies on a track of its layer
inside the die and ends on its edge, where a chip wire joins it in line.
Exact positions are in the LEF abstract.

The block's router takes the notch as wide metal and marks each notch pin end
that touches it. A chip-level trial that routed all 676 notch pins of the
abstract to top ports ended with no marker (run record *Router markers at the
notch pins*). Any chip shape other than a pin's own wire, such as the
controller's obstruction or a strap in the notch, must keep at least
0.072 um, the kit's spacing to wide metal, from the pin ends on M4 and M5. The
same holds on the outer edges.

Supply pins and grid
--------------------

=======  ==========  ==========  ==========  ===============================
Layer    Direction   Width (um)  Pitch (um)  Use
=======  ==========  ==========  ==========  ===============================
M1, M2   rows        0.018       0.54        Standard-cell rails
M5       vertical    0.12        5.4         Straps, which take the macros'
                                             M4 supply pins
M6       horizontal  0.288       5.4         Straps
M7       vertical    0.544       21.6        Straps
M8       horizontal  1.6         21.6        Straps, the block's supply pins
=======  ==========  ==========  ==========  ===============================

VDD and VSS each have eleven pin shapes on M8, from x = 2.16 um to
x = 190.646 um above the notch and to x = 381.132 um in the long leg. VSS lies
at y = 4.36 um plus multiples of 21.6 um, and VDD 3.2 um above each VSS strap.
The abstract blocks M1 to M7 over the L. M8 holds only the supply straps, and
M9 is free over the whole L. The top must strap the block from M9 across every
M8 pin shape, with vias at each crossing. The block's drop was computed with
each pin shape held at the supply along its whole length, so the drop along
the M8 straps between the top's vias is the top's.

Clocks
------

============  ===============================  =========  ==================  ===========
Clock         Source                           Frequency  Pin                 Uncertainty
============  ===============================  =========  ==================  ===========
``core_clk``  Subchannel PLL                   800 MHz    Notch, south side   40, 10 ps
``ring_clk``  Register ring of the tester      200 MHz    West                150, 10 ps
``scan_clk``  Scan shift clock                 100 MHz    West                300, 10 ps
============  ===============================  =========  ==================  ===========

The block was signed off with the uncertainty shown (setup, hold), and the
chip's jitter on each clock must fit within it.

``core_clk`` is the DRAM clock divided by four at the controller's 1:4 DFI
ratio, from the PLL output that also clocks the controller. The block has no
divider, so the chip brings it the divided clock itself, with its phase at the
boundary. The core tree's insertion is at most 350 ps at SS, to match the
controller's tree. The tap budgets count from the mean clock arrival at the
block's port registers, so the controller's launching registers must be
balanced to that arrival at SS, TT and FF, and not to the block's clock pin.
The arrival, the spread of the port registers around it and the insertion
over all core sinks are in the tables of route-30 (release 1.1), route-35
(release 1.2) and route-41 (release 1.3) figures. The timing models
carry the insertion as minimum and maximum clock-tree-path arcs on each clock
pin.

``ring_clk`` is asynchronous to ``core_clk``. Every crossing is inside the
block and bounded there. The eight copies can share one ring, since each node
passes words on and a frame's ``HOP`` field picks its target.

The block has two modes, each with its own SDC and timing models. In ``func``,
``test_mode`` and ``scan_en`` are 0 and ``scan_clk`` must be held low. In
``shift`` both are 1, ``scan_clk`` drives both trees, and ``core_clk`` and
``ring_clk`` must be held low. ``test_mode`` must change only while
``core_clk``, ``ring_clk`` and ``scan_clk`` are all low. Each clock mux is an
AO22 behind an inverter on the select, and a change of the select with both of
its clocks high gives the tree a short low pulse (case C13 of *Mocoa-RSB
design review*).

Sign-off records ``clock_skew_ns``, 56.2 ps in route-41, 94.4 ps in route-35
(94.2 ps in route-30), which none of its limits judges. It is the spread of ``scan_clk``
in ``shift`` at SS over the ring and core trees together, from
``u_config_sync.unsupported_count_ring[23]`` at 248.9 ps to
``g_bank[5].u_bank.row[202]`` at 343.3 ps. In ``func`` at SS the same table
reads 52.3 ps on ``core_clk`` and 5.3 ps on ``ring_clk``. The requirements
set no skew for scan shift, and its hold is met (+32.0 / +21.1 / +12.4 ps at
SS / TT / FF in route-35).

Port budgets
------------

Each port has a delay outside the block, counted from the clock edge at the
mean arrival of the block's port registers, and the neighbouring block must
meet it at every corner. At an input, the data must reach the pin no later
than the maximum and change no earlier than the minimum. At an output, the
path from the pin to the capturing register, setup included, may take the
maximum. With a minimum of 0 the block counts on no delay outside the pin, so
the receiver's hold must be met on its side.

=============================  =====  ==========  ========  ========
Ports                          Mode   Clock       Max (ps)  Min (ps)
=============================  =====  ==========  ========  ========
AXI taps (674 inputs)          func   core_clk    440       40
``throttle``                   func   core_clk    625       0
``fail_ready``                 func   core_clk    680       0
``fail_valid``, ``fail_data``  func   core_clk    680       0
``ring_in_*``, ``ring_out_*``  func   ring_clk    2,250     0
``scan_in``, ``scan_out``      func   core_clk    250       0
``scan_in``, ``scan_out``      shift  scan_clk    5,000     0
Functional ports               shift  scan_clk    5,000     0
=============================  =====  ==========  ========  ========

In ``func`` the scan ports carry nothing and are timed with a fifth of the core
period outside only so that no endpoint is left unconstrained. ``test_mode``
and ``scan_en`` are constant in each mode and have no budget. The reset inputs
are asynchronous. Inside the block each is bounded to one core period up to
its synchronizer, with no hold check, so the chip's path to them is not timed.

Every input is taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded by 10 fF, about 50 um of wire and a few gates of the neighbouring
block. The neighbour must drive each input at least as strongly, close to the
pin, and keep each output's load within 10 fF, or the port timing is no longer
the one signed off.

Using the timing views
----------------------

The block is one flat level. The chip times it through one Liberty model for
each mode and corner, written from the mode's SDC without its driving cells,
so the top applies its own drivers. The SRAM macros have typical timing views
only, so any arc through a macro is an estimate.

- Apply the chip's usual 5% early and late cell-delay derate to the
  ``mocoa_rsb`` instance, as to any cell. The models' delay arcs are nominal.
  Their setup and hold arcs already carry the block's derates and must not be
  derated again. In a trial on route-15's views without the derate, every
  output missed flat timing by about 5%, late and early.
- Count the port budgets from the block's insertion delay. With propagated
  clocks the models' arcs count from the block's clock pin, so the top must
  refer its port constraints to the pin's arrival plus the insertion. A trial
  that put the budgets on the clock pin failed hold at every input. With
  ideal clocks the timer applies the clock-tree-path arcs at the clock pin,
  so the arcs count from the registers inside, as the budgets do.
- Each input's pin load in the models is one lumped capacitance. From
  release 1.3 every input has its buffer within 10 um of the pin, so the wire
  behind the pin is short and the lumped load holds. In route-40 a slew
  buffer 105 um of wire behind ``axi_wlast`` put that pin's setup and hold
  14.5 and 13.1 ps off flat timing, the hold in the unsafe direction.
- The models leave out exceptions given with ``-through`` or ``-to``. Here
  those are the bounds on the crossings between ``core_clk`` and ``ring_clk``
  inside the block, and no port in scope depends on them.

``make views-check`` times a top holding the abstract and the models, with the
hand-off SDC and propagated clocks, against flat timing of the routed database
in both modes at SS, TT and FF. At the 807 AXI, fail-stream and ring ports it
compares the setup and hold time of each input and the late and early
clock-to-output of each output, within 5 ps or 3%, whichever is larger. A
model with one pin's arcs raised by 10% fails at that pin only (``make
views-check-cases``). Not compared were the scan ports, the reset inputs, the
clock pins' own arcs (minimum period, pulse width, clock-tree path), the
abstract beyond pin names and directions, the GDS, the netlist and the
ideal-clock case. The flat side used the views' parasitics, not the sign-off
extraction.

Resets and sequencing
---------------------

Both resets are asynchronous at the pin, active low and synchronized in their
own domain. Each takes effect within three cycles of its clock and ends at
most three cycles after the pin rises. The clock must run while a reset is
asserted, and ``test_mode`` must be low, since it holds the internal resets
off. No port takes a transfer while the logic behind it is in reset.

====================  ============================================================
Reset                 Seen at the ports
====================  ============================================================
``core_rst_n`` alone  ``throttle`` high and ``fail_valid`` low during it. The taps
                      are ignored until the next ``START`` command. Commands
                      written from the fall of the pin until ``CORE_READY``
                      reads 1 again, at most 16 ``ring_clk`` cycles after the
                      pin rises, are lost. The core is stopped and disarmed.
                      The log keeps its records.
``ring_rst_n`` alone  ``ring_out_valid`` low and ring words in flight lost.
                      ``CONTROL`` and ``WINDOW`` clear, which stops and disarms the
                      core. The log keeps its records.
Both together         As both alone, and the log is emptied. Both must be low
                      together for at least eight ``ring_clk`` cycles.
====================  ============================================================

At power-up both resets must be low together for at least eight ``ring_clk``
cycles. After that, and after a reset of either domain alone, software starts
the block with the port idle as *Mocoa-RSB interface* describes in section
Register ring, and the engine writes the window again before ``ARM``.

Engine and controller rules
---------------------------

The block can't stall the port, so the pattern engine and the controller keep
the rules of *Mocoa-RSB interface*, section Engine contract. Chip integration
must confirm them for the engine and controller placed with the block. In
short:

- The engine starts no AW, AR or W transfer from the second cycle after it
  samples ``throttle`` high, and accepts R and B at all times.
- W beats never precede their AW, and at most four AWs have W data
  outstanding.
- Each W burst has ``len`` + 1 beats with ``wlast`` on the last, as AXI4
  requires. From release 1.2 the block counts the beats: it drops the beats
  of a longer burst past ``len`` + 1, keeps the old bytes where a shorter one
  lacks beats, closes every line of either with its B, and gives one
  ``PROTOCOL`` record for each (*Mocoa-RSB interface*, W burst length).
  Release 1.1 did none of this (case C15).
- No burst crosses a 4 KB boundary, and a read ends before 512 later reads
  are tapped.
- The controller never holds an accepted read for W beats that the engine
  has not yet transferred. A controller that orders a read behind an
  incomplete write burst to the same address can deadlock with ``throttle``
  (case C5).
- The controller applies writes to one address in AW order, whatever their
  IDs, as the shadow merges them. Otherwise memory and shadow differ and
  later reads are reported.

The sustained rate of one beat a cycle holds under the conditions in the same
document's section Throughput, among them a B within 96 cycles of its AW
(twice the table depth), for any AW lead that the engine contract allows.

Macro clock gating
------------------

From release 1.3 each macro clock pin has a clock gate beside it, enabled
only in the cycles in which its port is accessed, with ``scan_en`` as its
test enable. Nothing changes at the ports. In ``func`` a macro is clocked
only when it reads or writes, in ``shift`` every gate is held open and each
macro is clocked on every shift cycle, as before. The macros' contents are
arbitrary after a shift, so the engine writes the window again before
checking is armed.

The saving rests on the macro views, which charge 1.345 pJ for every clock
edge whether or not the port is enabled, about 2.15 mW a pin at 800 MHz. A
gated pin is charged only for the edges that it receives. Should the macros'
real views charge a disabled edge less, the saving will be smaller, and the
power figures must be taken again with those views. The strobe store's write
port and the read tracker's read port run on every written or read beat, so
at one beat a cycle of writes or of reads they save nothing.

The IR analysis keeps the specification's macro figures (1.5 mW for each
256x128 and 64x256 macro and 0.6 mW for each two-port, 28.8 mW in all), which
the limits lock. The macro power of the workload run, from the views'
clock energy, is given beside them in the figures below.

IR drop and power
-----------------

The block's static drop is its own share of the chip's. It is measured on its
own grid from its M8 pins, with each pin shape held at the supply, at TT
(0.7 V) with the power of the sustained workload, against a limit of 3% on
each rail. The chip's drop to those pins, along the M8 straps included, adds
to it, so the chip's IR budget must count the block's share.

Power was computed in ``func`` only, at TT on the sustained workload of the
testbench, with activity from a simulation without cell delays, which leaves
out glitch power. Power in ``shift`` and at SS and FF was not computed. The
macros' share rests on their typical-only views (TT, 0.7 V, 25 C) and is an
estimate, and so are the total and the drop. The specification's planning
figures (1.5 mW for each 256x128 and 64x256 macro, 0.6 mW for each two-port,
28.8 mW for the 21 macros) lie well below the macro share that the analysis
took.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` and shift at
100 MHz with ``test_mode`` and ``scan_en`` high. In release 1.3 they hold
1,320 to 1,321 flops each. In release 1.2 they held
1,212 to 1,343 flops: the ECO's 221 new flops joined chains 1, 3, 4 and 7
(1,214, 1,294, 1,343 and 1,222 flops), and the others kept release 1.1's
1,212 or 1,213. Chain 0 starts with the ring
flops and passes the block's one lockup latch. Chain order is in the layout's
scan report. Each ``scan_out`` passes an AND with ``test_mode``, so it is low
in functional mode (case C11), and a buffer drives the pin.

Hand-off
--------

``make finish`` writes the routed database, its DEF and the GDS, in which the
SRAM macros stay empty cells of their own names, since the kit has no layout
for them. ``make views`` then writes, from the final database and one session
a corner, the LEF abstract, a Liberty model for each mode at SS, TT and FF,
the netlist with the scan chains stitched, the SPEF of each corner from the
platform's single set of rules, and the two SDCs with a written reason for
each exception.

Known weaknesses
----------------

These cases of *Mocoa-RSB design review* stay open in release 1.2. Case C15,
the W burst length, is closed in release 1.2 and open in release 1.1.

- C2. A read tapped after a B whose W beats still wait in the W skid buffer
  may pass with old bytes. A memory that loses such a write is reported only
  once the beats have merged.
- C7. Read sequence numbers are 10 bits. A read that stays outstanding while
  512 later reads are tapped may have its legal old bytes reported.
- C16. *Mocoa-RSB interface* gives no bound on the time to free a write-table
  entry that a read holds, which can take about 55 cycles after the read's
  last beat. A chip-level test must not assume that ``throttle`` falls, or
  that a write is settled, within a fixed time after the port goes quiet.
  The block's own testbench waits up to 166 cycles after the last transfer.
- C17. ``fail_data`` has no reset and is unknown in four-state simulation
  until the first record, in shift mode too. It is qualified by
  ``fail_valid``, and a chip-level check for unknown outputs must mask it.

Figures of run route-30
-----------------------

Run route-30 is the frozen RTL through GDS with the flow of commit c4d3ed4,
from a clean checkout (run record *Sign-off of route-30 from a clean
checkout*). The sign-off command and the five own checks pass it. Route-31
repeated it on the same commit with the same record; the clock-tree-path arcs
and port budgets below were read from route-31's views. The port figures come
from ``make views-check`` at func SS with the derate on the instance. They
count from the edge at the block's clock pin and give the setup and hold time
that an input needs at the pin and the late and early clock-to-output of an
output.

=================================  =============================================
Figure                             route-30
=================================  =============================================
Core mean arrival, port registers  269.3 / 204.1 / 170.2 ps at SS / TT / FF
Port registers, worst from mean    23.1 / 21.2 / 21.3 ps at SS / TT / FF
                                   (limit 62.5)
Core insertion, all sinks          305.8 / 236.2 / 199.1 ps at SS / TT / FF,
                                   no derates (limit 350 at SS)
Core skew, all sinks               66.6 / 57.2 / 52.1 ps at SS / TT / FF, no
                                   derates (limit 80)
Ring mean arrival, port registers  95.8 ps at SS
Core clock-tree-path arcs          Minimum and maximum of the func models, rise,
                                   first slew index: 201.2 and 262.5 ps at SS,
                                   156.6 and 209.3 ps at TT, 133.1 and
                                   182.0 ps at FF (route-31's views)
View read-back, worst difference   2.6 ps (``fail_data[60]`` late, func TT),
                                   6 of 6 pairs within the limit
Power, ``func``, TT, workload      99.3 mW (estimate)
Macros / standard cells            82.0 mW (estimate) / 17.3 mW
Static drop VDD / VSS              1.62% (11.3 mV) / 1.53% (10.7 mV), worst at
                                   the read tracker macro (estimate)
Scan chains                        16 of 1,212 to 1,213 flops
Rows in ``signoff/pending``        none
=================================  =============================================

The port budgets by group, from the views at func SS (worst port of each
group; route-30's read-back):

==============  ==============================  ==============================
Group           Input: setup / hold at the pin  Output: late / early
==============  ==============================  ==============================
AXI taps        323.8 / 179.2 ps
``fail_ready``  178.8 / 144.5 ps
Ring inputs     474.7 / 39.8 ps
``throttle``                                    516.5 / 441.7 ps
Fail stream                                     633.1 / 430.4 ps
Ring outputs                                    452.4 / 279.2 ps
==============  ==============================  ==============================

Figures of run route-35
-----------------------

Run route-35 is release 1.2 from a clean checkout of commit 73ef531 (run
record *Sign-off of release 1.2, route-35*). It keeps release 1.1's outline,
pins and placement, and reads SIGNOFF PASS with all five own checks and the
views' read-back.

=================================  =============================================
Figure                             route-35
=================================  =============================================
Core mean arrival, port registers  273.9 / 206.4 / 171.1 ps at SS / TT / FF
Port registers, worst from mean    22.9 ps at SS (limit 62.5)
Core insertion, all sinks          310.7 / 238.4 / 201.3 ps at SS / TT / FF,
                                   no derates (limit 350 at SS)
Core skew, all sinks               66.5 / 56.9 / 54.2 ps at SS / TT / FF, no
                                   derates (limit 80)
Clock slew at TT                   49.988 ps (limit 60)
Ring mean arrival, port registers  95.7 ps at SS
View read-back, worst difference   1.7 ps (``fail_data[60]`` late, func SS),
                                   6 of 6 pairs within the limit
Power, ``func``, TT, workload      99.4 mW (estimate)
Scan chains                        16 of 1,212 to 1,343 flops
Rows in ``signoff/pending``        none
=================================  =============================================

Figures of run route-41
-----------------------

Run route-41 is release 1.3 from a clean checkout of commit b012048 (run
record *Sign-off of release 1.3, route-41*). It keeps release 1.2's outline,
ports and pins, with a new netlist, placement, trees and scan chains, and
reads SIGNOFF PASS with all five own checks and the views' read-back.

=================================  =============================================
Figure                             route-41
=================================  =============================================
Core mean arrival, port registers  270.1 / 202.9 / 168.1 ps at SS / TT / FF
Port registers, worst from mean    37.3 ps at SS (limit 62.5)
Core insertion, all sinks          315.5 / 245.8 / 211.3 ps at SS / TT / FF,
                                   no derates (limit 350 at SS)
Core skew, all sinks               77.4 / 66.1 / 64.4 ps at SS / TT / FF, no
                                   derates (limit 80)
Macro clock pins                   at least 10.5 / 8.4 / 4.3 ps before the mean
                                   register at SS / TT / FF
Clock slew at TT                   44.9 ps (limit 60)
Ring mean arrival, port registers  126.0 ps at SS
View read-back, worst difference   1.1 ps (``fail_data[63]`` late, func SS),
                                   6 of 6 pairs within the limit
Power, ``func``, TT, workload      56.97 mW, of which the macros 40.15 mW
                                   (estimate)
Static drop, worst rail            0.71% (4.98 mV)
Scan chains                        16 of 1,320 to 1,321 flops
Rows in ``signoff/pending``        one, the standard-cell area target of the
                                   release (13,682 um2), which sign-off does
                                   not judge
=================================  =============================================

Open items
----------

Release 1.3 is signed off (section Figures of run route-41). Its views are
written from route-41's final database, and the chip should take them in
place of release 1.2's. Its port registers' mean arrival at SS is 270.1 ps,
3.8 ps earlier than release 1.2's 273.9 ps, so the controller's launching
registers must be balanced to the new figures at each corner.

The sign-off command and the five own checks pass route-30 (release 1.1),
route-35 (release 1.2) and route-41 (release 1.3). ``signoff/pending`` holds
only release 1.3's area target, which sign-off does not judge. Chip
integration must confirm the engine and controller rules above. The macros'
typical-only views make every figure through a macro an estimate.
