Seed regression of the testbench
================================

The twelve tests of the testbench each ran over seeds 1 to 100 on the RTL of
release 1.1 (``rtl/`` equal to commit 8b3e45c), with ``make regress``: the
sign-off's build of the bench, built once by the simulator of the tools
include, and 1,200 runs four side by side, each held to the 40 seconds that
the sign-off gives all twelve runs. A run passes when its last line is
``BENCH PASS`` and no line fails. The bench of commit 5aead06, which release
1.1 was signed off with, failed 16 runs. The bench of commit 0409ed6, which
holds the mended drain of 6d2fd1f, passes all of them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Test
     - Seeds passed, bench of 5aead06
     - Seeds passed, bench of 0409ed6
     - Failing seeds before
   * - workload
     - 100
     - 100
     -
   * - latency
     - 100
     - 100
     -
   * - conflicts
     - 89
     - 100
     - 4, 6, 9, 17, 24, 34, 36, 37, 77, 88, 89
   * - table
     - 100
     - 100
     -
   * - onebank
     - 100
     - 100
     -
   * - throttle
     - 98
     - 100
     - 31, 100
   * - errors
     - 100
     - 100
     -
   * - resets
     - 99
     - 100
     - 65
   * - ring
     - 100
     - 100
     -
   * - backpressure
     - 100
     - 100
     -
   * - scan
     - 100
     - 100
     -
   * - mixed
     - 98
     - 100
     - 42, 72
   * - all
     - 1184 of 1200
     - 1200 of 1200
     -

The run after the fix was ``make regress`` at commit 0409ed6, 405 seconds on
four cores. The bench of 6d2fd1f alone, before the table check below, gave
the same 1200 of 1200 at commit fc8c9a7::

    regress: 1200 runs in 405 s, 4 side by side, slowest 3.2 s
    regress: PASS 1200 of 1200 runs passed

The run before it took the same script on a copy of commit 5aead06's
``design.json``, ``rtl/``, ``tb/`` and ``sim/``.

Causes
------

Every failure was the bench's, in two checks that assumed the block empties
in a fixed time after the port goes quiet.

- ``drain()`` waited 40 quiet cycles. A write-table entry that a read holds
  is freed only when the table's scan of held entries next passes it, which
  can be 55 cycles after the read's last beat. The eleven seeds of
  ``conflicts`` then either found ``throttle`` high after the drain
  (``throttle high with the port idle and every level drained``), or sent a
  stale read while the second write to its line still waited in the W skid,
  where the read's old bytes pass (``no fail record 2c001e00ffffffff for the
  event in cycle 5074``). These are the seeds that C16 of the design review
  lists, with 88 and 89 beyond its range.
- The check that only the read level raises ``throttle`` once no write has
  moved for 64 cycles (``throttle high with 3 reads outstanding and no write in
  the block``) failed in ``throttle``, ``resets`` and ``mixed``. With the drain
  mended, the same check failed in seeds 48 of ``resets`` and 62 of
  ``mixed``, which we traced in the RTL. In ``mixed`` seed 62 an AW of two
  lines waits at allocation for line 168, whose entry is closed and held by a
  96-beat read of lines 141 to 188 that was tapped before that entry's B. Ten
  beats wait in the W skid, over its threshold of 8, from cycle 10865. The
  read's last beat is on the pins in cycle 11001, and the scan releases the
  entry in cycle 11021. The block keeps *Mocoa-RSB interface* here: the entry
  is held while a read tapped before its B is outstanding, and ``throttle``
  follows the skid level. Seed 48 of ``resets`` is the same case, with a read of lines
  714 to 720 holding line 715 of a seven-line AW.

No seed fails on the RTL, so this run found no fault of release 1.1 to carry
into its ECO.

Fix
---

Commit 6d2fd1f. ``drain()`` now waits until every read has its last beat and
every write its B, in the reference model's view as well as the controller's.
Nothing at the ports shows the write table, so it then waits out the block's
own bound from the last transfer on the port, and fails when ``throttle`` is
still high there. The bound is built from the free latency:

