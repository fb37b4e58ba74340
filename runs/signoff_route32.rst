Sign-off of release 1.2 from a clean checkout
=============================================

We cloned commit 67e8605 into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It built release 1.1
from the frozen sources, laid the ECO into it (run record *Release 1.2 as a
functional ECO*), wrote the views and the picture, and ran the sign-off
command with ``signoff/mocoa_rsb_eco.toml``, the five own checks and the
views' read-back on the ECO's database. The call took 131 minutes with 8
threads and ended with exit status 2. This is run route-32.

The start database's ``6_final.def`` has the SHA-256
63ba35e4e47bdbdb1bdbe4c70366f92a9e40572e019a0b58b95732c0f8e01b44, as release
1.1's. The ECO's ``5_patch.def`` and ``5_eco.def`` are byte-equal to those of
run eco-7 on the working build, so the ECO repeats.

Verdict
-------

::

    SIGNOFF FAIL mocoa_rsb_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 70.002 ps (at most 60), u_write_path.protocol_address[10]$_DFF_P_/CLK; 129 of 19624 pins over
            fail slew/shift/TT: 70.002 ps (at most 60), u_write_path.protocol_address[10]$_DFF_P_/CLK; 129 of 19624 pins over
    own checks: 4 passed, 1 failed
    clock-tree: FAIL core skew 81.2/67.4/61.5 ps, core insertion 321.8/247.3/209.3 ps, ring skew 17.5/13.6/12.2 ps,
      macro clock pins at least 2.6/2.4/2.6 ps before the mean register at SS/TT/FF (limits 80, 350 at SS, 80)
      SS core_clk: 19326 sinks, insertion 240.5 to 321.8 ps, skew 81.2 ps (earliest g_bank[3].u_bank.data_load$_DFF_P_/CLK,
      latest u_write_path.protocol_address[10]$_DFF_P_/CLK)
    scan-shift: PASS every chain shifts its pattern out after exactly its length; 16 chains of 1212 to 1343 flops, 7 inverting
    reset-x: PASS throttle, fail_valid, ring_out_valid and scan_out known after reset in synthesis and 6_final
    slvt-share: PASS SLVT 2714 of 80096 standard cells, 3.4%
    hold-budget: PASS 8669 hold buffers, 571.9 um2, 4.39% of 13012 um2 of standard cells (limit 10%),
      needed at SS/TT/FF 0.49/0.58/1.08%; TT hold slack func 21.4 ps, shift 21.4 ps
    view-readback: PASS 6 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports; worst func tt +2.9 (fail_data[60] late)

Release 1.2 is not signed off. Every other check passes, among them
``frozen`` (ports, pins, pin order, outline and placement unchanged but for
the listed cells), ``equiv`` against the new synthesis and ``rtl`` against the
patched RTL.

Cause
-----

Both misses come from the clocks of the ECO's new registers. The patch hangs
each new register on the existing leaf net of its clock's tree whose
registers lie closest. The 22 registers of the W burst record and
``w_count`` went onto leaves of the core root, up to 25.9 um from the nearest
register already there, and the queue entries' new fields onto their clock
gates' outputs. Those leaves now drive more load over longer wires: 129
clock pins see more than 60 ps of slew at TT, and the record registers are
the latest core sinks, 321.8 ps at SS against the earliest 240.5 ps. The
flow's ECO round repairs data slew, not clock nets.

The next step, not run: a leaf buffer of its own for the new registers of
each leaf, driven from the net that feeds the leaf's buffer, so that the old
leaf keeps its load and the new registers arrive with their neighbours.

Figures
-------

=====================================  ==================================  =====================
Figure                                 route-32 (release 1.2)              route-30 (release 1.1)
=====================================  ==================================  =====================
Setup, func SS / shift SS              +39.6 / +868.8 ps                   +95.9 / +884.0 ps
Worst setup path                       ``w_slot[0]`` to a skid gate's      ``complete_count``
                                       enable                              to ``list_head``
Hold, SS / TT / FF                     +32.3 / +21.4 / +12.7 ps            +32.3 / +21.3 / +12.5 ps
Port registers from their mean         23.9 ps (limit 62.5)                23.1 ps
Clock slew at TT                       70.0 ps (limit 60), fails           49.8 ps
Core skew / insertion at SS            81.2 / 321.8 ps, fails              66.6 / 305.8 ps
Hold buffers                           8,669, 4.39%; needed 0.49 / 0.58 /  8,599, 4.46%; needed
                                       1.08% at SS / TT / FF               0.50 / 0.59 / 1.12%
SLVT share                             3.4%                                3.4%
Static drop VDD / VSS                  1.62% / 1.53%                       1.62% / 1.53%
Power at TT, workload                  99.37 mW                            99.27 mW
Synthesized cells                      54,383                              53,507
Standard cell area                     13,012 um2                          12,738 um2
Routing, DRC, LVS                      0 violations, 0 of 83,910 open,     0 markers
                                       258 rules ran, 0 shorts
Frozen: ports, pins, outline,          0 changes
placement
cells_added / removed / resized        4,216 / 1,777 / 12 / 4
/ moved
nets_rerouted                          9,940
``clock_skew_ns``                      105.9 ps                            94.2 ps
=====================================  ==================================  =====================

The hold buffers grew by 70 cells, while the share that hold needs fell at
every corner; the ECO did not add to the surplus beyond the buffers that its
new paths needed.

Sign-off's ``clock_skew_ns`` is the spread of ``scan_clk`` in ``shift`` at
SS over the ring and core trees together. In route-32 its sink table runs
from ``u_config_sync.unsupported_count_ring[23]`` at 248.8 ps to
``u_write_path.protocol_address[4]`` at 354.7 ps, and in ``func`` at SS the
same table reads 65.1 ps on ``core_clk``. No limit of the specification
judges it: the requirements give no skew for scan shift, whose hold is met
(+32.3 / +21.4 / +12.8 ps at SS / TT / FF).

Not checked
-----------

The fix above was not run, so release 1.2's clock slew and core skew stand
as measured here. The testbench of commit 67e8605 passed the sign-off's
bench; the model was mended afterwards for a legal drop of a W burst record
that seeds 24 and 69 showed (commit 0685d94, run record *Seed regression of
the testbench*), and the sign-off's function checks on that commit pass
(29 of 30 and 19 of 20 mutants, 100% of lines and 99.5% of branches).
