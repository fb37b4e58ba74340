Sign-off of release 1.2, route-34
=================================

We cloned commit 73ef531 into an empty folder, linked ``build/`` to an empty
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. This is run
route-34. Its start database and ECO were built as in route-33. The
sign-off command then gave:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        17 of 17 items passed, 200 s
    PASS  crossings    8 of 8 items passed, 258 s
    PASS  design       14 of 14 items passed, 279 s
    ERROR mutants      0 of 1 items passed, 297 s
            error run: the bench did not start: prlimit: failed to execute /var/cache/mocoa_rsb/r34_build/signoff/eco/mutants/bench0/test=errors,wburst,seed=7.sh: Text file busy
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 616 s
    PASS  frozen       6 of 6 items passed, 624 s

The mutants check could not execute the script that it had written for its
first bench run, since the file was still open for writing ("Text file
busy"). The same check, on the same sources and bench, passed in route-33
and in CI on this commit (29 of 30 and 19 of 20 mutants). A check that can't
run fails, so route-34 could not sign off whatever the rest gave. We stopped
it there, 60 minutes after its start, and ran the same commit again from a
clean checkout as route-35 (run record *Sign-off of release 1.2, route-35*).
No project file was changed for that.

Not checked: the error comes from the sign-off command's own run of the
bench, which we do not edit or wrap; why the script was still open was not
traced.
