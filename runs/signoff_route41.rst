Sign-off of release 1.3, route-41
=================================

Route-40, the first layout of the repaired RTL, read SIGNOFF OPEN (run record
*Sign-off of release 1.3, route-40*). Three faults stood between it and a
sign-off, and route-41 is the layout with their fixes, built from an empty
build folder with eight threads on commit e344942's RTL and the flow of
commits 267fe63 and b012048.

The RTL reader
--------------

Sign-off's ``rtl`` check stopped on the fail FIFO's storage, an unpacked array
written slot by slot on eight gated clocks, which its reader kept as a memory
that no Liberty file maps. Commit e344942 declares the same storage as a
packed array. Run ``--only rtl`` on route-40's final netlist with that one
line changed, the check passed with the 512 registers renamed, and the pending
``tool:`` row was removed. The bench passed 17 of 17 items and ``make
regress`` 1,200 of 1,200 runs on that RTL.

Port buffers and the views
--------------------------

The read-back of route-40's views was 14.5 ps off flat timing in setup and
13.1 ps in hold at ``axi_wlast`` (func SS). Its only load was a slew buffer
that timing repair had placed 28 um from the pin, at the end of 105.5 um of
wire (2,878 ohm, 21.7 fF). A Liberty input pin carries one lumped capacitance,
so the top saw all 22.18 fF at the pin, while in flat timing the wire's
resistance screens part of it from the driver::

    FLAT  1   22.18  184.12   59.29  803.02 ^ axi_wlast (in)
    TOP   1   22.18  161.88   76.86  516.86 ^ axi_wlast (in)      -115.87 library setup time

The driver term made 17.6 of the 14.5 ps of setup (the model's own check
agreed with the flat path within 1 ps). ``axi_wstrb[12]`` was the same case
at 57 um, and 14 inputs in all had their one buffer 17 to 95 um in. The ECO
had accepted any buffer on a port net as the port's own. From commit 267fe63
an input counts as buffered only where every load is a buffer within 10 um of
its pin, and the ECO put a port buffer in front of the far one at 15 inputs of
route-41.

Macro clock feeds
-----------------

In route-40 the gates of banks 4 and 5 hung on a third-level buffer at the far
end of a leaf net that was routed as 179 um of wire. The tree stage's estimate
put that buffer's input 28 ps earlier than extraction (7 ps of wire estimated
against 21 ps extracted from ``clkbuf_leaf_12`` to ``clkbuf_3_0_0`` at FF).
The pins had led the mean register by 24 ps at SS and 9 ps at FF as estimated
and trailed it by up to 5.6 ps at SS and 18.8 ps at FF once routed, and the
ECO's Vt step had no faster twin for their SLVT gates.

Commit 267fe63 lets the first ECO round move such a feed to another net of its
tree, judged on the extracted arrival at that net's pin nearest the gate. A
trial on route-40's ECO database (eco-t2) routed its moves with no marker, but
it put four gates on one leaf net, which slowed that net, and the clock tree
check on its extraction read a core skew of 83.2 ps at SS with banks 4, 5 and
7 trailing by up to 13.7 ps at FF. Each net now takes one moved gate.

In route-41 the first round moved two feeds, bank 3's high half and bank 7's
low half, the latter with its gate in RVT. The gate's slower twin had been
priced in place, on the old 177 um feed's slow edge, and the pin came out
44.4 ps before the mean at SS against 29.5 ps projected, 16.5 ps ahead of the
earliest register. Clock tree check on the ECO's extraction::

    SS core_clk: 20826 sinks, insertion 226.4 to 311.6 ps, skew 85.2 ps (earliest g_bank[7].u_bank.u_low.u_macro/clk, latest u_tap.w_data[2]$_DFF_P_/CLK)
    clock-tree: FAIL core skew 85.2/71.1/65.7 ps, ... macro clock pins at least 11.4/9.1/7.7 ps before the mean register at SS/TT/FF

