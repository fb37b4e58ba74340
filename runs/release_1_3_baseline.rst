Release 1.3 baseline, base-1
============================

Release 1.2's patch was folded into ``rtl/`` and ``tb/`` (commit 051ecc1),
and that commit was laid out from scratch with the flow as it stood, in a
worktree of its own with an empty build folder: ``make finish views`` with
8 threads. This is run base-1. Its macros are not gated, so it is the point
against which release 1.3's power and area are measured.

What the flow made of it
------------------------

The flow as it stood sized the outline from the netlist. The folded RTL has
9,575 um2 of cells against release 1.1's 9,459 um2, so the floorplan came out
383.832 x 240.840 um, not release 1.2's 383.292 x 239.76 um::

    floorplan: macros 26333 um2, cells 9575 um2, L 69332 um2, box 383.832 x 240.840 um

The chip could not take that block in release 1.2's place. The floorplan now
keeps release 1.2's outline (commit 7f3fe72 and later, ``frozen_box``), and its
pins then equal release 1.2's, all 848 of them.

The first ECO round stopped on its own check, with hold missed at FF on the
write data of two shadow macros::

    func_ff        301.09        0.0     -20.09    -1340.2
    Error: eco.tcl, 566 eco: hold in func_ff at '-20.09', hold in shift_ff at '-20.09'

The worst end was ``g_bank[4].u_bank.u_high.u_macro/wd_in[0]``, launched by
``g_bank[4].u_bank.data[128]`` at 163.4 ps and captured at the macro pin at
224.5 ps at FF. The round had given 12 macro feed buffers a slower twin to
pull early pins toward the mean, and their rerouted feeds left the pins of
banks 4 and 7 after the registers beside them. We ran the second round and
the finish stage by hand with the Makefile's environment, to get a database
for the figures below. The second round mended hold (+13.12 ps at FF) and
left 7 router markers besides the 1,352 at port pins on the die edge.

Figures
-------

Sign-off ran on the final database with ``--only
parasitics,power,slack,clocks,placement``, and the own hold budget, SLVT
share, clock tree and leakage scripts ran with its SPEF.

=====================================  ===================================  ====================
Figure                                 base-1                               route-35 (release 1.2)
=====================================  ===================================  ====================
Power at TT, workload                  99.41 mW                             99.40 mW
Macros (with the fixed 28.8 mW)        81.95 mW                             81.96 mW
Clock tree / sequential /              4.29 / 6.88 / 6.28 / 2.80 mW        4.29 / 6.90 / 6.26 /
combinational / leakage                                                     2.80 mW
Setup, func SS                         +88.9 ps                             +30.8 ps
Worst setup path                       ``complete_count[3][2]`` to          ``w_slot[0]`` to a skid
                                       ``complete_count[0][6]``             gate's enable
Hold, SS / TT / FF                     +33.4 / +21.1 / +12.1 ps             +32.0 / +21.1 / +12.4 ps
Hold buffers placed                    7,850, 506.4 um2, 3.92%              8,645, 4.38%
Hold buffers needed, SS / TT / FF      0.61 / 0.93 / 1.59%                  0.48 / 0.57 / 1.13%
Standard-cell area                     12,924 um2                           13,011 um2
Cells in RVT / LVT / SLVT              72,627 / 4,198 / 2,777               SLVT 2,717
Cell leakage at TT / SS                86.4 / 655.3 uW                      not measured
Core skew, SS / TT / FF (own check)    91.6 / 83.0 / 80.0 ps, fails         66.5 / 56.9 / 54.2 ps
Macro pins before the mean register    -30.1 / -31.5 / -31.0 ps, fails      +2.7 / +2.5 / +2.6 ps
=====================================  ===================================  ====================

The path on which route-35's ECO left +30.8 ps, from ``w_slot[0]`` to the
enable of a skid entry's clock gate, is no longer among the worst from that
register: the full flow placed and sized the write path around it, and the
worst path from ``w_slot[0]`` ends at ``w_next_beat[10]`` with +219.3 ps at
SS (sign-off's SPEF). The worst path of the block is again the per-ID burst
list update of the write table.

Power by unit, from sign-off's power table (``make power-units``), in mW at
TT; the 28.8 mW that the limits add for the macros is not in it:

======================  ======  =======  ======================  ======  =======
Unit                    Cells   Power    Unit                    Cells   Power
======================  ======  =======  ======================  ======  =======
``g_bank[0..7]``        4,408   37.63    ``u_checker``           2,466   1.60
``u_write_table``       2,830   10.25    ``u_write_path``        4,882   1.09
``u_read_tracker``      3,221   5.01     ``u_fail_out``          1,029   0.98
``u_fail_log``          151     2.87     ``u_tap``               675     0.48
Clock tree buffers      843     4.18     Hold buffers            7,141   0.41
Port buffers            736     0.25     Flat names (no unit)    50,773  5.62
======================  ======  =======  ======================  ======  =======

The macros take 53.15 mW of the 70.61 mW in the table. Every macro clock
pin costs about 2.15 mW whether or not its port is enabled, so the sixteen
shadow macros cost the same 2.3 mW each, however often their bank is used.
Among the standard cells, the fail output's 1,029 flops cost 0.98 mW for
records that are rare, and the clock tree 4.29 mW.

The clock tree check fails on base-1 because of the same macro pins that
missed hold: the ECO's slower feed buffers put them up to 31 ps after the
mean register. Sign-off's ``clocks`` check, which judges slew and port
registers, passed.

Not run on base-1: the function checks, equivalence, DRC, LVS and the views.
