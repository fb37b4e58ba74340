Sign-off of release 1.2, route-35
=================================

We cloned commit 73ef531 into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It built release 1.1
from the frozen sources, laid the ECO into it (run record *Release 1.2 as a
functional ECO*, eco-9), wrote the views and the picture, and ran the
sign-off command with ``signoff/mocoa_rsb_eco.toml``, the five own checks and
the views' read-back on the ECO's database. The call took 106 minutes
with 8 threads and ended with exit status 0. This is run route-35.

Commit 73ef531 differs from 2320e77, the commit of route-33, in
``signoff/pending``, which is now empty (run record *Sign-off of release 1.2
with the ECO's own clock leaves (route-33)*), and in records and documents
that no stage reads. Route-34, a clean run of the same commit, was stopped
after the sign-off's mutants check could not start its bench (run record
*Sign-off of release 1.2, route-34*). The start database's
``6_final.def`` has the SHA-256
63ba35e4e47bdbdb1bdbe4c70366f92a9e40572e019a0b58b95732c0f8e01b44, as release
1.1's. The ECO's ``5_patch.def``, ``5_eco.def`` and ``6_final.def`` are
byte-equal to those of route-33 and of eco-9 on the working build.

Verdict
-------

::

    SIGNOFF PASS mocoa_rsb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    own checks: 5 passed, 0 failed
    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1212 to 1343 flops, 7 inverting
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis and 6_final
    clock-tree: PASS core skew 66.5/56.9/54.2 ps, core insertion 310.7/238.4/201.3 ps, ring skew 17.4/13.5/12.1 ps,
      macro clock pins at least 2.7/2.5/2.6 ps before the mean register at SS/TT/FF (limits 80, 350 at SS, 80)
    slvt-share: PASS SLVT 2717 of 80073 standard cells, 3.4%
    hold-budget: PASS 8645 hold buffers, 570.3 um2, 4.38% of 13011 um2 of standard cells (limit 10%),
      needed at SS/TT/FF 0.48/0.57/1.13%; TT hold slack func 21.1 ps, shift 21.1 ps
    view-readback: PASS 6 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports; worst func ss +1.7 (fail_data[60] late)

Release 1.2 is signed off: the sign-off command passed every check with
``frozen`` judged (ports, pins, pin order, outline and placement of release
1.1 unchanged but for the 1,784 listed cells, and no listed name that matches
no change), nothing stands in ``signoff/pending``, and the five own checks
and the views' read-back pass. Every figure of the sign-off's report equals
route-33's but the run times, and its picture is byte-equal.

Figures
-------

=====================================  ==================================  =====================
Figure                                 route-35 (release 1.2)              route-30 (release 1.1)
=====================================  ==================================  =====================
Setup, func SS / shift SS              +30.8 / +864.3 ps                   +95.9 / +884.0 ps
Worst setup path                       ``w_slot[0]`` to a skid gate's      ``complete_count``
                                       enable                              to ``list_head``
Hold, SS / TT / FF                     +32.0 / +21.1 / +12.4 ps            +32.3 / +21.3 / +12.5 ps
Port registers from their mean         22.9 ps (limit 62.5)                23.1 ps
Clock slew at TT                       49.988 ps (limit 60)                49.8 ps
Core skew / insertion at SS            66.5 / 310.7 ps                     66.6 / 305.8 ps
Hold buffers                           8,645, 4.38%; needed 0.48 / 0.57 /  8,599, 4.46%; needed
                                       1.13% at SS / TT / FF               0.50 / 0.59 / 1.12%
SLVT share                             3.4%                                3.4%
Static drop VDD / VSS                  1.62% / 1.53%                       1.62% / 1.53%
Power at TT, workload                  99.40 mW                            99.27 mW
Synthesized cells                      54,383                              53,507
Standard cell area                     13,011 um2                          12,738 um2
Routing, DRC, LVS                      0 violations, 0 of 83,887 open,     0 markers
                                       258 rules ran, 0 shorts
Frozen: ports, pins, outline,          0 changes
placement
cells_added / removed / resized        4,193 / 1,777 / 8 / 7
/ moved
nets_rerouted                          10,022
Scan chains                            16 of 1,212 to 1,343 flops          16 of 1,212 to 1,213
View read-back, worst                  1.7 ps (func SS)                    2.6 ps
``clock_skew_ns``                      94.4 ps                             94.2 ps
=====================================  ==================================  =====================

The hold buffers fell by 24 cells against route-32 and, as a share of the
cell area, from release 1.1's 4.46% to 4.38%, while the share that hold needs
at FF rose from 1.12% to 1.13%: the surplus of placed over needed buffers
fell from 3.34 to 3.25 points. Setup at SS is 8.8 ps less than route-32's
+39.6 ps, on the same path, from ``w_slot[0]`` to the enable of a skid
entry's clock gate.

Sign-off's ``clock_skew_ns`` is the spread of ``scan_clk`` in ``shift`` at
SS over the ring and core trees together. In route-35 its sink table runs
from ``u_config_sync.unsupported_count_ring[23]`` at 248.9 ps to
``g_bank[5].u_bank.row[202]`` at 343.3 ps, the same two sinks that a clean
run of 5aead06 (release 1.1) gave. In ``func`` at SS the same table reads
52.3 ps on ``core_clk`` and 5.3 ps on ``ring_clk``. No limit of the
specification judges it: the requirements give no skew for scan shift,
whose hold is met (+32.0 / +21.1 / +12.4 ps at SS / TT / FF).

Not checked
-----------

Macro timing, power and drop rest on the macros' typical-only views, and
are estimates. The sign-off command does not trace the scan chains; the own
scan shift check shifts a pattern through each of the 16.
