Clock gates up the tree, macro feeds judged at FF
=================================================

Route-19 left the own clock tree check failing twice. Core skew read 86.1 ps
at SS against 80, and the shadow macros of banks 4 to 7 were clocked after
the mean register at TT or FF (bank 6 high 14.1 ps after it at FF), which
also gave the hold miss at FF that sign-off failed on. The RTL is that of
commit 8b3e45c throughout, and every run starts from the placed database of
route-19, whose ``3_place.def`` the refactored scripts rebuilt bit for bit.

Causes
------

We traced the latest and the earliest sinks of route-19 through the routed,
extracted tree at SS (``report_checks -format full_clock_expanded`` on the
sink and a walk up the clock nets).

- The late end was the large gated groups. The tree builder hangs each clock
  gate on the tree as a sink, and the gate's own delay and the two buffer
  levels below it come on top. The data gate of bank 6 sat three leaves deep
  (its clock pin at 225.5 ps) and its registers reached 318 ps, while the free
  registers ended near 265 ps. The latest were the registers of the tap, the
  skid buffers and the banks' data, and 694 registers came more than 25 ps
  after the mean.
- Bank 6 high was fed from the root through four delay buffers at the mux
  and then one wire of 207 um. The estimate at the tree stage put that stage
  at 86 ps and routing made it 115 ps. A wire of that length keeps its delay
  at FF, where the registers speed up, so the pin trailed there.
