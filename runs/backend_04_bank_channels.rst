Bank channels, test-pin slew and the clock mux
==============================================

Route-6 left about 30 router markers at the bottom of the channels of banks 2
and 3, which sign-off read as 25 LVS shorts and 7 DRC markers, and route-8
overflowed there in global routing. Its slew misses and the core clock skew
(101.1 ps at SS) were open as well. These runs start from the RTL of commit
8b3e45c, whose clock mux is an AO22 from the library with each clock on one
pin (53,528 cells after synthesis).

Place-6 and route-10: routability-driven placement
--------------------------------------------------

Global placement became routability-driven. Placement met setup by +62.2 ps,
but the first global route again asked for more than detailed routing can fill
in the same spot, and the route after the repairs overflowed and stopped. The
global router found that 17% of the die asked for more than detailed routing
can fill, up to 145% near (147.1, 36.5) um, and that 1,172 nets had to cross
the edge of the area from (136.2, 0.0) to (147.6, 22.8) um, across which it
counted 1,275 tracks (the router's report, excerpt in
``tools/log_excerpts.rst``, section *Bank channels, test-pin slew and the
clock mux*).

The overflowing gcell edges lay at the macro edges at the bottom of the
channels, and they were horizontal. Of the 1,363 nets with a pin in the lowest
25 um of bank 2's channel, 810 spanned more than 30 um in x without leaving
the macro row. The gates there were OA331 and OA332 cells fed from the row
registers of several banks: the bank read multiplexer, whose inputs come from
all eight banks. Global placement had put it at their centre of gravity, which
is the bottom of the middle channels, and its wires then crossed the macros on
the few horizontal tracks above M4. Registers also strayed: in route-6's
placement only 199 of bank 2's 549 registers stood in its own channel, and one
of bank 7's read row registers stood in bank 2's channel, 194 um from its
macro.

Place-7: a region for each bank
-------------------------------

An inclusive region per channel held each bank's 549 registers. Global
placement handled the regions badly: its routing estimate reached 4.08 of the
target, legalization moved cells up to 335 um, and setup after placement fell
to -1,053.5 ps (TNS -59.5 ns). We dropped the regions.

Place-8, route-11 and route-12: channels kept free
--------------------------------------------------

The floorplan now puts a soft blockage over each of the eight channels, so
global placement leaves them empty, and the banks' registers and merge stand
above the channel mouths. Only repair buffers (80 to 184 a channel) enter the
channels later. Setup after placement rose to +103.9 ps, and the nets at the
bottom of bank 2's channel that span more than 30 um fell from 810 to 239.
Global routing gave no congestion warning at all, and detailed routing ended
with no marker besides the 1,352 on the notch pins. Those lie between port
pins and the notch, which the router counts as an obstruction, and sign-off's
routing check does not count them.

Route-11 also showed a fault of our own making: a bound on the clock tree nets
tried for the macro clock pins left banks 4 to 7 fed from 160 to 295 um away
and up to 97 ps late. Route-12 went back to the nearest nets and puts delay
buffers in front of a pin that leads the window.

Route-12 also lifted the case values on ``scan_en`` and ``test_mode`` while
slew is repaired. Route-6's slew misses lay on the scan enable tree, which the
timer gives no slew because the pin is a constant in both modes, while
sign-off judges it all the same (``rebuffer1528``, an HB1xp67 on 138 um of wire
with nine loads, 0.83 ns at SS). The new ECO stage (``flow/eco.tcl``) found
nothing to mend on route-12: no marker, no slew miss at any corner and no
unbuffered input. Its closing check was seen to fail once, on a trial of the
stage on route-6's routed database, where its repairs ended at -0.73 ps of
setup at SS and the stage stopped with an error.

``make clock-tree`` on route-12 with the flow's SPEF read 82.2 ps of core skew
at SS: the log's write clock arrived 2.2 ps before the 80 ps window, and
without derates every sink's early and late arrival still differ by 14.6 ps on
average.

Route-13 to route-15: ports, the log macro and slew margins
-----------------------------------------------------------

Route-13 narrowed the macro window to 15 to 35 ps and added a buffer ahead of
each output that logic drives (the 16 ``scan_out`` gates), which sign-off's
port check counted in route-6. Its route left 3 markers, all at one pin of the
log macro, where the pin abuts the macro's own VDD stripe on M4 and an M5
strap pair stands 0.5 um west of the pin edge. The router's report gives one
of them as a short on M4 between VDD and the pin's net (``net27316``) from
(14.088, 56.544) to (14.124, 56.568) um (excerpt in
``tools/log_excerpts.rst``, same section).

The ECO's detailed route then went on for over 20 minutes around that one
marker, and we stopped it. Route-14 (placement place-9) moves the log macro
2.2 um east, midway between two strap pairs, and gives the ECO's routes a
limit of 600 s. Its route ended with no marker besides the notch pins, and the
clock tree check passed (71.5 ps at SS with the flow's SPEF). But 9 pins were
over the slew limit at SS once extracted, and 17 inputs had lost their port
buffers to setup repair. The ECO's slew repair, with a fifth of each limit in
hand, touched 110 nets, and some of its new buffers were routed along
detours below the notch (225 um of wire between cells 53 um apart), which left
12 pins over.

Route-15 keeps 35% of each limit in hand at global route and 10% in the ECO.
One pin was over after routing, none after the ECO at any corner, and the ECO
put the 17 port buffers back.

Route-16: no copies of the ring clock mux
-----------------------------------------

The sign-off run on route-15 found ``ring_clk`` meeting logic with no buffer
between. The tree builder had made eleven copies of the ring clock mux, each
with ``ring_clk`` on its A1 pin. Route-16 ran the flow with the tree
builder's copies barred on both tree calls. The mux then stood alone, but routing
left 3 markers at one west pin of the log macro (``_019443_`` against the
macro's VDD stripe on M4 at x = 16.28 um, the same fault as route-13 after the
move), and 12 pins were over the slew limit at SS after routing and 13 after
the ECO (worst ``rebuffer19074/A``, 630 ps). We did not keep the change, and
the flow stands as in route-15. The pin of the log macro needs room that does
not depend on where the router happens to go, and the ring mux needs the
copies barred in the same run.

Figures
-------

======================================  =========  =========  =========  =========
Figure                                  route-6    route-12   route-14   route-15
======================================  =========  =========  =========  =========
Setup WNS after placement (ps)          +116.9     +103.9     +85.2      +85.2
Hold cells at the tree stage            ..         2,905      2,383      2,383
Setup WNS, func SS (ps)                 +40.8      +133.9     +58.6      +33.6
Hold WNS, FF (ps)                       +15.4      +10.7      +9.2       +10.2
Router markers, notch pins              1,352      1,352      1,352      1,352
Router markers, others                  58         0          0          0
Slew pins over at SS, end of routing    ..         0          9          1
Slew pins over at SS, after the ECO     ..         0          12         0
Core skew at SS, own check (ps)         101.1      82.2       71.5       ..
======================================  =========  =========  =========  =========

Setup, hold and slew are from the flow's own extraction. ``..`` marks a figure
that was not measured. The own skew check on route-6 read sign-off's SPEF, and
on route-12 and route-14 the flow's. Route-15 has the tree of route-14.
