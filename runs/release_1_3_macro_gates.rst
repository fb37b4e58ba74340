Macro clock gates in the layout flow, gate-1 to gate-3 and int-1
================================================================

The RTL puts an ``ICGx2_ASAP7_75t_R`` in front of every macro clock pin
(*Mocoa-RSB plan*, Macro clock gates). Driving a macro clock pin of 25 fF and
its wire, that cell gives 217 ps of slew at SS and 134 ps at TT by the
library tables, over the 60 ps limit at TT. ``ICGx8DC_ASAP7_75t_SL`` takes
about 32 ps with 42 ps of slew at SS, close to the ``BUFx12`` feed buffer that
it replaces, and has the same pins with a wider footprint (2.59 um).

The tree stage now takes each macro gate's clock pin off the net before the
tree is built, gives the gate the ``ICGx8DC`` in SLVT, and places and feeds
it beside its macro pin as the feed buffers were, with the window measured
at the macro pin through the gate. The register gate step and the ECO's Vt
step leave the macro gates to the macro feed logic, which now swaps the gate.
The tree builder once sized one of twelve copies of the ring mux to
``AO22x1``, which stopped the merge of the copies, so copies are matched by
cell family.

========  =====================================================================
Run       Change
========  =====================================================================
gate-1    Gate in place of the feed buffer, SLVT ``ICGx8DC`` (commit ab503dd)
gate-2    A pin that still leads by over 30 ps after its delay buffers takes
          its gate's LVT or RVT twin at the tree stage, while the floor at FF
          holds (commit cf6189b)
gate-3    The ECO also takes a slower gate back to a faster twin when its pin
          leads by under 12 ps at SS or 8 ps at FF (commit 462524a)
========  =====================================================================

The runs use the RTL of commit b5a51a6 with 4 threads, and the figures the
flow's own extraction of the final database:

=====================================  ==================  ==================
Figure                                 gate-1              gate-3
=====================================  ==================  ==================
Setup, func SS                         +56.2 ps            +81.8 ps
Hold, SS / TT / FF                     +33.5 / +22.0 /     +28.9 / +18.7 /
                                       +13.0 ps            +10.5 ps
Core skew SS / TT / FF                 63.4 / 48.3 /       55.0 / 45.3 /
                                       43.6 ps             43.8 ps
Core insertion at SS                   285.6 ps            278.8 ps
Least macro lead, SS / TT / FF         4.3 / 3.0 / 2.2 ps  4.0 / 3.1 / 2.5 ps
Worst macro gate enable, setup at SS   +231.2 ps           +253.9 ps
Worst macro gate enable, hold at FF    +86.8 ps            +87.3 ps
Hold buffers                           7,485, 3.77%        7,060, 3.62%
Router markers off the die edge        4                   0
=====================================  ==================  ==================

The macro leads at the tree stage were 15.6 to 33.6 ps at SS and 8.3 to
17.1 ps at FF (gate-2's tree), and 4.0 to 23.0 ps at SS after routing, as in
route-35 (2.7 to 26.6 ps). Every pin leads the mean, which the own clock tree
check requires, and it passed on gate-3. The enable slack is above the 200 ps
that the plan counts on, but below route-35's 265 ps at the macro pin,
because the ``ICGx8DC`` has 73 to 104 ps of setup at SS.

With ``scan_en`` held at 1, the timer passes no clock edge through a gate, so
the flow no longer times or repairs hold into the macros in shift. Sign-off
times them.

int-1 (commit ba8e446) put the gates, the hold fix (run record *Hold buffers
four times the need*) and the fail output's gates together, with 8 threads,
while four other layout runs shared the machine. Its route stage left setup
at -29.7 ps at func SS and 122 pins over the slew limit at SS, and its first
ECO round ended with 532 router markers besides the 1,352 at the die edge,
460 of them dead ends, which the marker reader could not parse. The reader
was mended (commit 9b77510).
