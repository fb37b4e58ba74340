Sign-off of route-30 from a clean checkout
==========================================

We cloned commit c4d3ed4 into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt every stage
from synthesis to GDS, the hand-off views and the routed picture, ran the
sign-off command in both modes, the five own checks and the read-back of the
views. The call took 97.8 minutes with 8 threads and ended with exit status 0.
The tree-stage, routed, ECO and final DEFs (``4_cts``, ``5_route``,
``5_eco``, ``6_final``) have the same SHA-256 as those of route-29 on the
working build, and the stages up to routing equal route-23's. The change
behind the run is the ECO's Vt step of run record *Clock gates and macro feeds
in another Vt, in the ECO*.

Verdict
-------

::

    SIGNOFF PASS mocoa_rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 5 passed, 0 failed

Own checks and views
--------------------

::

    scan-shift: PASS 16 chains of 1212 to 1213 flops shift their pattern out after exactly their length
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis and 6_final
    clock-tree: PASS core skew 66.6/57.2/52.1 ps, core insertion 305.8/236.2/199.1 ps, ring skew 17.5/13.6/12.2 ps, macro clock pins at least 1.8/1.8/2.1 ps before the mean register at SS/TT/FF
      SS core_clk: earliest g_bank[3].data_load 239.2 ps, latest g_bank[5].row[202] 305.8 ps, mean 277.0 ps
    slvt-share: PASS SLVT 2612 of 77657 standard cells, 3.4% (RVT 71033, LVT 4012)
    hold-budget: PASS 8599 hold buffers, 567.7 um2, 4.46% of 12738.5 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.50/0.59/1.12%; TT hold slack func 21.3 ps, shift 21.3 ps
    view-readback: PASS 6 of 6 mode and corner pairs; worst func ss +2.3 (fail_data[60] late), tt +2.6, ff +2.4 (fail_valid late); shift ss -1.0, tt +1.2, ff -1.3 (axi_bid[1])

The lines above are those of route-30's log, shortened. That log stood on a
build folder that the machine lost before this record was written.

Route-31 repeated the same call on a fresh clone of c4d3ed4 on the next day
(56 minutes, 8 threads, beside a CI run). It printed the same verdict and the
same own-check lines, and its ``--record`` output equals route-30's
``runs/signoff.csv`` byte for byte. The report lines and the models' arcs
below are route-31's.

Lines from the report (route-31)
--------------------------------

::

    pass setup/func/SS 0.095921 ns (at least 0), u_write_table.complete_count[12][1]$_DFF_P_/QN to u_write_table.list_head[2][5]$_DFFE_PP_/D
    pass hold/func/SS 0.032271 ns, hold/func/TT 0.021255 ns, hold/func/FF 0.012546 ns (shift the same)
    pass port_skew/func/SS/core_clk 0.023132 ns (at most 0.0625), u_tap.w_valid$_DFF_P_/CLK at 0.2461, mean 0.2693; 0 of 757 port registers over
    pass slew/func/TT 49.849 ps (at most 60), u_write_path.g_skid[0].data[139]$_DFF_P_/CLK; 0 of 19403 pins over
    pass slew/func/SS 0 pins over; worst rebuffer2001/A 0.2742 ns (at most 0.32)
    pass port_buffers 0 ports meet logic with no buffer or pad between
    pass rules 0 violations                (routing)
    pass opens 0 of 81454 signal nets open
    pass shorts 0 shorts                   (lvs)
    pass deck ran 258 rules                (drc)
    pass drop/VDD 1.6203 % (at most 3), 11.3 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass drop/VSS 1.5286 % (at most 3), 10.7 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass total 99.27 mW on the run test=workload,seed=1, mode func, corner TT

The func models' clock-tree-path arcs on ``core_clk`` (rise, first slew
index), minimum and maximum: 201.2 and 262.5 ps at SS, 156.6 and 209.3 ps at
TT, 133.1 and 182.0 ps at FF (route-23: 190.9 and 263.6, 149.8 and 210.3,
126.6 and 182.6).

Figures from the sign-off report
--------------------------------

- Setup +95.9 ps in func at SS, +884.0 ps in shift; TNS 0.
- Hold +32.3 / +21.3 / +12.5 ps at SS / TT / FF; shift at TT +21.3 ps.
- Port registers at most 23.1 ps from their mean arrival in func at SS
  (``u_tap.w_valid``; 21.2 at TT, 21.3 at FF) against 62.5; route-23 read
  37.8. Mean arrival at the port registers 269.3 / 204.1 / 170.2 ps at SS /
  TT / FF; the ring's 95.8 ps at SS.
- Clock slew 49.8 ps at TT against 60; worst data slew ``rebuffer2001/A``
  274.2 ps at SS against 320.
- Routing 0 violations, 0 of 81,454 signal nets open; LVS 0 shorts; DRC deck
  of 258 rules, 0 markers.
- Static drop 1.6203% VDD and 1.5286% VSS (11.3 and 10.7 mV, at the read
  tracker macro); power 99.27 mW at TT, of which the macros 81.96 mW
  (estimate).
- Die 91,898.1 um2; 53,507 synthesized cells; 77,657 placed standard cells,
  12,738.5 um2.
- Bench 17 of 17; lines 100%, branches 99.45%; mutants 29 of 30 and 19 of 20.
- Sign-off records a figure ``clock_skew_ns`` of 94.2 ps (route-23: 103.9),
  which no limit of its judges. We have not traced which mode and clock it
  comes from.

Shadow ``wd_in`` pins on HB cells: 1,303 of 2,048 (read from route-29's final
database, which equals route-30's; route-23 1,295).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-19
     - route-23
     - route-30
   * - Sign-off verdict
     - FAIL (hold at FF)
     - PASS
     - PASS
   * - Own checks
     - 
     - 4 of 5 (clock tree)
     - 5 of 5
   * - Setup, func SS (ps)
     - +39.0
     - +95.9
     - +95.9
   * - Hold SS / TT / FF (ps)
     - +23.8 / +17.6 / -6.7
     - +32.3 / +21.3 / +12.5
     - +32.3 / +21.3 / +12.5
   * - Core skew SS / TT / FF (ps), own check
     - 86.1
     - 82.2 / 65.1 / 58.8
     - 66.6 / 57.2 / 52.1
   * - Core insertion SS (ps)
     - 325.3
     - 314.7
     - 305.8
   * - Least macro lead SS / TT / FF (ps)
     - 1.4 / -9.0 / -14.1
     - 4.2 / 3.4 / 3.1
     - 1.8 / 1.8 / 2.1
   * - Port registers from the mean, SS (ps)
     - 36.7
     - 37.8
     - 23.1
   * - Hold buffers, share of cell area
     - 4.43%
     - 4.45%
     - 4.46%
   * - SLVT share
     - 2.6%
     - 3.4%
     - 3.4%
   * - Power at TT (mW)
     - 99.2
     - 99.3
     - 99.3
   * - Static drop VDD / VSS
     - 1.62% / 1.53%
     - 1.62% / 1.53%
     - 1.62% / 1.53%
