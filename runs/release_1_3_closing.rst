Release 1.3 candidates, route-36 and route-37
=============================================

Two candidates were laid out from scratch side by side, each in a clean
worktree with an empty build folder and 8 threads (``make finish views``):

- route-36, commit 9b77510: gated macros, gated fail output, the hold fix
  (run record *Hold buffers four times the need*), Vt by slack between the
  ECO rounds and the mended marker reader.
- route-37, the same without the hold fix (commit 859a367, which reverts
  cae09b1).

Neither reached the final database. Both stopped on the second ECO round's
own check, so sign-off was not run on either, and release 1.3 is not signed
off.

=====================  ===========================  ===========================
Figure                 route-36                     route-37
=====================  ===========================  ===========================
Route stage, func SS   setup -29.66 ps, 122 slew    setup +25.14 ps, 44 slew
                       pins over at SS              pins over at SS
ECO round 1, end       setup +94.55 ps, hold FF     setup +3.23 ps, hold FF
                       +8.03 ps, 90 markers         +12.85 ps, 33 markers
Vt step                3,201 swaps, setup +45.18    3,457 swaps, setup +3.22
ECO round 2, end       setup -55.76 ps, hold        setup +27.08 ps, hold FF
                       -16.02 ps func FF and        +12.56 ps, 54 markers
                       -24.60 ps shift FF, 121
                       markers
Slew pins over,        20 / 10 / 8                  7 / 2 / 2
SS / TT / FF
=====================  ===========================  ===========================

The report lines of the stops::

    route-36: Error: eco.tcl, 591 eco: 20 pins over the slew limit at ss, 10 pins over the slew limit at tt,
      8 pins over the slew limit at ff, setup in func_ss at '-55.76', hold in func_ff at '-16.02',
      hold in shift_tt at '-4.66', hold in shift_ff at '-24.60'
    route-37: Error: eco.tcl, 590 eco: 7 pins over the slew limit at ss, 2 pins over the slew limit at tt,
      2 pins over the slew limit at ff

Route-36 repeats int-1 exactly up to the first ECO round (setup -29.66 ps
and 122 slew pins at the route stage), so the flow is repeatable at 8
threads. With the hold fix, the route stage's estimates follow the
extraction rules, and its slew repair, whose 35% margin was set on the old
estimates, leaves three times the slew misses of route-37. Each ECO round
then reroutes the nets of its repairs, and the second round's own repairs
left more misses, markers and, in route-36, setup and hold failures than
they mended. Route-37's first round ended at +3.2 ps of setup, so its Vt
step found little to do and its second round ended with slew misses only.

Not yet done: tuning the route stage's slew margin for the new estimates,
a slew repair after the hold repair in the last ECO round, and the sign-off
of a candidate. Power, hold buffers on a final database and the Vt counts of
release 1.3 are therefore not measured.
