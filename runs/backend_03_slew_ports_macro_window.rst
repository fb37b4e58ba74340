Slew, port buffers and the macro clock window
=============================================

After the first complete sign-off run (route-4) we changed the back end in five
steps, each run from the placement of place-5, whose pins lie wholly inside the
die. The sign-off command ran on the routed GDS of route-5 and route-6 with
``--only placement,routing,drc,lvs,parasitics,electrical,slack,clocks``, and on
route-7 without ``clocks`` and ``placement``.

Route-5: cell bars and slew margin
----------------------------------

Route-4's worst slew, 1.053 ns at ``rebuffer21847/A``, was a 94 um wire driven
by an INVxp33. The clock tree and route stages had not barred any cells, so
setup repair used cells that placement bars. Both stages now bar the same cells
as placement, and repair on global routes keeps a fifth of each slew and load
limit in hand, once before and once after the timing repairs. We left the HB
delay cells free for hold repair.

Sign-off then found 110 pins over the slew limit at SS, worst 0.872 ns at
``rebuffer24487/A``. The driver of that net (``net1528``, nine loads over the
channels of banks 2 and 3) had been sized down to an HB1xp67, because the HB
cells were free for sizing too. Our own finish report, from the router's
extraction, showed two pins over the limit and missed this net.

Route-6: port buffers and the macro window
------------------------------------------

Route-5 had 53 ports with no buffer behind them. The clock tree stage now puts a
BUFx2 beside every input whose loads are not all buffers (721 inputs) before
the tree is built.

``make clock-tree`` on route-4 read 110.8 ps of core skew at SS, because the
shadow banks' clock pins were fed 50 to 90 ps early. The window is now 20 to
45 ps early for every macro. On route-6 the check still read 101.1 ps, and
102.8 ps on route-7. The check takes the latest late arrival less the earliest
early one. Without derates, every core sink's early and late arrivals still
differ by 16 to 28 ps at SS, because the clock mux was synthesized as an
OA222x2 with ``core_clk`` on two pins (B2 and C2) whose arcs differ. On route-7
the late arrivals alone span 86.8 ps over all sinks and 54.1 ps over the
registers.

Route-7 to route-9: HB cells for hold alone
-------------------------------------------

Route-6 still had 125 pins over the slew limit at SS, worst 0.840 ns on the
same net, whose driver setup repair had moved 120 um from its place and sized
down to an HB1xp67. Sign-off also still found 20 ports without a buffer: setup
repair had taken out 8 of the new port buffers and those that 12 ports already
had. We then freed the HB cells only around each hold repair, barring them
again for sizing, and tried keeping every buffer right behind an input from the
repairs.

Route-7 carried the first of these two changes. Its detailed route ended with 812
markers besides the 1,352 on the notch pins, against 58 in route-6, all at the
mouths of the channels of banks 2 and 3. A second call of the router on it left
1,971, and the router's report gave more nets than tracks as the reason at the
worst spots (excerpt in ``tools/log_excerpts.rst``, section *Slew, port
buffers and the macro clock window*).

The markers move from run to run with small changes of the netlist, because
the lower part of those channels holds about as many nets as tracks.

Route-8 also kept every buffer right behind an input with ``set_dont_touch``.
Setup on global routes after the repairs fell from +6.4 ps in route-7 to
-33.8 ps, the second global route overflowed beside bank 2 (1,283 nets over
1,275 tracks), and the detailed router started from 84,389 markers. We stopped
it and dropped the ``set_dont_touch``.

Route-9 kept the HB cells for hold alone and moved the macro window to 5 to
30 ps early. Hold repair at the tree stage then added 4,377 cells (3.0% of the
cell area, against 2.2%), and the router left 1,100 markers besides those on
the notch pins.

Route-6 signed off best, so the flow now stands as in route-6: the HB cells are
free, the port buffers are not kept from the repairs, and the macro window is
20 to 45 ps. Its database and GDS are the ones in the flow's build folder.

Figures
-------

=================================  =========  =========  =========
Figure                             route-5    route-6    route-7
=================================  =========  =========  =========
Setup WNS, func SS (ps)            +45.2      +40.8      +31.7
Hold WNS, FF (ps)                  +11.5      +15.4      +14.0
Hold cells (% of cell area)        3.1        4.0        4.0
Core spread at SS (ps)             55         56         55
Router markers, notch pins         1,352      1,352      1,352
Router markers, others             53         58         812
Sign-off router markers            56         63         ..
Sign-off slew pins over, SS        110        125        484
Sign-off ports without buffer      53         20         15
Sign-off LVS shorts                25         25         215
Sign-off DRC markers               0          7          110
Sign-off setup slack (ps)          +59.4      +44.4      +41.7
Sign-off hold slack (ps)           +10.5      +14.1      +14.7
=================================  =========  =========  =========

Setup, hold and the core spread (late arrivals of the registers with the 5%
derate) are from the finish stage's own extraction, which missed the slow nets
that sign-off found. ``..`` marks a figure that was not measured. The notch pin
markers are the router's own, against the notch that it counts as an
obstruction, and sign-off's routing check did not count their like in route-4.
