Sign-off of route-15 from a clean checkout
==========================================

We cloned commit a397cd8 into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. That rebuilt every
stage from synthesis to GDS and the hand-off views, ran the sign-off command
on the routed GDS in both modes, and then the five own checks. The whole call
took 103.6 minutes: 19.5 to the GDS with 8 threads, 3 more for the views, 80
for the sign-off command (its routing check alone took 4,799 s) and about one
for the own checks. The databases of the clean build
equal those of the working build stage by stage (``3_place.def`` to
``5_eco.def`` have the same SHA-256), so the flow repeats exactly.

Verdict
-------

::

    SIGNOFF FAIL mocoa_rsb (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 5 passed, 0 failed

The run still read the list of open items written for route-4. Five of the six
failed checks failed only because a row of that list had nothing left under
it (``nothing fails under the pending row ...: remove the row``), and the
record check because ``--record`` wrote ``runs/signoff.csv`` afresh. Those rows
are gone now. One item failed on its own:

::

    fail port_buffers 1 ports meet logic with no buffer or pad between: ring_clk

The clock tree builder had made eleven copies of the ring clock mux, each
with ``ring_clk`` on its A1 pin (the tree builder's log, excerpt in
``tools/log_excerpts.rst``, section *Sign-off of route-15 from a clean
checkout*). It stands in ``signoff/pending``. With the cleaned list,
``signoff run --only electrical`` on the same build reads the check as open::

    OPEN  electrical   12 of 13 items passed, 1074 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_clk [open: ...]

Run route-16 barred the copies, but its routing was worse, so the change was
not kept (run record *Bank channels, test-pin slew and the clock mux*).

Lines from the report
---------------------

::

    pass setup/func/SS 0.049653 ns (at least 0), u_write_table.complete_count[12][1]$_DFF_P_/QN to u_write_table.list_head[7][3]$_DFFE_PP_/D
    pass hold/func/FF 0.009875 ns (at least 0)
    pass slew/func/SS 0 pins over; worst load_slew22164/A 0.2796 ns (at most 0.32)
    pass port_skew/func/SS/core_clk 0.022534 ns (at most 0.0625), ... 0 of 756 port registers over
    pass rules 0 violations            (routing)
    pass opens 0 of 79810 signal nets open
    pass shorts 0 shorts                (lvs)
    pass deck ran 258 rules             (drc, 0 markers beyond the rules that stock blocks break)
    pass drop/VDD 1.6227 % (at most 3), 11.4 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass drop/VSS 1.5303 % (at most 3), 10.7 mV at u_read_tracker.u_store.u_macro (65.632, 201.84)
    pass lines 100 % (at least 90), 955 of 955 covered
    pass branches 99.454 % (at least 90), 364 of 366 covered
    pass all 96.667 % (at least 85), 29 of 30 caught
    pass control 95 % (at least 70), 19 of 20 caught

Own checks
----------

::

    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1212 to 1213 flops, 10 inverting
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis and 6_final
    clock-tree: PASS core skew 73.7/64.9/61.0 ps, core insertion 281.8/220.2/188.4 ps, ring skew 36.8/24.9/18.3 ps at SS/TT/FF
    slvt-share: PASS SLVT 2328 of 76025 standard cells, 3.1% (limit 25%)
    hold-budget: PASS 6957 hold buffers, 455.8 um2, 3.61% of 12638 um2 of standard cells (limit 10%), needed at SS/TT/FF 0.44/0.52/1.12%; TT hold slack func 18.3 ps, shift 18.3 ps

Hand-off views
--------------

``make views`` wrote, from ``6_final.odb``, one session a corner, with the
constraints less their ``set_driving_cell`` lines:

================================  ============================================
View                              Content
================================  ============================================
``mocoa_rsb.lef``                 Abstract, 383.292 x 239.76 um box, 848 pins,
                                  the L as one polygon obstruction on each
                                  layer up to M7
``mocoa_rsb_{func,shift}_*.lib``  Timing models at SS, TT and FF. The first
                                  table entry of ``fail_valid``'s rise is
                                  376.8, 277.6 and 224.2 ps, so each corner
                                  keeps its own clock-to-output.
``mocoa_rsb_{ss,tt,ff}.spef``     Parasitics from the router's extraction
``mocoa_rsb.v``                   Netlist of the final database
``mocoa_rsb_{func,shift}.sdc``    The constraints of each mode
================================  ============================================

The GDS is ``build/flow/6_final.gds``. The views were written but not read
back by a top level, since none exists yet.

Not checked
-----------

The macro timing and power rest on the macros' typical-only views, derated
10%, and are estimates. ASAP7 has no LVS deck, so LVS traced the GDS's metal to
the cells' pins and extracted no devices.
