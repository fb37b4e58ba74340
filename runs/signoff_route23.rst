Sign-off of route-23 from a clean checkout
==========================================

We cloned commit 9104c4f into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt every stage
from synthesis to GDS (45 minutes with 8 threads, beside a CI run and the end
of route-22 on the working build), the hand-off views and the routed picture,
ran the sign-off command in both modes, the five own checks and the read-back
of the views. The call took 122 minutes. The placed, tree-stage and ECO
databases equal those of route-22 on the working build (``3_place.def``,
``4_cts.def`` and ``5_eco.def`` have the same SHA-256). The flow changes
behind the run are in run record *Clock gates up the tree, macro feeds judged
at FF*.

Verdict
-------

::

    SIGNOFF PASS mocoa_rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 4 passed, 1 failed

The sign-off command passes every check. The own clock tree check fails on
core skew, 82.2 ps at SS against 80::

    clock-tree: FAIL core skew 82.2/65.1/58.8 ps, core insertion 314.7/239.8/203.0 ps, ring skew 17.5/13.6/12.2 ps, macro clock pins at least 4.2/3.4/3.1 ps before the mean register at SS/TT/FF (limits 80, 350 at SS, 80)
      SS core_clk: 19105 sinks, insertion 232.6 to 314.7 ps, skew 82.2 ps (earliest u_write_table.u_strobe.u_macro/wclk, latest u_tap.w_data[109]$_DFF_P_/CLK)

The same layout read 76.4 ps with the flow's own extraction (route-22). With
sign-off's, ``u_tap.w_data[109]`` comes 8.1 ps later and the mean only 1.6
ps later. The tap's 256 write-data registers, all behind one gate, spread
from 1.7 to 37.0 ps after the mean. The placer put that gate 72 um from the
centroid of its registers, which leaves long wires in the tree below it (85 um
from the gate's buffer to one leaf in route-21). The miss stands in
``signoff/pending``. Every macro clock pin is ahead of the mean register at
every corner, so C12 is closed.

Sign-off records a figure ``clock_skew_ns`` of 103.9 ps, which no limit of its
judges. We have not traced which mode and clock it comes from. With the
timer's own ``report_clock_latency`` on the same SPEF, core skew in func at SS
reads 79.0 ps without derates and 106.6 ps with the 5% derates, over register
clock pins only (the macros' write clocks are not among them).

Lines from the report
---------------------

::

    pass setup/func/SS 0.095878 ns, hold 0.012546 ns (worst, FF)   (figures)
    pass port_skew/func/SS/core_clk 0.037843 ns (at most 0.0625), u_tap.w_data[109]$_DFF_P_/CLK at 0.3078, mean 0.27; 0 of 757 port registers over
    pass slew/func/TT 49.833 ps (at most 60), u_write_path.g_skid[0].data[139]$_DFF_P_/CLK; 0 of 19403 pins over   (clocks)
    pass slew/func/SS 0 pins over; worst rebuffer2001/A 0.2742 ns (at most 0.32)   (electrical)
    pass port_buffers 0 ports meet logic with no buffer or pad between
    pass rules 0 violations                (routing)
    pass opens 0 of 81442 signal nets open
    pass shorts 0 shorts                   (lvs)
    pass deck ran 258 rules                (drc)
    pass drop/VDD 1.6204 % (at most 3), 11.3 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass drop/VSS 1.5287 % (at most 3), 10.7 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass total 99.28 mW on the run test=workload,seed=1, mode func, corner TT

Hold per corner from the same run: +32.3 ps at SS, +21.3 ps at TT and +12.5
ps at FF. Bench, coverage and mutants passed as before: 17 of 17 bench items,
100% of lines and 99.5% of branches, 29 of 30 mutants and 19 of 20 control
mutants.

Own checks and views
--------------------

::

    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1212 to 1213 flops, 10 inverting
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis and 6_final
    clock-tree: FAIL core skew 82.2/65.1/58.8 ps, core insertion 314.7/239.8/203.0 ps, ring skew 17.5/13.6/12.2 ps, macro clock pins at least 4.2/3.4/3.1 ps before the mean register at SS/TT/FF
    slvt-share: PASS SLVT 2612 of 77645 standard cells, 3.4% (limit 25%)
    hold-budget: PASS 8587 hold buffers, 567.0 um2, 4.45% of 12738 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.56/0.65/1.13%; TT hold slack func 21.3 ps, shift 21.3 ps
    view-readback: PASS 6 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports; worst func ss +1.1 (fail_data[60] late); shift ff -1.3 (axi_bid[1] hold)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15
     - route-19
     - route-23
   * - Sign-off verdict
     - FAIL (port buffer of ``ring_clk``)
     - FAIL (hold at FF)
     - PASS
   * - Setup, func SS (ps)
     - +49.7
     - +39.0
     - +95.9
   * - Hold SS / TT / FF (ps)
     - +30.1 / +18.3 / +9.9
     - +23.8 / +17.6 / -6.7
     - +32.3 / +21.3 / +12.5
   * - Core skew SS (ps), own check
     - 73.7
     - 86.1
     - 82.2
   * - Core insertion SS (ps)
     - 281.8
     - 325.3
     - 314.7
   * - Least macro lead SS / TT / FF (ps)
     - -25.1 / -17.0 / -12.5
     - 1.4 / -9.0 / -14.1
     - 4.2 / 3.4 / 3.1
   * - Port registers from the mean, SS (ps)
     - 22.5
     - 36.7
     - 37.8
   * - Shadow ``wd_in`` pins on HB cells
     - 1,546
     - 1,153
     - 1,295
   * - Hold buffers, share of cell area
     - 3.61%
     - 4.43%
     - 4.45%
   * - SLVT share
     - 3.1%
     - 2.6%
     - 3.4%
   * - Power at TT (mW)
     - 99.0
     - 99.2
     - 99.3
   * - Static drop VDD / VSS
     - 1.62% / 1.53%
     - 1.62% / 1.53%
     - 1.62% / 1.53%

The count of shadow ``wd_in`` pins on HB cells was read from route-22's final
database, which equals route-23's.

Next
----

The tail is one gated group. Two changes at the tree stage were tried after
this run and stopped (run record *Clock gates up the tree, macro feeds judged
at FF*): a driver of their own for far leaves below the gates (tree-8) and the
large gates moved to their registers' centroid (route-24). Neither beat
route-22 once judged on a routed database.
