Vt by slack, vt-1 and vt-2
==========================

``flow/vt_recover.tcl`` runs between the two ECO rounds on the first round's
routed database and SPEF. It gives LVT and SLVT cells their RVT twin (an
SLVT cell that can't take RVT may take LVT) where setup at SS in both modes
keeps 40 ps plus a share of the cell's extra delay, in four rounds with the
timing brought up to date between them. A swap is taken back if an end falls
under 40 ps of setup, under 10 ps of hold in any scene, or over a slew or
load limit. Clock tree cells, clock gates, hold buffers and port buffers keep
their Vt. Twins share footprint and pins, so nothing is routed again.

Both runs worked on a copy of base-1's first ECO round, with 4 threads, and
the second round ran by hand after the step, since base-1 had stopped in
its first round. vt-1 stopped on its own end check (20 ends under 40 ps,
worst +24.45 ps at ``u_write_table.list_head[15][0]``), because the database
keeps escapes in register names and the timer doesn't, so swapped registers
on short paths were never found to take back. vt-2 looks cells up by their
database name::

    vt: 3484 cells swapped: {SL to R} 919 {L to R} 2450 {SL to L} 115; 575 swaps taken back

=====================================  ===============  ===============  ===============
Figure                                 base-1 round 1   after the step   after round 2
=====================================  ===============  ===============  ===============
RVT / LVT / SLVT cells                 70,358 / 4,194   73,727 / 1,859   75,908 / 1,864
                                       / 2,771          / 1,737          / 1,748
Cell leakage at TT                     86.20 uW         76.70 uW         76.91 uW
Cell leakage at SS                     653.56 uW        587.97 uW        589.71 uW
Setup, func SS                         +88.70 ps        +44.65 ps        +42.83 ps
Hold at FF                             -20.09 ps        -20.09 ps        +13.13 ps
=====================================  ===============  ===============  ===============

Leakage is the layout tool's figure with default activity (``make
leakage``). The cells lost about a tenth of their leakage, far from half,
because 55.7 of the 64.6 uW of SLVT leakage left at TT is in the clock tree's
SLVT buffers, which keep their Vt, and the macros leak 2.7 mW at every corner
(one view). The second round stopped on one slew miss at SS
(``load_slew20796/A``, 339.5 ps against 320 ps) on a net that the round's own
slew repair had buffered; neither cell was swapped.
