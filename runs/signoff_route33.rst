Sign-off of release 1.2 with the ECO's own clock leaves (route-33)
==================================================================

We cloned commit 2320e77 into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``, as for route-32
(run record *Sign-off of release 1.2 from a clean checkout*). Commit 2320e77
gives the new registers of a crowded clock leaf leaf buffers of their own
(run record *Release 1.2 as a functional ECO*, eco-8 and eco-9). The call
took 116 minutes with 8 threads and ended with exit status 2. This is run
route-33.

The start database's ``6_final.def`` has the SHA-256
63ba35e4e47bdbdb1bdbe4c70366f92a9e40572e019a0b58b95732c0f8e01b44. The ECO's
``5_patch.def``, ``5_eco.def`` and ``6_final.def`` are byte-equal to those of
run eco-9 on the working build.

Verdict
-------

::

    SIGNOFF FAIL mocoa_rsb_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  clocks       13 of 15 items passed, 3390 s
            fail pending/slew/func/TT: nothing fails under the pending row mocoa_rsb_eco:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row mocoa_rsb_eco:clocks:slew/shift/TT: remove the row
    own checks: 5 passed, 0 failed
    view-readback: PASS 6 of 6 mode and corner pairs within 5 ps or 3% of flat timing at 807 ports

Every item of every check passed, among them clock slew at TT, 49.988 ps
against 60 (``u_write_path.g_skid[0].data[139]``, 0 of 19,624 pins over),
where route-32 read 70.0 ps. The own clock tree check read 66.5 / 56.9 /
54.2 ps of core skew at SS / TT / FF against 80, where route-32 read 81.2 ps
at SS.

The run failed only on the two rows of ``signoff/pending`` that route-32 had
left for the clock slew: the sign-off command fails a pending row under which
nothing fails. They were taken out in commit 73ef531, with the project's own
row for the core skew. The clean run of that commit that reached its end is
route-35 (run record *Sign-off of release 1.2, route-35*); route-34, the
first, was stopped after an error of the sign-off's mutants check (run
record *Sign-off of release 1.2, route-34*). No design or flow file differs
between 2320e77 and 73ef531.

The figures of route-33 are those of route-35, which repeats the same build
from the same inputs; they are given in that record.
