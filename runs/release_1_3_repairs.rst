Three RTL repairs in one layout
===============================

Three defects of the RTL were repaired together, each with a test of the
testbench that fails on the RTL before the repair, and the repaired RTL was
laid out once with the flow of release 1.3.

Commands written during a core reset
------------------------------------

A ``CONTROL`` command written while ``core_rst_n`` was low could be applied
when the reset ended. The core dropped only requests that reached it while
its synchronized reset was low. On the ring side a command that came while a
handshake round was open waited in ``command_pending`` and rode the next
request, and nothing there looked at ``CORE_READY``. When the reset ended
before that request reached the core, the core applied it, and the block
started by itself in mid-traffic.

The first repair (commit f349be9) drops commands on the ring side while the
ring side reads ``CORE_READY`` low. That left a command taken just after the
fall, before the ring side saw the reset, which still reached the core after
a reset of under about 21 core cycles. The second (commit 36683f8) gives the
core a ready flag that the reset clears and that is set again only by a
request that the ring side raised while it read ``CORE_READY`` low.
``CORE_READY`` is that flag as the ring side sees it. A command is now lost
from the fall of the pin until ``CORE_READY`` rises, at most 16 ring cycles
after the pin rises, however short the reset.

``test=commands`` (run 8) writes ``START|ARM`` and ``START|ARM|LOG_CLEAR``
in core resets of 3 to 24 core cycles and in long ones, with the ring clock's
phase moved between trials, and a core reset of 20 core cycles in
mid-traffic:

=======================================  ==================================================
RTL                                      First failure of ``test=commands``
=======================================  ==================================================
before the repairs                       CONTROL 3 written in ring cycle 4 of a core reset,
                                         the pin rising 8 core cycles after its data word:
                                         register 03 reads 0000000b
ring-side mask only (f349be9)            CONTROL 3 in a core reset of 3 core cycles that
                                         fell in core cycle 2 before its data word was
                                         sampled: register 03 reads 0000000b
both repairs                             passes
=======================================  ==================================================

``throttle`` at the B bound
---------------------------

A write table entry is taken three cycles after its AW is on the pins and is
reused seven cycles after its B. With every B at twice the table depth the
table is two entries short at one line every two cycles, so a line that
reuses an entry is allocated up to seven cycles after its first W beat. With
the AW in the cycle of its first W beat, two-beat bursts left eleven beats in
the W skid against a threshold of 8 (``throttle`` first high in cycle 105 at
depth 48, 137 at depth 64). With mixed AW leads, seven AWs waited in the AW
queue against a threshold of 5.

The free chain is kept, since the second write to a line rests on it. The W
skid is now 16 deep with its threshold at 12 (commit 58e303c), the B pool
16, and the AW queue 12 deep with its threshold at 8 (commit 229f3ed).
``test=table`` sends writes alone with every B exactly 2D cycles after its
AW, two-beat bursts with the AW 0, 1 and 2 cycles ahead of its data and then
bursts of 2 to 16 beats with leads of 0 to 6, and fails on any ``throttle``
cycle. At depth 48 it ran 4,462 beats in 4,462 cycles with ``throttle`` never
high, and at depth 64 (a copy with the default changed) 4,466 in 4,466.

Synthesis grew from 52,867 cells with 19,623 registers to 57,862 cells with
21,124 registers, most of it the four new W skid places of 256 data bits,
their strobes and tags.

READ_ERROR addresses
--------------------

The read tracker formed every beat's address from the first 32-byte beat
plus the beat count, under the WRAP mask, so FIXED and narrow reads gave
wrong ``READ_ERROR`` addresses (0x1240, 0x1260, 0x1280 and 0x12A0 for a
FIXED read at 0x1240). Each read now stores its base, its start bits below
the transfer size, the size as a one-hot step and the wrap mask, and the beat
stage adds the count shifted by the size (commit f349be9). ``test=errors``
sends FIXED, narrow INCR (aligned and unaligned) and narrow WRAP reads with
SLVERR on every beat. Before the repair it failed on the FIXED read's second
record (address 1260).

Defect cases in CI
------------------

``make defect-cases`` (in ``make ci``) patches a copy of the RTL back to each
defect and requires the named test to fail on the named message. On commit
3a66521 all four were rejected as expected: the W skid at 12/8
(``test=table``, ``throttle`` high at B = 96 with the AW in the cycle of its
data), the tracker before its repair (``test=errors``), the configuration
sync before both repairs and with the ring-side mask only
(``test=commands``).

Layout
------

The repaired RTL was laid out with release 1.3's flow from an empty build
folder, 8 threads, after three changes to the flow that the runs below asked
for. route-36 was first run again as it stood (route-36r). Its second ECO
round did not repeat route-36's: it stopped with 1,008 router markers, 23 slew
pins over the limit at SS and -18.7 ps of hold at shift FF, so the flow does
not repeat exactly at 8 threads from the ECO on.

- Global route (route-38, from route-36r's tree). Slew and setup are repaired
  on the layer estimates, whose margins were set on them, and hold on the
  extraction rules. The routed design read +17.9 ps of setup and 54 slew
  pins at SS (route-36: -29.7 ps and 122). The second ECO round ended at
  +18.3 ps of setup and +9.0 ps of hold at FF, with 6/3/2 slew pins at
  SS/TT/FF and 43 markers.
- Last ECO round. The six nets were two-pin nets of 30 to 40 um below the
  notch, routed as 170 to 257 um of wire, and the round's own
  ``repair_design`` had sized their drivers down again after the round had
  sized them up. Sized drivers are now kept until the round's placement is
  legal, and after the last route the drivers of nets that still miss are
  sized up on the extracted slew and routed again, up to three times. On
  route-38's Vt output (eco-t1) the round left 3/2/1 pins and one such pass
  none. Markers left after the last route are routed again and mended by
  the router, and the round stops on any marker. eco-t1's process ended
  without a message after the slew pass, and the cause was not found.
- Floorplan. Every marker of route-38's last round lay within 8 um east of
  the soft keep-out at the inside corner, which covered only its west side.
  route-39, the repaired RTL on that floorplan, ended its first ECO round with
  732 markers and was stopped. With the keep-out 16 um on each side of the
  corner (route-40), the routed design had no marker and five slew pins at
  SS.

=========================  ==============  ==============  ==============
ECO round end              route-38        route-39        route-40
=========================  ==============  ==============  ==============
Round 1 setup, func SS     +18.1 ps        +22.8 ps        +42.9 ps
Round 1 hold, FF           -11.2 ps        +9.3 ps         +2.1 ps
Round 1 slew pins          7 / 3 / 2       30 / 15 / 10    0 / 0 / 0
Round 1 markers            26              732             0
Round 2 setup, func SS     +18.3 ps        (stopped)       +41.7 ps
Round 2 hold, FF           +9.0 ps                         +10.1 ps
Round 2 slew pins          6 / 3 / 2                       0 / 0 / 0
Round 2 markers            43                              0 (8 routed
                                                           again)
=========================  ==============  ==============  ==============

route-40's stages ran in a worktree whose flow, constraints and RTL equal
commit 82487a8's. Its make was stopped by mistake while the first ECO round's
session was ending. That session ran to its end and wrote its database, and
the Vt step and the second round were then run by hand with the commands of
the flow's recipe, after which make took the finish and the views.