- A read leaves the tracker five cycles after its last R beat.
- A held entry is released two cycles after the scan visits it, and the scan
  comes round at most once in 48 cycles (the table depth), so the entry is
  free 55 cycles after the read's last beat.
- Writes to that line wait behind it in a chain. Each takes eleven cycles from
  the free of its line to its own free (allocate, commit two beats, apply its
  B, close, check and release), and a cycle more for each further beat. The
  AW queue and the W skid hold at most nine AWs and twelve beats, which adds
  99 + 12 cycles.

That is 166 cycles after the last transfer. The check of the read level now
waits as long after the last write activity, and as long after the last beat
of a read tapped before a B (``hold_end`` and ``may_hold()`` of the reference
model).

To see the margin, a copy of the bench outside the project, with a first
bound of 94 cycles that left out the chain, watched the write table, tracker,
W skid and AW queue inside the design at each drain, over the twelve tests
and seeds 1 to 100. The longest time from the last transfer until all four were
empty and ``throttle`` low was 81 cycles, in the first drain of
``conflicts`` seed 98: the probe read's entry was freed 53 cycles after the
read's last beat, and two chained writes followed. Every drain ended with the
block empty.

The longer drain no longer catches, by chance, a table whose scan never
visits one entry (sign-off mutant 26), which the 40 quiet cycles had caught
as a missed record. Commits 0478879 and 0409ed6 add a check for it to
``table``: once the slow read that holds all 48 entries has ended, each of its
lines is written again and read with its old bytes. A leaked entry then
stalls allocation and the port (``no transfer for 6000 cycles with traffic
waiting``). Sign-off mutant 23, which frees eight entries by the scan alone,
survived the longer drain. It is killed by the rate check below.