- Early and late arrivals differ by 9 to 17 ps at SS even with the derates
  removed. The early and the late path carry different net loads (41.5 and
  44.8 fF on the root buffer's net). Skew counts the earliest early arrival,
  so a macro 35 ps ahead of the mean sat 45 to 50 ps ahead of it in the
  skew.

Changes
-------

- Clock gates: after the tree is built, each gate whose registers trail the
  mean by more than 8 ps at SS is moved to an earlier buffered net of the
  free tree within 40 um of it, the one that brings its registers nearest the
  mean. Two rounds moved 46 gates, among them the data and row gates of the
  banks, the tap gates and the skid-buffer gates.
- Macro feeds: a feed is in the window when the pin leads the mean by 12 to
  30 ps at SS and by at least 8 ps at FF. Only taps within 80 um of the pin
  are tried (the nearest four where fewer lie within reach), and a delay
  buffer that would leave the pin under the floor at FF is taken out again.

Runs
----

Route-21 had the gates moved and the window of 20 to 40 ps at SS with a floor
of 10 ps at FF. No macro trailed after routing, but the write table's prior
high macro led the mean by 46.1 ps at SS and was the early end of a skew of
81.5 ps::

    clock-tree: FAIL core skew 81.5/64.7/56.0 ps, core insertion 295.5/228.1/193.1 ps, ring skew 38.0/29.3/25.1 ps, macro clock pins at least 12.9/9.0/7.0 ps before the mean register at SS/TT/FF

Sign-off of slack on its final database passed every item but the two
pending rows of hold at FF, which no longer had a miss under them (setup
+50.1 ps, hold +12.5 ps).

Tree-7 tried 18 to 30 ps with a floor of 10 ps and was stopped after the tree
stage. One delay buffer moves a pin by about 22 ps at SS and 10 ps at FF, so
prior high (39.9 / 20.2 ps) and bank 4 (42 / 20 ps) had no tap and no count of
buffers that placed them, and stayed where they were.

Route-22 widened the window to 12 to 30 ps with a floor of 8 ps. Bank 4 still
leads by 42 ps at the tree stage, since its nearest taps lie 85 and 95 um away.
On the routed database::

    clock-tree: PASS core skew 75.3/62.8/56.4 ps, core insertion 301.9/233.1/197.4 ps, ring skew 17.2/13.5/12.1 ps, macro clock pins at least 5.9/5.1/5.3 ps before the mean register at SS/TT/FF

and after the ECO and fill, with the flow's extraction::

    clock-tree: PASS core skew 76.4/63.7/57.2 ps, core insertion 306.6/236.3/199.8 ps, ring skew 17.2/13.5/12.1 ps, macro clock pins at least 6.1/5.2/5.4 ps before the mean register at SS/TT/FF
    hold-budget: PASS 8587 hold buffers, 567.0 um2, 4.45% of 12738 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.52/0.61/1.02%; TT hold slack func 22.1 ps, shift 22.1 ps

The latest register is now in bank 0's data group, 29.5 ps after the mean,
and the earliest sink is the strobe macro. The closing run, route-23, was
made from this tree stage and gave the same layout. With sign-off's
extraction the own check reads 82.2 ps there, with the tap's write data last
(run record *Sign-off of route-23 from a clean checkout*).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-19
     - route-21
     - route-22
   * - Core skew SS / TT / FF (ps)
     - 86.1 / 69.2 / 62.8
     - 81.5 / 64.7 / 56.0
     - 76.4 / 63.7 / 57.2
   * - Core insertion at SS (ps)
     - 325.3
     - 295.5
     - 306.6
   * - Least macro lead SS / TT / FF (ps)
     - 1.4 / -9.0 / -14.1
     - 12.9 / 9.0 / 7.0
     - 6.1 / 5.2 / 5.4
   * - Registers more than 25 ps after the mean, SS
     - 694
     - ..
     - 352
   * - Shadow ``wd_in`` pins on HB cells
     - 1,153
     - 1,411
     - 1,295
   * - Hold buffers placed, share of cell area
     - 4.43%
     - 4.24%
     - 4.45%
   * - Hold buffers needed SS / TT / FF
     - 0.62 / 0.75 / 1.20%
     - 0.52 / 0.59 / 0.97%
     - 0.52 / 0.61 / 1.02%
   * - TT hold func / shift (ps)
     - +17.6 / +11.8
     - +21.5 / +21.5
     - +22.1 / +22.1

Route-19 reads sign-off's extraction, route-21 and route-22 the flow's own
extraction of the final database. ``..`` marks a figure that was not
measured. The register count of route-22 is on the routed database before the
ECO.

After route-23
--------------

Tree-8 gave each leaf farther than 60 um from its driving buffer, on a net of
more than four buffers below a clock gate, a copy of that buffer of its own
(71 leaves). The gates then drove more buffer inputs, the register mean at the
tree stage rose from 295.6 to 304.0 ps before the gates were moved, and the
clock tree check on the tree stage's estimate read 85.1 ps at SS, against 71.2
ps for route-22. It was stopped there.

Route-24 (tree-9 at its tree stage) instead moved each clock gate of 32
registers or more to the centroid of its registers before the tree was built
(51 gates; commit 304eabc on branch ``gate-places``, not on main). On the tree
stage's estimate it read 62.6 / 51.1 / 47.8 ps, against 71.2 / 58.7 / 55.7 for
route-22, and setup there rose from +50 to +77 ps. Routing took it back::

    clock-tree: PASS core skew 77.2/67.3/66.1 ps, core insertion 315.1/246.8/212.5 ps, ring skew 37.2/28.7/24.5 ps, macro clock pins at least 12.7/7.6/5.2 ps before the mean register at SS/TT/FF

with the flow's extraction on the routed database, where route-22 read 75.3 /
62.8 / 56.4 ps. The latest register was a skid buffer's, 33.7 ps after the
mean. We stopped it after routing, and with it the clean run of the same
commit (route-25), which had reached the tree stage. The estimate at the tree
stage ranked tree-8, route-22 and route-24 in an order that routing did not
keep, so the next attempt should be judged on a routed database with
sign-off's extraction.

Route-26 tried the same remedy as tree-8 in the first ECO round on route-23's
routed database, where the arrivals are extracted: each leaf whose registers
came more than 24 ps after the mean at SS, on a net of more than four buffers,
got a copy of its driver (22 leaves). Seven of them sat on one net below bank
0's data gate, whose gate then drove seven more buffers, and bank 0's data
registers came 89 ps after the mean::

    clock-tree: FAIL core skew 136.9/100.0/80.7 ps, core insertion 363.3/270.2/221.6 ps, ring skew 17.2/13.5/12.1 ps, macro clock pins at least 7.7/6.3/6.2 ps before the mean register at SS/TT/FF

Route-27 moved the late leaves of each driver together onto one copy of it (7
copies). Skew read 87.0 / 68.0 / 58.8 ps with the flow's extraction, against
76.4 / 63.7 / 57.2 ps for the same layout without the ECO step, and bank 0's
data registers were still last, 40.7 ps after the mean. The copy stands
beside the driver, so the far leaves keep their long wire, and the gate
drives one more buffer. Route-28 placed each copy among the leaves that it
takes instead. The wire to the copy then hung on the driver's input net, and
the checker's, tap's and skid buffers' registers came up to 95 ps after the
mean (skew 144.7 ps at SS). None of these ECO changes was committed. Splitting
a leaf net costs its parent net as much as it saves below, so the remedy must
come from the tree's structure at the tree stage, judged on a routed database
with sign-off's extraction.

What this does not settle
-------------------------

- Skew is 3.6 ps under the limit with the flow's extraction and 2.2 ps over
  it with sign-off's (route-23). Route-15 had 73.7 ps, with four macros
  after the mean.
- The macros now lead by 5 to 6 ps at the least, less than the 20 to 40 ps
  that the tree stage aimed at in route-19, and hold cells drive 1,295 of the
  2,048 shadow ``wd_in`` pins (route-19: 1,153). The hold-buffer share is
  unchanged at 4.45%.
- The gate moves hang gates on the upper nets of the tree. One net, the
  fourth level's ``clknet_4_1``, took five of them. The loads that this adds
  are in the measured figures above, but the moves are judged only by the
  gate's own registers.
