First clock tree and route
==========================

We ran the clock tree, routing and finish stages for the first time on the
placement of the first synthesis (65,049 cells, 19,933 registers). The run
reached a GDS, but a new synthesis replaced that placement before sign-off
could read it, so no sign-off run belongs to it.

What was found
--------------

* The tree builder put two buffers on the 2 um net from ``core_clk`` to its
  clock mux, because the mux takes the clock on two pins. They added 40 ps of
  insertion and nothing else, so the stage removes them after the tree.
* Left to the builder, the SRAM clock pins got a tree of their own. We take
  them off before the tree and feed each from its own buffer on the register
  tree. Our first version hung them straight onto leaf nets and loaded one leaf
  with eight banks, so the skew report rose to 465 ps. Own buffers fixed that.
* ``scan_clk`` reached the core mux through a bare 250 um wire with a 355 ps
  slew, which the repairs leave to the tree builder. We now build a
  tree on it in shift mode. It also delays the ring branch, so that the two
  trees meet within 60 ps in shift.
* Hold repair added 8,039 buffers at the tree and 5,283 at global route, 6.2%
  of the standard-cell area. Of the ends they serve, 6,810 were SI pins, since
  the chains were stitched before the tree and most neighbours hang on different
  leaves.
* The router left 878 violations. It counted 676 of them against the notch,
  on pins of the two notch edges, whose shapes reach 42 nm into the notch
  (the router's report, excerpt in ``tools/log_excerpts.rst``, section *First
  clock tree and route*). The rest are shorts on M4 to M6 at the mouths of the
  bank channels.

Figures
-------

Timing is from the stage's own extraction (OpenRCX rules of the platform), with
the SPEF read for every scene.

===========================  =========  ==========  ==========
Figure                       After CTS  Global rte  Final
===========================  =========  ==========  ==========
Setup WNS, func SS (ps)      +25.4      +18.6       +31.2
Hold WNS, func FF (ps)       +9.7       +10.6       +6.9
Hold WNS, shift FF (ps)      ..         ..          +3.4
Core insertion SS (ps)       328        ..          326
Core register spread SS      ..         ..          57
Hold buffers (% cell area)   3.95       6.2         6.2
Global route overflow        ..         0           ..
Router violations            ..         ..          878
Cell area with macros (um2)  40,701     ..          41,083
===========================  =========  ==========  ==========

Insertion and spread are late arrivals at SS with the 5% derate, registers
only. ``..`` marks a figure that the stage did not report.

What followed
-------------

* We reorder the chains by clock leaf after the tree (run record *Channel
  overflow on the second placement*).
* The pin shapes on the notch edges belong to the floorplan, and were moved
  wholly inside the die there.
