Sign-off of release 1.3, route-40
=================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 22bb61d,
beside the locked limits, with the stage databases of route-40, whose flow,
constraints and RTL equal that commit's (run record *Three RTL repairs in one
layout*). Make found every stage's key unchanged and ran only the picture, the
sign-off command, the own checks and the views' read-back. Excerpts of the
output::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 122 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 221 s
    OPEN  rtl          0 of 1 items passed, 235 s
    PASS  bench        17 of 17 items passed, 237 s
    PASS  crossings    9 of 9 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  frozen       4 of 4 items passed, 488 s
    PASS  lvs          7 of 7 items passed, 952 s
    PASS  grid         7 of 7 items passed, 1059 s
    PASS  electrical   13 of 13 items passed, 1684 s
    PASS  parasitics   3 of 3 items passed, 1690 s
    PASS  slack        36 of 36 items passed, 1698 s
    PASS  corners      11 of 11 items passed, 1698 s
    PASS  gatesim      24 of 24 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 2187 s
    PASS  power        4 of 4 items passed, 2189 s
    PASS  macros       19 of 19 items passed, 2198 s
    PASS  ir           2 of 2 items passed, 2640 s
    PASS  exceptions   3 of 3 items passed, 3499 s
    PASS  constrained  19 of 19 items passed, 3500 s
    PASS  clocks       13 of 13 items passed, 3500 s
    PASS  sdc          24 of 24 items passed, 3501 s
    PASS  routing      6 of 6 items passed, 4166 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mocoa_rsb (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1320 to 1321 flops, 4 inverting, in build/flow/6_final.odb
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis build/flow/synth/mocoa_rsb.v (fail_data 64 unknown bits, ring_out_data 0 unknown bits at the end); 6_final build/flow/6_final.odb (fail_data 64 unknown bits, ring_out_data 0 unknown bits at the end)
      fails: g_bank[5].u_bank.u_high.u_macro/clk trails the mean core_clk register by 5.6 ps at SS
    clock-tree: FAIL core skew 74.0/66.4/62.1 ps, core insertion 321.6/249.1/210.7 ps, ring skew 31.1/24.5/21.6 ps, macro clock pins at least -5.6/-13.4/-18.8 ps before the mean register at SS/TT/FF (limits 80, 350 at SS, 80); build/flow/6_final.odb, parasitics build/signoff/full/parasitics/FF.spef; bui
    slvt-share: PASS SLVT 2196 of 79810 standard cells, 2.8% (limit 25%; R 75744, L 1870, SL 2196; 0 tap, fill and decap cells not counted) in build/flow/6_final.odb
    hold-budget: PASS 3648 hold buffers, 274.6 um2, 2.01% of 13685 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.38/0.49/0.94%; TT hold slack func 18.9 ps, shift 18.9 ps; build/flow/6_final.odb, parasitics build/signoff/full/parasitics/TT.spef, clocks propagated
    own checks: 4 passed, 1 failed
      fails: func ss axi_wlast setup differs view 199.4 flat 185.0 diff +14.5 limit 5.5
      fails: func ss axi_wlast hold differs view -22.4 flat -9.3 diff -13.1 limit 5.0
    view-readback: FAIL 0 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports; off: func ss, func tt, func ff, shift ss, shift tt, shift ff; worst func ss +14.5 (axi_wlast setup); func tt +14.7 (axi_wlast setup); func ff +11.2 (axi_wlast setup); shift ss +15.3 (axi_wlast setup); shi

The verdict is SIGNOFF OPEN: ``rtl`` fails on its ``tool:`` row in
``signoff/pending`` and nothing else fails. The clock tree check and the
views' read-back fail, so release 1.3 is not signed off. Both, the hold-buffer
share and the standard-cell area stand in ``signoff/pending`` with their
figures.