A feed stage after the ECO (commit b012048) puts delay buffers beside the
driver of the clock net of a gate that is in RVT and leaves its pin ahead of
the earliest register, while the pin keeps the floors. It priced one buffer at
24.5 ps at SS and 15.0 ps at FF, routed the two nets with no new marker, and
left timing as it was::

    feed: g_bank[7].u_bank.u_low.u_macro/clk 16.5 ps ahead of the earliest register, 45.2 ps before the mean at SS and 26.5 at FF: 1 delay buffers beside clkbuf_leaf_5__023880_, priced at 24.5 ps at SS and 15.0 at FF each
    clock-tree: PASS core skew 72.2/60.4/58.8 ps, core insertion 311.6/241.3/206.4 ps, ring skew 29.7/23.2/20.3 ps, macro clock pins at least 11.3/9.1/7.6 ps before the mean register at SS/TT/FF

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit b012048
beside the locked limits, with ``build`` linked to the folder where route-41
was built. Make found every stage's key unchanged and ran only the picture,
the sign-off command, the own checks and the views' read-back. Excerpts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 117 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  crossings    9 of 9 items passed, 309 s
    PASS  frozen       4 of 4 items passed, 602 s
    PASS  equiv        6 of 6 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  rtl          6 of 6 items passed, 785 s
    PASS  grid         7 of 7 items passed, 820 s
    PASS  lvs          7 of 7 items passed, 1082 s
    PASS  placement    4 of 4 items passed, 1349 s
    PASS  macros       19 of 19 items passed, 1482 s
    PASS  gatesim      24 of 24 items passed, 1645 s
    PASS  electrical   13 of 13 items passed, 1785 s
    PASS  parasitics   3 of 3 items passed, 1789 s
    PASS  slack        36 of 36 items passed, 1798 s
    PASS  corners      11 of 11 items passed, 1800 s
    PASS  power        4 of 4 items passed, 2105 s
    PASS  drc          3 of 3 items passed, 2176 s
    PASS  ir           2 of 2 items passed, 2594 s
    PASS  exceptions   3 of 3 items passed, 3799 s
    PASS  constrained  19 of 19 items passed, 3800 s
    PASS  clocks       13 of 13 items passed, 3800 s
    PASS  sdc          24 of 24 items passed, 3802 s
    PASS  routing      6 of 6 items passed, 4195 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mocoa_rsb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1320 to 1321 flops, 4 inverting, in build/flow/6_final.odb
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis build/flow/synth/mocoa_rsb.v (fail_data 64 unknown bits, ring_out_data 0 unknown bits at the end); 6_final build/flow/6_final.odb (fail_data 64 unknown bits, ring_out_data 0 unknown bits at the end)
    clock-tree: PASS core skew 77.4/66.1/64.4 ps, core insertion 315.5/245.8/211.3 ps, ring skew 29.4/23.0/20.1 ps, macro clock pins at least 10.5/8.4/4.3 ps before the mean register at SS/TT/FF (limits 80, 350 at SS, 80); build/flow/6_final.odb, parasitics build/signoff/full/parasitics/FF.spef; build/signoff/full/parasitics/SS.spef
    slvt-share: PASS SLVT 2393 of 78766 standard cells, 3.0% (limit 25%; R 74065, L 2308, SL 2393; 0 tap, fill and decap cells not counted) in build/flow/6_final.odb
    hold-budget: PASS 3635 hold buffers, 252.0 um2, 1.84% of 13682 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.53/0.55/0.94%; TT hold slack func 16.5 ps, shift 16.5 ps; build/flow/6_final.odb, parasitics build/signoff/full/parasitics/TT.spef, clocks propagated
    own checks: 5 passed, 0 failed
    view-readback: PASS 6 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports; worst func ss +1.1 (fail_data[63] late); func tt +1.1 (fail_valid late); func ff +1.0 (fail_valid late); shift ss +0.6 (ring_out_data[12] late); shift tt -0.4 (fail_data[46] early); shift ff -0.4 (fail_data[46] early); build/flow/view

Sign-off's figures against the flow's: setup at func SS reads +58.1 ps in
sign-off and +27.0 ps on the flow's own extraction after the last ECO round,
whose worst path runs from ``u_write_path.issue_index[1]`` to
``u_write_path.bus_data[166]``. Hold at FF reads +4.1 ps in sign-off and
+10.1 ps in the flow. The clock tree check on sign-off's SPEF reads a core
skew of 77.4 ps at SS, against 72.2 ps on the flow's extraction.

==============================  =====================  =====================
Figure                          route-40 (22bb61d)     route-41 (b012048)
==============================  =====================  =====================
Verdict                         SIGNOFF OPEN (``rtl``  SIGNOFF PASS, 29
                                on its tool row)       passed
Own checks                      4 of 5 (clock tree)    5 of 5
Views' read-back                0 of 6 pairs, worst    6 of 6 pairs, worst
                                14.5 ps                1.1 ps
Macro clock pins, least lead    -5.6 / -13.4 / -18.8   10.5 / 8.4 / 4.3 ps
at SS / TT / FF                 ps
Core skew at SS / TT / FF       74.0 / 66.4 / 62.1 ps  77.4 / 66.1 / 64.4 ps
Setup, func SS                  +46.0 ps               +58.1 ps
Hold, SS / TT / FF              +28.3 / +19.0 / +6.9   +28.2 / +16.5 / +4.1
                                ps                     ps
Hold buffers                    2.01%, 3,648 cells     1.84%, 3,635 cells
Standard-cell area              13,685 um2             13,682 um2
Power at TT                     57.2 mW                56.97 mW
Mutants, all / control          28 of 30 / 17 of 20    28 of 30 / 19 of 20
==============================  =====================  =====================

Not done or not settled:

- The flow is not repeatable exactly from the ECO on, so a rerun of commit
  b012048 from an empty folder may not give route-41's figures.
- The first ECO round prices a moved feed's Vt twins on the old feed's edge;
  the feed stage corrects an overshoot to the early side only, and a move
  that lands late is left to the clock tree check.
- Sign-off leaves mutants 17 and 30 alive (mutant 93 is case C20 of
  *Mocoa-RSB design review*).
- The standard-cell area target of release 1.3 (under 13,011 um2) is missed,
  and stands in ``signoff/pending``.
