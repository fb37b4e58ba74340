Clock gates and macro feeds in another Vt, in the ECO
=====================================================

Route-23 passed sign-off, but the own clock tree check read a core skew of
82.2 ps at SS against 80, with sign-off's extraction. The changes to the tree
stage and the ECO tried after it did not beat that once routed (run record
*Clock gates up the tree, macro feeds judged at FF*). The RTL is that of
commit 8b3e45c throughout.

Causes
------

We read the arrivals of every core sink of route-23 with sign-off's SS
extraction and no derates, walked the clock nets up from the latest registers,
and timed what-if changes on that database (``replace_cell`` with the
parasitics kept).

- The late end was five of the tap's write-data registers, 35.2 to 37.0 ps
  after the mean register, then the write path's bus registers at 31.4 ps and
  bank 0's data registers at 28.2 ps. Each group is the whole load of one
  clock gate. The tap's gate takes its clock 97.6 ps before the mean, and the
  gate alone, from its clock pin to the buffer below it, takes 37.7 ps; the
  bus gate takes 46.5 ps. The gates are ``ICGx2`` in RVT, as the RTL
  instantiates them, while every buffer of the tree is SLVT.
- The gate's delay is its own, not its load's. On that database a larger gate
  made the tail later: ``ICGx4`` for the tap's gate read 84.1 ps of skew and
  ``ICGx5`` 86.4 ps, against 82.2, since the gate's larger clock pin loads the
  net above it. A larger buffer below the gate did the same (``BUFx24`` in
  place of ``BUFx16f``: +0.4 ps; a ``BUFx16f`` leaf: +2.7 ps).
- The early end was five macro clock pins, whose early arrivals came 1.3 to
  5.3 ps before the earliest register's (the strobe store's write clock, 45.2
  ps before the mean). The tree stage places a macro pin 12 to 30 ps ahead of
  the mean with its late arrival, and the early arrival of a macro pin comes 6
  to 13 ps before its late one.

The what-if on route-23's database, with sign-off's extraction, read:

====================================================================  ============
Change, each on top of the ones above                                 Core skew SS
====================================================================  ============
none (route-23)                                                       82.2 ps
tap's write-data gate in SLVT                                         76.6 ps
write path's bus gate in SLVT                                         73.4 ps
feeds of the strobe, log and tracker write clocks in RVT              70.3 ps
feeds of bank 0 low and high in RVT                                   68.0 ps
====================================================================  ============

Change
------

A cell's Vt twins share its footprint and its pins (the kit's LEF differs only
in the implant layers), so a twin goes in on the routed database with no wire
touched. The ECO gets a step of its own, ahead of the list of cells that the
later repairs compare against, so that the router does not take these nets
again (commit 9acb811, ``flow/eco.tcl``, CLOCK SKEW):

- Each clock gate whose registers trail the mean register by more than 20 ps
  at SS, a quarter of the skew limit, takes its SLVT twin, unless one of its
  registers would then come before the earliest register.
- Each macro clock pin whose early arrival comes before the earliest
  register's takes an LVT feed buffer, and then an RVT one, as long as the pin
  still leads the mean by the tree stage's window: 12 ps at SS and 8 ps at FF.

Both run in each of the two ECO rounds on that round's extraction, with the
constraints' derates. The log prints a feed's place against the earliest
register as that register's arrival less the pin's, so a negative figure
there means that the pin now comes after it.

Route-29
--------

Route-29 ran the ECO with this step on route-23's routed database (a working
build; the stages up to routing are route-23's, bit for bit). The first round
took six gates to SLVT (tap write data, write-path bus, bank 0 and bank 5
data, bank 1 row, the checker's shadow) and seven feeds to LVT (banks 0 and 4,
the log's, the tracker's and the strobe store's write clocks); the second two
more gates (bank 6 data, bank 7 row) and the strobe store's read clock::

    eco: u_tap.u_w_gate.u_cell to SLVT: 289 registers, latest 30.1 to 12.4 ps after the mean
    eco: u_write_path.u_bus_gate.u_cell to SLVT: 288 registers, latest 30.4 to 6.9 ps after the mean
    eco: 6 clock gates and 7 macro feeds take another Vt
    eco: 2 clock gates and 1 macro feeds take another Vt

No feed needed RVT. The ECO's last report read setup +83.4 ps and hold +33.1 /
+22.2 / +13.1 ps at SS / TT / FF, as for route-23's ECO. The clock tree check
on the final database::

    clock-tree: PASS core skew 61.4/52.8/49.0 ps, ... macro clock pins at least 4.0/3.9/4.6 ps before the mean register at SS/TT/FF        (the flow's extraction, on 5_eco)
    clock-tree: PASS core skew 66.6/57.2/52.1 ps, core insertion 305.8/236.2/199.1 ps, ring skew 17.5/13.6/12.2 ps, macro clock pins at least 1.8/1.8/2.1 ps before the mean register at SS/TT/FF        (sign-off's extraction)

With sign-off's extraction the latest sink is now a row register of bank 5,
28.8 ps after the mean, and the earliest is bank 3's ``data_load`` register,
37.8 ps before it. Sign-off's ``equiv``, ``electrical``, ``parasitics`` and
``slack`` passed on that database (``signoff run --only`` with its own
output folder). The closing run, route-30, was made from a clean checkout of
the commit that holds this step.

What this does not settle
-------------------------

- The gates' registers gain 15 to 24 ps (the flow's extraction, with
  derates), so the register mean moves 0.7 ps earlier, and
  the macro that leads the mean least (bank 5 low) now leads by 1.8 ps at SS
  and TT and 2.1 ps at FF, against 4.2 / 3.4 / 3.1 ps in route-23. The
  macros that lead least are already fed through SLVT buffers, which this
  step does not speed up.
- The tree stage still builds the gated groups late and the early macro
  pins early; the ECO corrects both on the extracted database. A tree stage
  that placed SLVT gates from the start was not tried.
