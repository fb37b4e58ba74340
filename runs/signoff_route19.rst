Sign-off of route-19 from a clean checkout
==========================================

We cloned commit 8afe98a into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt every stage
from synthesis to GDS (32 minutes with 8 threads, the first 15 beside another
tree-stage run), the hand-off views and the routed picture, ran the sign-off
command in both modes (about 75 minutes), the five own checks and the
read-back of the views. The call took about 113 minutes. The placed and
tree-stage databases equal those of the working build (``3_place.def`` and
``4_cts.def`` have the same SHA-256). The flow changes behind the run are in
run record *One clock mux per clock, macro clocks after routing, ECO slew*.

Verdict
-------

::

    SIGNOFF FAIL mocoa_rsb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 4 passed, 1 failed

Slack failed on hold at FF, in both modes, on three endpoints::

    fail hold/func/FF: -0.006713 ns (at least 0), g_bank[6].u_bank.row[137]$_DFF_P_/QN to g_bank[6].u_bank.u_high.u_macro/wd_in[9]; 3 of 42107 endpoints miss, by 0.01271 ns in all

The launching register is clocked at 158.0 ps and the macro at 200.9 ps, and
the macro's view asks for 50 ps of hold. The own clock tree check failed on
core skew (86.1 ps at SS against 80) and on the shadow macros of banks 4 to
7, which are clocked after the mean register at TT or FF. Electrical passed
13 of 13 items: every switching port has a buffer, ``ring_clk`` included.
The misses stand in ``signoff/pending``.

Lines from the report
---------------------

::

    pass setup/func/SS 0.038977 ns (at least 0), ...
    pass port_skew/func/SS/core_clk 0.036707 ns (at most 0.0625), u_tap.aw_addr[23]$_DFF_P_/CLK at 0.3164, mean 0.2797; 0 of 757 port registers over
    pass slew/func/TT 36.707 ps (at most 60), 0 of 19403 pins over   (clocks)
    pass slew/func/SS 0 pins over; worst rebuffer16224/A 0.2794 ns (at most 0.32)   (electrical)
    pass port_buffers 0 ports meet logic with no buffer or pad between
    pass rules 0 violations                (routing)
    pass opens 0 of 81300 signal nets open
    pass shorts 0 shorts                   (lvs)
    pass deck ran 258 rules                (drc)
    pass drop/VDD 1.6211 % (at most 3), 11.3 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass drop/VSS 1.5299 % (at most 3), 10.7 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass total 99.24 mW on the run test=workload,seed=1, mode func, corner TT

Bench, coverage and mutants passed as before: 17 of 17 bench items, 100% of
lines and 99.5% of branches, 29 of 30 mutants and 19 of 20 control mutants.

Own checks and views
--------------------

::

    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1212 to 1213 flops, 10 inverting
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis and 6_final
    clock-tree: FAIL core skew 86.1/69.2/62.8 ps, core insertion 325.3/248.6/210.9 ps, ring skew 37.7/29.0/24.8 ps, macro clock pins at least 1.4/-9.0/-14.1 ps before the mean register at SS/TT/FF
    slvt-share: PASS SLVT 1983 of 77503 standard cells, 2.6% (limit 25%)
    hold-budget: PASS 8665 hold buffers, 565.0 um2, 4.43% of 12759 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.62/0.75/1.20%; TT hold slack func 17.6 ps, shift 11.8 ps
    view-readback: PASS 6 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports; worst func ss +3.0 (fail_data[62] late)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15
     - route-19
   * - Sign-off verdict
     - FAIL (port buffer of ``ring_clk``)
     - FAIL (hold at FF)
   * - Setup, func SS (ps)
     - +49.7
     - +39.0
   * - Hold SS / TT / FF (ps)
     - +30.1 / +18.3 / +9.9
     - +23.8 / +17.6 / -6.7
   * - Core skew SS (ps), own check
     - 73.7
     - 86.1
   * - Core insertion SS (ps)
     - 281.8
     - 325.3
   * - Port registers from the mean, SS (ps)
     - 22.5
     - 36.7
   * - Shadow ``wd_in`` pins on HB cells
     - 1,546
     - 1,153
   * - Hold buffers, share of cell area
     - 3.61%
     - 4.43%
   * - SLVT share
     - 3.1%
     - 2.6%
   * - Power at TT (mW)
     - 99.0
     - 99.2
   * - Static drop VDD / VSS
     - 1.62% / 1.53%
     - 1.62% / 1.53%

Run route-20 put route-19's routed database through the ECO with 10 ps of
hold in hand (commit c7b939a). Sign-off of slack alone passed there, with hold
+12.3 ps at FF, but the block was not signed off from a clean checkout of it.