The sign-off's function checks on the bench of 0409ed6 (``signoff run
signoff/mocoa_rsb.toml --only design,bench,coverage,mutants``) passed, with
the twelve runs in 8.7 seconds together::

    PASS  mutants      2 of 2 items passed, 406 s
            note: survivor 16 (all): rtl/rsb_rf_64x64.sv:13: g_bank[0].u_bank.u_data_gate.clk inverted at pin wclk of u_read_tracker.u_store.u_macro
            note: survivor 23 (all): rtl/rsb_write_table.sv:155: bit 16 of 'below | (below << step)' stuck at 1, in the logic of u_write_table.fresh_first (Yosys's $or, pin Y, bit 16 of 47)
            note: survivor 93 (control): rtl/rsb_checker.sv:130: the value after 'valid2 <= 1'b0;' stuck at 1, in the logic of u_checker.valid2

That is 28 of 30 mutants and 19 of 20 control mutants caught, against 29 and
19 with the bench of release 1.1, and 100% of lines and 99.5% of branches
(364 of 366) covered.

Rate of the write table
-----------------------

*Mocoa-RSB interface* (section Write table) now gives the free of an entry
that no read holds, six cycles after its B, and the rate that it keeps for
one-beat writes at a 64-byte stride with each B N cycles after its AW, at
least 48 / (N + 10) beats a cycle. Commit ac272dc makes the one-beat phase of
``table`` send 1,800 such writes with N = 48 and fail below 0.828 beats a
cycle. Mutant 23 leaves eight entries to the scan, which can take a round of
the table. Measured over 1,000 cycles after 600 of warm-up:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - Seeds of ``table``
     - Beats a cycle
   * - ``rtl/`` of 8b3e45c
     - 1 to 100
     - 0.904 in every seed
   * - Mutant 23 (case ``bench_regress_late_free``)
     - 1 to 8
     - 0.686 to 0.692, every seed fails

``make regress`` at commit ac272dc passed all twelve tests over seeds 1 to
100, and ``make regress-cases`` rejected both cases::

    regress: 1200 runs in 412 s, 4 side by side, slowest 5.7 s
    regress: PASS 1200 of 1200 runs passed
    regress: FAILED test=table seed=8: BENCH FAIL cycle 14973: one-beat writes with B at 48 cycles ran at 0.687 beats a cycle, below 0.828
    bench_regress_late_free: rejected as expected

The sign-off's function checks on the same bench passed, with the twelve runs
in 10.4 seconds together and mutant 23 caught in ``table`` seed 4::

    PASS  mutants      2 of 2 items passed, 583 s
            note: survivor 16 (all): rtl/rsb_rf_64x64.sv:13: g_bank[0].u_bank.u_data_gate.clk inverted at pin wclk of u_read_tracker.u_store.u_macro
            note: survivor 93 (control): rtl/rsb_checker.sv:130: the value after 'valid2 <= 1'b0;' stuck at 1, in the logic of u_checker.valid2

That is 29 of 30 and 19 of 20 caught, and again 100% of lines and 99.5% of
branches.

Release 1.2
-----------

The same regression ran on release 1.2's patched sources, with the
configuration's seventh run ``+test=errors,wburst``
(``python3 checks/bench_regress.py --design eco/design.json``, 3 runs side by
side). With the bench of commit 67e8605 it passed 1,199 of 1,200 runs:

::

    regress: FAILED test=errors,wburst seed=24: BENCH FAIL cycle 13055: no fail record c600060000000003 for the event in cycle 12654
    regress: FAIL 1199 of 1200 runs passed

The block had dropped and counted a W burst record, which the interface
allows: two short bursts ended in consecutive cycles, and the second record
met the first still in source 5's holding register while an R-beat record of
higher rank entered the FIFO. Each burst raised one record and the drop
reached ``DROP_COUNT``. The reference model had expected every W burst
record. Seed 69 of ``wburst`` alone failed the same way. The model now takes
a W burst record that meets an earlier one still waiting as one that may be
dropped, and the test checks that received and dropped records add up and
that the records' drop counts equal the missing ones. A copy of the RTL that
leaves that drop out of the count, and one that throws away every second W
burst record, both fail seed 24. With the bench of commit 0685d94:

::

    regress: 1200 runs in 604 s, 3 side by side, slowest 4.1 s
    regress: errors,wburst  100 of 100 seeds pass
    regress: PASS 1200 of 1200 runs passed

Every other test passed 100 of 100 in both runs.

Bad input
---------

``make regress-cases`` patches a copy of the RTL so that the table frees an
entry without waiting for the reads that hold it, and runs ``conflicts`` and
``table`` over seeds 1 to 8::

    regress: conflicts    0 of 8 seeds pass
    regress: table        0 of 8 seeds pass
    regress: FAILED test=conflicts seed=1: BENCH FAIL cycle 6511: unexpected fail record 32001480ffffffff (kind 1, ID 9, address 1480, lanes ffffffff)
    regress: FAIL 0 of 16 runs passed
    bench_regress_free_held: rejected as expected

Not checked
-----------

The regression builds the bench with the simulator of the tools include,
which took an indexed part-select of a queue that Verilator refuses (commit
0478879, mended in 0409ed6). Only the sign-off's own build checks that the
bench stays within Verilator.

The regression runs the bench two-state from the simulator's random start,
with the one random start of the sign-off (``+verilator+seed+1``) in every
run. Seeds beyond 100 were not run. The bound of 166 cycles rests on the
chain above, not on a proof over every traffic, and the measured 81 cycles
come from the bench's own traffic. The rate of the write table was checked at
N = 48 only. A sweep outside the project, seeds 1 and 2 of ``table`` at N of
48, 52, 56, 64, 72, 80 and 96, gave 0.50 to 0.90 beats a cycle, above
48 / (N + 10) at each, and the six cycles of wait
after ``throttle`` falls rest on reading the RTL, not on a proof.
