Hold buffers four times the need, hold-1 and hold-2
===================================================

Release 1.2 placed 8,645 hold buffers (570.3 um2, 4.38% of the standard-cell
area), where its routed timing needed 0.48 / 0.57 / 1.13% at SS / TT / FF
(own hold budget check, route-35). We counted which stage each buffer of
route-35's final database came from, and credited each string's needed
buffers to the earliest stage that inserted one of them:

========================================  =========  ==================  ========  ======
Stage (parasitics, margin)                Inserted   In the final         Area     Needed
========================================  =========  ==================  ========  ======
Tree (placement estimate, 10 ps)          2,294      2,370               1.27%     1,447
Route (global-route estimate, 0 ps)       3,913      3,904               1.97%     38
ECO round 1 (flow's extraction, 10 ps)    479        598                 0.27%     9
Older buffers resized to hold cells                  1,773               0.86%     496
========================================  =========  ==================  ========  ======

Every repair pass works on the six scenes (both modes at SS, TT and FF)
together, and that is not a cause: with one SPEF read into each scene by name
and no divided clock, the six-scene session and one-corner sessions agreed on
every end within 1 ps.

Causes
------

- The route stage estimated global routes without the extraction rules, so
  the layout tool priced clock wires by the platform's layer values. At FF the
  register clock arrivals came out 26.6 ps late on average against the
  extraction (standard deviation 14 ps, up to 69 ps in the banks), and with
  the rules loaded 1.4 ps early (standard deviation 1.6 ps). The capture clock
  of ``g_bank[7].u_bank.row[117]/SI`` read 269.8 ps on global routes and
  200.4 ps extracted. The false skew made the 700 route-stage misses and its
  3,904 buffers, of which the routed design needs 38.
- Hold repair also pads ends that already meet its margin, unless it is told
  to mend missed ends only. The route stage's margin of 0 ended at +9.3 ps on
  the worst end, and the ECO's 479 buffers are single ``HB1xp67`` cells on the
  SI and D pins of about 470 ends, each about 10 ps over the margin.
- The tree stage repaired on placement estimates, which put register clocks
  up to 30 ps away from their routed arrival, so its 10 ps margin bought
  nothing there.

Fix (commit cae09b1, with the two layout procs of commit 6183c87)
-----------------------------------------------------------------

- The route stage's estimates follow the extraction rules, and its hold
  repair keeps 10 ps with no padding above it.
- The tree stage mends only ends that miss.
- The ECO keeps its 10 ps, with no padding above it, since the flow's
  extraction read up to 11.7 ps more hold slack than sign-off's on release
  1.2 (0.5 ps at the median).

Runs
----

Both runs start from base-1's placement, with 4 threads, on the flow's own
extraction. hold-1 had only the route stage's rules.

=========  ============  ============  ========  ====================  ==========================  ============
Run        Stage         Hold cells    Area      Needed SS / TT / FF   Hold SS / TT / FF           Setup func SS
=========  ============  ============  ========  ====================  ==========================  ============
base-1     tree          2,386         1.36%
base-1     route         1,593         2.45%     0.51 / 0.58 / 0.96    +31.2 / +19.1 / +6.1 ps     +89.6 ps
base-1     ECO round 1   889                                           FF -20.1 ps, stopped        +88.7 ps
hold-1     route         1,024         2.26%     0.56 / 0.64 / 0.92    FF +9.0 ps                  +78.9 ps
hold-1     ECO round 1   644                                           stopped                     
hold-2     tree          1,171         0.79%
hold-2     route         429           1.15%     0.39 / 0.52 / 0.83    +18.5 / +13.3 / +5.9 ps     +97.8 ps
hold-2     ECO round 1   154           1.22%     0.39 / 0.42 / 0.86    +31.9 / +19.9 / +9.9 ps     +97.1 ps
hold-2     ECO round 2   48                                            +32.1 / +19.9 / +5.7 ps     +93.5 ps
=========  ============  ============  ========  ====================  ==========================  ============

hold-1's first ECO round padded 644 ends, its detailed route stopped at the
600 s limit with an unfinished net, and the ECO's marker reader could not
parse the router's dead-end markers, whose boxes have spaces inside the
brackets (mended in commit 9b77510). hold-2 met the 2.0% target through
the ECO rounds, but its second round stopped on slew misses (11 / 6 / 5 pins
at SS / TT / FF) and left 65 router markers, from the rerouted feeds of
gates and feed buffers that the round gave another Vt. With the rules, the
route stage's slew repair (35% margin) left 70 pins over the limit at SS at
the ECO's start, against 37 in base-1. The margin was set on the old
estimates and was not tuned again.

Not run on hold-1 or hold-2: finish, sign-off and the hold budget check on a
final database.
