Mocoa-RSB design review
=======================

The plan was reviewed against the requirements by reading, first before any
design work (R1 to R12) and again after the changes to the micro-architecture
(C1 to C5). Each finding was shown with a failing case worked through the
plan. C6 to C11 were found later, while the RTL, the models and the layout
were built, C12 to C14 in a review of the late changes to the floorplan and
the clock mux, C15 while answering the review of C6 (section Review of the
write bypass departure), C16 and C17 while the bench was built with
assertions, C18 from a warning of synthesis, C19 to C21 from the mutants
that the sign-off leaves alive on the RTL of release 1.1, and C22 from one
that it left alive on release 1.2, C23 to C25 from those that it leaves on
release 1.3 with the three RTL repairs, C26 and C27 from those that it leaves
on release 1.3's layout route-41 (commit b012048), and M1 to M5 in the review of the macro
clock gates of release 1.3 (section Review of the macro clock gates). All
are kept in the
same form. The fixes below are those now
built.

In the last column, ``bench: test=NAME`` is a run of the self-checking
testbench and ``model: NAME`` a run of the protocol models (*Mocoa-RSB plan*,
section Protocol models). The testbench runs were made at WRITE_TABLE_DEPTH 64
on the RTL of commit 8fb869c. All 12 runs passed, and after the survivor tests
29 of 30 mutants were killed. The coverage check passed on the same RTL. At
depth 48, on the frozen RTL of commit 8b3e45c, the sign-off run of route-15
passed the same 12 runs, caught 29 of 30 mutants and 19 of 20 control
mutants, and measured 100% of lines and 99.5% of branches. With the bench of
commit 0409ed6, whose drain waits out the free of C16, the sign-off's
function checks on the same RTL caught 28 of 30 and 19 of 20, with the
survivors of C19 to C21, and measured 100% of lines and 99.5% of branches.
With the bench of commit ac272dc, which checks the rate of C21, they caught 29
of 30 and 19 of 20, with the survivors of C19 and C20, and the same coverage.
On release 1.3 with the three RTL repairs (commit 003fe39) they caught 28 of
30 and 17 of 20, with the survivors of C19, C20 and C23 to C25, and measured
100% of lines and 99.5% of branches.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 32 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A second AW to a line held for an outstanding read raises
       ``throttle``. The engine then holds R, so the read never ends and
       ``throttle`` never falls. Without reads, a 16-beat AW opens L0, a
       second AW to L0 throttles W before the first burst's last beat, and
       no B comes.
     - high
     - R and B are never held. ``throttle`` stops only AW, AR and W, and
       only for levels that drain without new transfers. The second write
       waits inside the block. At most four AWs have W data outstanding.
     - ``model: messages`` (no deadlock).
       ``bench: test=conflicts`` (second write to a line held by a slow read
       tapped before the first B, 16-beat write raising ``throttle``).
       ``bench: test=throttle`` (W skid and AW queue filling behind a write
       that waits for its entry).
   * - R2
     - A single-beat write's B, tapped one cycle after its W beat, closes
       the entry before the beat allocates. The entry leaks and keeps a
       stale prior.
     - high
     - A B waits in the B pool until every beat of its burst has committed.
     - ``bench: test=conflicts`` (eight one-beat writes with B one cycle
       after ``wlast`` during a gapless 64-beat read over the same banks,
       each then rewritten and checked with a stale read)
   * - R3
     - Two AWs to one line in consecutive cycles. Entries opened at the
       first W beat, so the second AW found none and raised a false overlap
       record.
     - high
     - Entries are allocated in AW order, one line a cycle, before the
       line's beats issue. A line with an entry waits at allocation. There
       is no overlap record.
     - ``bench: test=conflicts`` (two AWs to one line in consecutive cycles,
       3-beat bursts that share a line, W in the same cycle as its AW)
   * - R4
     - A read served before a write returns old data after the W beat is
       tapped. The check takes the forwarded new row while the prior store
       is still stale, giving a false fail.
     - high
     - A half counts as merged only once its write-back and prior are both
       stored. Until then the shadow holds the old bytes and the W skid
       compare accepts the new ones. The check never waits.
     - ``model: pipeline``.
       ``bench: test=conflicts`` (reads fetched before a W beat and returned
       0 to 7 cycles around it, with old and new data and injected lanes)
   * - R5
     - At depth 64, with B at 120 cycles and one slow read always
       outstanding, every entry is held about 190 cycles. Writes fall to
       0.64 beat a cycle.
     - medium
     - An entry is held only for reads that cover its line and were tapped
       before its B. The free check asks the tracker for such reads.
     - ``bench: test=workload`` (slow reads to unwritten lines always
       outstanding, 25.6 GB/s). ``bench: test=table`` (writes alone with B
       inside the bound, ``throttle`` must stay low).
   * - R6
     - A read held for 300 cycles keeps all 64 entries. The next write's
       beat finds no entry, so the 4-deep W skid overflows, or a table-full
       throttle holds R and deadlocks.
     - high
     - Entries are allocated ahead of the beats. W beats wait in the W
       skid, whose level raises ``throttle``, and R is never held. The W
       skid is 16 deep (C1, C10).
     - ``bench: test=table`` (a 128-beat read held 900 cycles while writes
       fill the table, ``throttle``, no loss, read-back)
   * - R7
     - Read R0 of line X is outstanding. A write to X waits for an entry.
       R0's beats wait for that write's merge while the entry waits for R0.
     - high
     - A read never waits for a W beat. It compares against the beats still
       in the W skid.
     - ``model: messages`` (no deadlock).
       ``bench: test=conflicts`` (a write waiting for an entry held by a
       slow read, reads returning its skid data with one lane injected, a
       stale read flagged)
   * - R8
     - Log write pointer 50, read pointer 37. A core reset alone clears the
       write pointer, four Gray bits change at once, and the ring side
       counts 219 records. A ring reset alone replays 37 records.
     - high
     - The log pointers keep their values across a reset of one domain
       alone. They clear only when both resets are asserted together, or by
       ``LOG_CLEAR`` through the handshake.
     - ``bench: test=resets`` (50 written and 37 read across a core reset
       alone, 30 and 20 across a ring reset alone, contents compared, both
       resets empty the log, ``LOG_CLEAR``)
   * - R9
     - AW id 2 to line P before a core reset, AW id 2 to line Q after it.
       The old B closes Q early, and a later read of Q false-fails.
     - high
     - After a core reset the taps are ignored until a ``START`` command
       given with the port idle. While the core is stopped all transaction
       state is held clear. Checking stays disarmed until the window has
       been written again.
     - ``bench: test=resets`` (core reset in mid-traffic, the old B of ID 2
       arriving while stopped, spurious R and B in cycles 1 to 6 after the
       pin rises, ID 2 reused at the first access after ``START``, a stale
       read)
   * - R10
     - An AW in c0 gives ``throttle`` in c2 and the engine stops in c4,
       but the contract let its W beats arrive from c3 with no headroom for
       them. A combinational ``throttle`` misses its 625 ps output budget by
       about 350 ps of cells.
     - high
     - ``throttle`` is a register at its pin, driven by levels. Every
       throttled level keeps four transfers of headroom above its
       threshold. No gap between AW and W is required.
     - ``bench: test=throttle`` (72 reads against the threshold of 60, the
       engine stopping four transfers after the crossing one, 64
       outstanding reads reached). Every run
       drives the engine at its slowest allowed response. Placed timing:
       run place-5 meets every core endpoint, ``throttle`` included, with
       +116.9 ps at ideal clocks. Routed timing of the current netlist is
       not yet available.
   * - R11
     - Single-beat writes at a 64-byte stride open one entry a cycle. With
       B at 100 cycles, inside 2 x 64, the table fills at 0.64 beat a cycle
       (the plan's figure at 64 entries).
     - high
     - The throughput condition is stated exactly in *Mocoa-RSB interface*:
       whole-line INCR bursts, B within twice the depth of its AW, no read
       of a written line outstanding past its B. The depth stays within
       the 64-deep macros.
     - ``bench: test=workload`` (conditions met, 25.6 GB/s, 12,000 beats in
       12,000 cycles). ``bench: test=table`` (one-beat writes at a 64-byte
       stride with B at 80 cycles: ``throttle`` rises, no loss, read-back,
       0.58 beat a cycle measured at 48 entries).
   * - R12
     - Single-beat writes at a 256-byte stride all land in one bank pair.
       Each needs a read and a write-back, so at most half a beat a cycle
       is possible.
     - medium
     - None in the design, because the macros are single-port. The
       condition is stated, and ``throttle`` covers the stream through the
       W skid level.
     - ``bench: test=onebank`` (512 one-beat writes at a 256-byte stride,
       then same-bank reads every cycle with writes, full read-back)
   * - C1
     - R can't be stopped, and check reads could be delayed by reserved
       write-back slots, merge waits and prior-store conflicts. Nine write
       lines meeting the check stream overflow an 8-deep R skid.
     - high
     - Check reads take every slot they need and never wait for a merge,
       since they compare against the W skid. The R path is a fixed
       pipeline with no skid. A displaced write-back is replayed from the
       W skid, now 16 deep, whose level stalls only the W side.
     - ``model: pipeline`` (replay).
       ``bench: test=table`` (four gapless 128-beat reads, R every cycle,
       with forty 16-beat writes to the same and nearby lines)
   * - C2
     - A write's B passes while an older read holds the entry. The prior of
       any existing entry was accepted for any read, so a read tapped after
       the B passed with stale bytes.
     - high
     - The entry keeps the read sequence number at its B's tap (S_B), and
       the prior is accepted only for reads tapped before it. Listed
       weakness: a read tapped after a B whose W beats still wait in the W
       skid may pass with old bytes.
     - ``model: messages_any_prior`` (missed fail without the fix).
       ``bench: test=conflicts`` (old data passes for a read tapped before
       the B and is reported on every lane for a read tapped after it, also
       while the entry is held). ``bench: test=errors`` (after a write
       error). ``bench: test=table`` (a stale prior from an entry's previous
       use is reported). The weakness is shown by
       ``model: messages_strict`` and has no test, since a test of it would
       pass a wrong value.
   * - C3
     - The AW queue's level raised ``throttle``, which stopped the W beats
       that the queue needed to drain: four 16-beat AWs, then their data.
     - high
     - AW queue 12 deep with its threshold at 8. An AW leaves once it is
       allocated and all its beats have entered the W skid. The level
       leaves out the head AW in the cycle it leaves.
     - ``model: messages`` (no deadlock).
       ``bench: test=throttle`` (four 16-beat AWs then their data, four
       rounds, two of them all to the same 8 lines)
   * - C4
     - Writes longer than 16 beats, or narrow, were skipped but still
       changed memory, so later correct reads false-failed.
     - high
     - Such writes give ``UNSUPPORTED_WRITE`` and disarm checking until
       software re-arms after rewriting the window. INCR reads of up to 256
       beats are tracked and checked.
     - ``bench: test=errors`` (a 17-beat INCR write gives
       ``UNSUPPORTED_WRITE``, ``STATUS.ARMED`` reads 0, injected reads give
       no ``MISMATCH``, rewrite and re-arm, narrow and FIXED writes)
   * - C5
     - A second write to an open line deadlocks with a read that the
       controller orders behind it. The read holds the entry, the write's
       beats fill the skid, ``throttle`` stops the rest of the burst, and
       the controller waits for it.
     - high
     - A controller rule in *Mocoa-RSB interface*, section Engine contract:
       no accepted read waits for W beats not yet transferred. Chip
       integration must confirm it for the controller.
     - ``model: messages_held_reads`` (deadlock when the controller breaks
       the rule). ``bench: test=conflicts`` and ``bench: test=mixed``
       (ordered reads seeing W beats already transferred and waiting in the
       skid, with a controller that keeps the rule). A controller that
       breaks the rule is not tested, since the block can't prevent it.
   * - C6
     - The one-cycle write bypass of the plan, from a merge to the next read
       of the same bank row, can't be reached. A bank row is one beat
       address, and allocation keeps one open write per line, so two beats
       never read one row a cycle apart.
     - low
     - The bypass is left out of the banks, which saves about 2,000 flops
       and 2,000 multiplexers. An assertion in the write path checks that
       no two beats in flight a cycle apart share a beat address.
       *Mocoa-RSB plan* states the departure with its proof, which was
       reviewed again (section Review of the write bypass departure).
     - ``make bench-assert`` (part of ``make ci``) runs the 12 testbench
       runs with assertions enabled, and none fires.
       ``bench: test=conflicts`` sends pairs of one-beat writes to one beat
       address with back-to-back W beats. ``make bench-assert-cases`` lets a
       second write to an open line through allocation
       (``tests/cases/bench_assert_second_write``), and the assertion then
       fires 4 times in that test. ``make directed`` (part of ``make ci``),
       test ``bypass_timing``: in every case of the section below that it
       drives, the second write to a line reads its row 8 cycles after the
       first write's last commit (9 for the second line of a two-line
       burst). It fails on two writes that read one beat address less than
       3 cycles apart, and the shortest gap it sees is 10 cycles. A bypass
       would serve only a read 1 cycle before that commit.
       ``make directed-cases`` fails the test with the same patch as above.
       ``model: pipeline`` never takes the bypass, and
       ``model: pipeline_overlap`` takes it only when second writes to a
       line may overlap.
   * - C7
     - Read sequence numbers are 10 bits and compared modulo 1024. A read
       that stays outstanding while 512 later reads are tapped looks younger
       than Bs tapped after it, so its legal old bytes may be reported.
     - medium
     - None in the design. *Mocoa-RSB interface* states that a read ends
       before 512 later reads are tapped.
     - Listed. No run keeps a read outstanding that long.
   * - C8
     - The merged flag was taken in the line lookup (c3). A W beat that
       commits at the end of c3 leaves the new row in the shadow and the
       old in the prior, but the flag says unmerged, so the old bytes of a
       read tapped before the write falsely fail.
     - high
     - The merged flag is read in c4 with the bank, and the prior and
       strobes in c5. A write-back that meets the check's bank or prior
       half is displaced, so all three come from the same commits.
     - ``model: pipeline_lookup_flag`` (false fail with the flag at the
       lookup). ``bench: test=conflicts`` (reads returned 0 to 7 cycles
       around a W beat, old data must pass).
   * - C9
     - With the AW queue threshold equal to the W lead, a queued AW that
       waits for a held line keeps the level at the threshold. The engine
       may then not send the rest of the burst ahead of it, and nothing
       drains.
     - high
     - The AW queue threshold (8) is above the W lead (4).
     - ``model: messages_queue_at_lead`` (deadlock). ``bench: test=throttle``
       (four 16-beat AWs ahead of their data).
   * - C10
     - With every B at exactly twice the table depth in cycles, an entry is
       taken three cycles after its AW and again seven cycles after its B,
       so the table is two entries short and lines are allocated up to
       seven cycles after their first beat. With each AW in the cycle of its
       first W beat, two-beat bursts raised ``throttle`` through the W skid
       (eleven beats against a threshold of 8), and with mixed AW leads
       through the AW queue (seven AWs against 5).
     - high
     - The W skid is 16 deep with its threshold at 12, the AW queue 12 deep
       with its threshold at 8, and the B pool holds 16. Both levels then
       stay below their thresholds at the bound, for every AW lead and
       burst mix, at depths 48 and 64.
     - ``bench: test=table`` sends writes alone with every B exactly 2D
       cycles after its AW: two-beat bursts with the AW 0, 1 and 2 cycles
       ahead of its data, then bursts of 2 to 16 beats with leads of 0 to 6,
       and fails on any ``throttle`` cycle. It runs again at B = 2D - 8.
   * - C11
     - After stitching, most chains end on a flop without reset. In
       functional mode ``scan_out`` follows that flop, so it is unknown
       after reset until the flop is loaded.
     - medium
     - The scan stitch puts an AND with ``test_mode`` between each chain's
       last flop and its ``scan_out``, so the port is low in functional
       mode.
     - Found by the project's reset simulation of a placed netlist at
       depth 64 (``scan_out`` unknown in 63 of 63 samples after reset).
       After the fix the same simulation of the depth-48 placement passes
       (``make reset-x`` on ``3_place.odb``), and ``make scan-shift``
       still shifts all sixteen chains.
   * - C12
     - The macro clock window is judged once, on placement estimates, and a
       pin that trails it is accepted. In route-15 four shadow macros are
       clocked after the mean register at SS (bank 2 high 28 ps after), and
       bank 2 high 11 ps after it at FF. Hold into the macros is then met
       only by repair: 1,546 of the 2,048 shadow ``wd_in`` pins are driven
       by hold cells, and the worst FF hold into a macro is +10.2 ps.
     - medium
     - Closed in route-23. The tree stage judges each feed at FF as well as
       SS: a pin must lead the mean register by 12 to 30 ps at SS and by at
       least 8 ps at FF on the placement estimate, and only taps within
       80 um are tried, since a long feed wire keeps its delay at FF and was
       underestimated by 29 ps over 207 um in route-19. Clock gates whose
       registers trail the mean are moved up the tree first. The clock tree
       check measures every macro clock pin against the mean on the routed,
       extracted database and fails on a trailing one. In route-23 every pin
       leads at every corner (at least 4.2 / 3.4 / 3.1 ps at SS / TT / FF),
       hold at FF is +12.5 ps, and 1,295 shadow ``wd_in`` pins are on hold
       cells (route-19: 1,153). Core skew was 82.2 ps at SS in the same
       run. In route-30 the ECO takes eight clock gates to SLVT and the
       feeds of the eight earliest macro pins to LVT, while each pin still
       leads the mean by 12 ps at SS and 8 ps at FF on the ECO's own
       extraction; with sign-off's, every pin leads by at least 1.8 / 1.8 /
       2.1 ps, 1,303 shadow ``wd_in`` pins are on hold cells, and core skew
       is 66.6 ps.
     - Found by reading the route-15 database. The clock tree check fails
       on route-15 (bank 2 high 24.1 ps behind at SS) and on route-19
       (run record *One clock mux per clock, macro clocks after routing,
       ECO slew*), and passes this item on route-23 (run record *Sign-off
       of route-23 from a clean checkout*) and on route-30 (run record
       *Sign-off of route-30 from a clean checkout*).
   * - C13
     - The clock mux built from an AO22 and an inverter (commit 8b3e45c)
       has no consensus term. If ``test_mode`` falls while ``core_clk`` and
       ``scan_clk`` are both high, both trees see a low pulse about one
       inverter delay wide. The synthesized OA222 had the term.
     - low
     - *Mocoa-RSB integration notes* require that ``test_mode`` changes
       only while ``core_clk``, ``ring_clk`` and ``scan_clk`` are low. With
       both data inputs low, the output stays low whatever the select does.
     - Found by reading. No simulation of the pulse was run.
   * - C14
     - With the bank registers kept out of the channels, each read bit runs
       50 to 85 um from the macro to its row register above the channel
       mouth, so the read path is no longer registered beside the macros.
     - low
     - None needed. The worst setup out of a shadow macro at SS is +743 ps
       and the lowest FF hold +145 ps (route-15, flow extraction, typical
       macro views derated 10%).
     - Found by reading the route-15 database.

   * - C15
     - The write path ends a burst on ``wlast`` and never counts its beats
       against ``len``. A W burst with extra beats writes them into lines
       that its AW did not allocate: with AW id0 INCR len 0 at 0x000, AW
       id1 INCR len 0 at 0x040 and three W beats for id0, the third lands on
       id1's entry and id1's own beat reads the same row one cycle later, so
       16 bytes are lost from the shadow. A burst with too few beats leaves
       an entry that no B closes when a line of its AW is allocated after
       its B has closed the burst, and allocation then waits for good.
     - low
     - The write path counts each W burst's beats against its AW's ``len``
       and drops every beat past ``len`` + 1 before the W skid. The open
       entry came from a B applied while later lines of its AW were still
       unallocated, since a beat issues once its own line has an entry and
       the last beat of a short burst can lie in an early line. That beat
       now issues only once its whole AW is allocated, so the B closes
       every line by tag. Each bad burst gives one ``PROTOCOL`` record
       (source 2 long, 3 short) with the AW's ID and address. Laid into the
       routed database as a functional ECO.
     - ``bench: test=wburst`` (the case above and an INCR ``len`` 3 burst
       with ``wlast`` on its third beat, among ordinary traffic, the shadow
       checked by reads). ``model: messages_bursts`` and ``model:
       pipeline_bursts``. The variant ``pipeline_short_early``, with the
       short burst's last beat free to issue early, ends on a B applied
       before every line of its AW has an entry. A write-path assertion
       checks that a burst's last beat never issues before its AW is
       allocated (``make bench-assert``). ``make directed`` (part of
       ``make ci``) runs ``long_burst`` and ``short_burst`` on the RTL of
       release 1.1, where both must end in BENCH FAIL, and on the patched
       RTL of release 1.2, where both must pass. In ``long_burst`` on
       release 1.1 the second beat of id0 writes all 32 bytes at 0x020, and
       id1's beat reads 0x040 one cycle after the third beat, so the third
       beat's write-back is overwritten. In ``short_burst`` (INCR len 3 at
       0x120 with ``wlast`` on the third beat, while an earlier write holds
       line 0x180 until its B) the entry of line 0x180 stays open on release
       1.1.

   * - C16
     - The testbench's ``drain()`` waits 40 quiet cycles, but freeing an
       entry that a read holds can take about 53. Seeds of ``conflicts``
       other than the one in the twelve runs then fail on the unchanged
       RTL: a missing record for a stale read (seeds 4, 6, 24 and 36 of 1
       to 80) and ``throttle`` high with the port idle (seeds 9, 17, 34, 37
       and 77). *Mocoa-RSB interface* gives no bound on the free.
     - low
     - Mended in the bench. ``drain()`` waits until every read has its last
       beat and every write its B, then until 166 cycles after the last
       transfer, and fails if ``throttle`` is still high there. The bound is
       the free of a held entry, 55 cycles after its read's last beat (5 in
       the tracker, up to 48 for the table's scan, 2 to release), and a chain
       of up to nine writes to that line at 11 cycles each and one more for
       each of up to twelve skid beats. The check that only the read level
       raises ``throttle`` with no write in the block waits as long after a
       read tapped before a B, since such a read holds the entry and the
       write behind it. The design is unchanged.
     - Found by running ``conflicts`` with seeds 1 to 80 outside the
       sign-off. ``make regress`` (run record *Seed regression of the
       testbench*): all twelve tests over seeds 1 to 100 on the RTL of
       8b3e45c pass 1200 of 1200 runs with the bench of 0409ed6, against
       1184 with the bench of 5aead06.
   * - C17
     - ``fail_data`` has no reset and reads unknown in four-state
       simulation until the first record, also in scan shift. The bench's
       check for unknown outputs in scan shift runs two-state, as the
       sign-off builds it, so it can't fail.
     - low
     - None in the design: ``fail_data`` is qualified by ``fail_valid``.
       The check is listed as one that can't fail.
     - Found by running the bench four-state with the simulator.
   * - C18
     - Synthesis warns that the reads of ``skid_data`` and ``skid_strb`` by
       ``issue_index`` in ``rsb_write_path`` can index past the 12 skid
       entries, since the index has four bits.
     - low
     - None needed. A reset sets ``issue_pointer`` to 0, and it then moves
       only by the skid's wrapping increment or back to ``pending_index``,
       which a displacement takes only while ``pending_valid`` is high and
       which then holds the pointer of two cycles before, so it stays in
       0 to 11. ``issue_index``
       copies it every cycle and is in range from the second cycle of a
       reset on. The bus registers that take the read load only while
       ``issue_valid`` is high, which a reset clears and only a grant sets,
       one cycle after ``issue_pointer`` was read. A read past 11 can occur
       only before the first reset, with those registers' clock gated off.
     - Found by reading the RTL behind the warning. The equivalence check
       already takes the reference's unknown values of these reads as free.
   * - C19
     - Sign-off leaves mutant 16 alive: the read tracker's store
       (``u_read_tracker.u_store``) written on the falling clock edge.
       No run of the bench fails with it.
     - low
     - None: the mutant changes no output under the engine contract. The
       store's write inputs come from registers of the same clock and are
       steady through the cycle, so an early write differs only for a read
       of the same slot in the same cycle. An R beat reads the head slot of
       its ID, which is always in use, and an AR writes the lowest free
       slot. The two meet only when all 64 slots are in use and one more AR
       arrives, which ``throttle`` forbids (threshold 60, four more
       transfers at most) and the tracker's own assertion flags. No check
       can kill it without breaking the contract.
     - Reproduced by hand on a copy of the RTL. Every output in every cycle
       equals that of the released RTL over the twelve tests and seeds 1 to
       10 (120 runs), and the twelve runs with assertions pass. A scratch
       run outside the project that ignores ``throttle``, with a gapless
       read in slot 0 returning while ARs 65 to 80 arrive, differs on
       ``fail_data``: that read's records take their beat addresses from the
       overwritten slot one beat earlier.
   * - C20
     - Sign-off leaves control mutant 93 alive: ``valid2`` of the checker
       set instead of cleared while the core is in reset or stopped.
       No run of the bench fails with it.
     - low
     - None: the mutant changes no output under any inputs. ``valid2`` only
       enables the clock of ``data3``, the R data for the skid compare and
       the later stages. It is cleared by the same flush as the read
       tracker's ``p2_valid``, so a beat in stage 3 always had ``valid2``
       high in the cycle before, with or without the mutant, and ``data3``
       holds that beat's data. The mutant only loads ``data3`` in more
       cycles, while no beat is in stage 3, and the later stages and the
       fail record take it only for beats. The same holds with ``valid2``
       stuck at 1 in every cycle. Sign-off's proof gives up on it within its
       time, so it stays a survivor.
     - Reproduced by hand on a copy of the RTL, both as set in reset and as
       stuck at 1. Every output in every cycle equals that of the released
       RTL over the twelve tests and seeds 1 to 10 (120 runs each), and the
       twelve runs with assertions pass.
   * - C21
     - With the drain of C16 mended, sign-off leaves mutant 23 alive: bit
       16 of the prefix OR in the write table's pick of newly closed
       entries stuck at 1. Entries 17, 21 and so on to 45 are then never
       picked as newly closed and are freed only by the scan of held
       entries. The 40-cycle drain had caught it as a missing record.
     - low
     - Killed in the bench. The interface now states what the RTL keeps
       (*Mocoa-RSB interface*, section Write table): an entry that no read
       holds is freed six cycles after its B, and a waiting AW takes it in
       the next cycle, so one-beat writes at a 64-byte stride with each B N
       cycles after its AW sustain at least 48 / (N + 10) beats a cycle.
       ``table`` now sends such writes with N = 48 and fails below 0.828.
       The RTL gives 0.904, the mutant 0.686 to 0.692, since its eight
       entries wait up to a round of the scan. Mutant 26, a scan that never
       visits entry 34, is killed by ``table`` too, which writes every line
       again after its slow read ends.
     - bench: test=table. Mutant 23 by hand on a copy of the RTL fails
       ``table`` in seeds 1 to 8 of 8 and the RTL passes them
       (``make regress-cases``, case ``bench_regress_late_free``). The
       sign-off's function checks on the bench of commit ac272dc catch it
       in ``table`` seed 4.
   * - C22
     - On release 1.2's RTL, sign-off leaves mutant 22 of its draw alive:
       ``w_short`` stuck at 0 where the line offset is chosen, so the last
       beat of a short burst issues once its own line has an entry. No run
       of the bench failed with it, since every short burst of ``wburst``
       had all its lines allocated before its B.
     - low
     - Killed in the bench. ``wburst`` adds a short burst over lines 40 to
       42 whose line 42 is held by an earlier write with a late B, so the
       burst's B comes before that line is allocated. The lines are then
       written again and read back, and an entry that the B left open
       stalls the port.
     - bench: test=wburst. The mutant by hand fails ``wburst`` in seeds 1 to
       24 of 24, and the RTL passes them. The sign-off's function checks on
       release 1.2's sources catch it in ``errors,wburst`` seed 7, and every
       mutant drawn in the W burst logic is caught.
   * - C23
     - On the RTL of release 1.3 with the three repairs, sign-off leaves
       mutant 27 alive: ID 1's write of ``alloc_entry`` into ``list_head``,
       under ``if (apply_single)``, is enabled on every apply.
     - low
     - None possible. When an apply finds more than one burst in ID 1's
       list, the ``else`` arm writes ``apply_next`` into the same register
       in the same cycle, and that later write wins, so ``list_head[1]``
       takes the RTL's value in every cycle. The sign-off's prover gave up
       on it in its time.
     - The mutant by hand and the sign-off's mutated design give outputs
       equal to the RTL's in every cycle over the twelve tests at seeds 1 to
       10. The fault that the mutant's wording suggests, ``if (1'b1)`` in
       the source, fails 10 of the 12 runs.
   * - C24
     - Sign-off leaves mutant 106 alive: the clear of ID 12's
       ``complete_count`` is enabled in every cycle, not only in reset.
     - low
     - None possible. The count's update is enabled in exactly the cycles
       out of reset and is the later write to the same register, so it
       overrides the clear, and reset still clears the count.
     - As C23, outputs equal in every cycle over 120 runs. A reset value of
       1, which the wording also suggests, fails 9 of the 12 runs.
   * - C25
     - Sign-off leaves mutant 107 alive: the open gate of
       read tracker slot 19 is enabled whenever slot 19 is the lowest free
       slot, even with no AR.
     - low
     - None possible. The extra clocks load only a free slot's
       ``holds``, ``low``, ``high`` and sequence number, which the hold
       query reads only with the slot's valid bit set, and an AR that takes
       the slot loads all four in both designs. It is a power-saving enable
       whose extra loads nothing uses, which the sign-off's prover did not
       settle in its time.
     - As C23, outputs equal in every cycle over 120 runs, while slot 19's
       ``low`` changes 28 times in the workload run.
   * - C26
     - On route-41 (commit b012048) sign-off leaves mutant 30 alive: in the
       B pool's same-ID check, place 13 compares place 12's ID with place
       5's instead of its own. No run of the bench fails with it.
     - low
     - The mutant can hold a ready B for a cycle and more. It shows when 14
       Bs wait, places 0 to 12 are not ready, places 5 and 12 share an ID
       and place 13's burst has merged: the RTL applies place 13's B in the
       next cycle, the mutant holds it until place 12's clears, and the
       held line keeps ``throttle`` high about 29 cycles longer. The engine
       contract allows it: a burst to one bank held in the W skid by check
       reads, a second write to its line that stops allocation with 12 AWs
       queued behind it, each B one cycle after its beat and the held
       write's B last.
     - ``directed: pool_order`` builds that state, checks that no transfer
       comes more than four cycles after the throttle level rises, and
       requires place 13's B to apply in the cycle after its tap, the table
       to drain and the shadow to read back. It passes on the RTL at seeds
       1 to 6 and fails on a copy with the mutant at every seed ("ID 0's B
       applied 30 cycles after its tap, expected 1"); case
       ``directed_pool_order`` keeps that copy in ``make directed-cases``.
       The sign-off's mutants check runs only the top-level bench, so it
       still counts the mutant as a survivor.
   * - C27
     - On route-41 sign-off leaves mutant 17 alive: the core clock mux's
       scan clock input inverted. No run of the bench fails with it.
     - low
     - Open. In ``func`` the input is not selected and nothing changes. With
       ``test_mode`` high every core register is clocked on the falling
       edge of ``scan_clk``, and entering test mode can give an extra edge.
       The bench's scan run changes no core input, so the core state and
       the outputs stay equal: the sign-off's mutated design with the mutant
       selected gave outputs equal in every cycle over the twelve tests at
       seeds 1 to 10. A scratch bench, outside the project, that holds
       ``core_rst_n`` low and enters test mode sees ``throttle`` fall at the
       first rising ``scan_clk`` edge on the RTL and at the first falling
       edge, or at once when ``core_clk`` is low, with the mutant.
     - None yet. A check in the bench's scan run that ``throttle`` stays
       high until the first rising ``scan_clk`` edge after test mode is
       entered with ``core_rst_n`` low, and is low just after it, would
       catch it. It was not written, since the scan run is part of the
       sign-off's bench and the route-41 sign-off had already run.

The first review also recomputed the budgets by reading. The runs have since
replaced its figures.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Budget
     - By reading
     - Measured
   * - L outline
     - 380 by 235 um, 66,975 um2, 51.3% with 8,000 um2 of cells
     - 383.29 by 239.76 um, 68,924 um2, 51.9% with 9,471 um2 of cells
       (place-5)
   * - Shadow row and pin strips
     - 347.5 um row, at least 6.8 tracks a pin
     - 347.76 um row, 31.2 um strip, every pin on its own track with one
       free beside it (place-5)
   * - Buses over the row
     - M6 gives 1,312 tracks for about 800 bus wires, if each return bus is
       one chained bus
     - Return buses built as two chains. Global route overflowed at the
       bottom of the middle bank channels (route-2, route-10) until soft
       blockages kept placement out of the channels (route-11 on).
   * - Heaviest core stage
     - About 0.85 ns of 1.25 ns at SS, in the read path
     - The write table's per-ID burst list update, 1,070 ps of arrival at
       placement (place-4)
   * - Hold into the macros at FF
     - Macro clocks about 30 ps early, or 3.5% of cell area in buffers
     - Shadow macro clocks 23 ps early to 28 ps late, hold buffers 1.4%
       at the tree stage (route-15, see C12)
   * - Fail-stream outputs
     - Close only with their registers at the pins
     - Registers at the pins, met at placement (place-5)

Review of the write bypass departure
------------------------------------

The requirements fix a one-cycle write bypass in the banks, and the design
leaves it out (C6). The departure was reviewed again from the requirements
and *Mocoa-RSB plan* alone, with the cases below worked through the plan.
The gaps were then answered from the RTL, and the plan's section on the
departure was rewritten from the answers. The last column names what the
test ``bypass_timing`` of ``make directed`` drives, with c the cycle in
which the first write's last beat commits.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Case
     - Verdict from the plan
     - ``make directed``, test ``bypass_timing``
   * - INCR burst across two lines, then a burst to one of them
     - Holds if issue waits for the entry of its own burst (G1) and
       allocation sees the previous cycle's entry (G2)
     - Driven. The second write reads its row in c+9, since the burst's
       second entry is freed a cycle after its first.
   * - WRAP of 2 and 4 beats from mid-line, two one-beat writes to the two
       halves of one line
     - Holds if a WRAP allocates each line once (G7). The halves are
       different rows.
     - Driven, each followed by a write to its line. Row read in c+8.
   * - Two AWs to one line in consecutive cycles, same and different IDs,
       early and late Bs
     - Holds with G1 to G3. An early or error B can't hasten a free.
     - Driven, all four. Row read in c+8, counted from the B where it is
       tapped after the commit.
   * - Error B, unsupported write between two writes to a line,
       out-of-window write
     - Holds if a null marker counts and replays like a beat (G4). A burst
       partly in the window was not covered by the plan (G6).
     - Driven, with an error B for the first write. Row read in c+8. A
       burst partly in the window is not driven.
   * - Core reset mid-burst, ring reset alone
     - Holds, but the reason (the taps stay off until a restart) was not in
       the plan (G5)
     - Not driven, since the taps and the ring are outside the bench
   * - Displacement while a second write to the line waits
     - Holds with G4
     - Driven. A check read displaces the first write-back once, and the
       chain runs from the replayed commit. Row read in c+8.
   * - Reads holding entries, the 512-read limit
     - Holds. Reads only delay a free.
     - An entry held by a read is freed by a later pass of the free check
       (40 cycles after the read ends), and the second write reads its row
       3 cycles after the free. The 512-read limit is not driven.

Every gap was a missing statement in the plan, not a fault of the RTL:

- G1. Issue waits until allocation has passed the beat's line in its own AW
  (the beat carries its AW's sequence number). The CAM at issue only finds
  the index, and an assertion in the write table checks that it hits one
  entry.
- G2. The allocation compare reads entry registers written at the end of the
  allocating cycle, so it sees the previous cycle's allocation.
- G3. A tag is the index of the burst's first entry and is not given out
  again before that entry is freed. A close matches open entries only.
- G4. A null marker is counted in its commit slot and is cancelled and
  replayed like any beat.
- G5. A stop or core reset clears the issue stages with the tables, and the
  taps stay off until a ring command restarts the core.
- G6. The line key, the bank and the row all come from the same
  window-relative beat index. A legal burst can't leave the window, since it
  crosses no 4 KB boundary.
- G7. A WRAP burst allocates each line of its wrap container once, from the
  lowest.
- G8. The plan claimed more than its evidence. The model leaves out the
  parts where G1 to G5 sit, and the model section listed ``pipeline_overlap``
  as a variant that must end on an error. Both are corrected.
- G9. The issue rule's "next cycle" is the cycle of the row read.

The directed bench (``tb/write_path``) holds the write path, the write
table and the eight banks, wired as in the top. It drives the tap registers
and the checker's bank port, and answers the free queries as the read
tracker would, with no read outstanding except in the case of a held
entry. It runs with the RTL's assertions enabled.
After each case it reads the shadow back through the bank port and compares
it with the bytes written, and it checks that the write table empties. It
measures this chain in every driven case, with the B pooled before c:

=====  ====================================================
Cycle  Step
=====  ====================================================
c      Last beat of the first write commits
c+1    B applied
c+2    The burst's entries closed
c+5    Entry freed
c+6    Line allocated to the second write
c+7    The second write's beat granted
c+8    The second write reads its row
=====  ====================================================

A B tapped in cycle b after the commit runs the same chain from b. A bank
of its own, driven directly, shows what a bypass would serve: a row read in
c-1 returns the row without the commit of c, the arbiter keeps reads out
of c, and a read in c+1 returns the merged row. The bypass would matter
only for a read in c-1, nine cycles before the second write's. The bench
fails on two writes that read one beat address less than three cycles
apart, and the shortest gap that it sees is 10 cycles.
``make directed-cases`` lets a second write to an open line through
allocation, and ``bypass_timing`` then fails on rows read one cycle apart,
on the chain and on the shadow. The same work found the W burst length
hazard listed as C15, which ``long_burst`` and ``short_burst`` show.

Review of the macro clock gates
-------------------------------

Release 1.3 puts a clock gate in front of every macro clock pin (*Mocoa-RSB
plan*, section Macro clock gates). The change was reviewed from the
requirements and the plan alone, before the RTL was merged, on the cases of
an enable's setup at SS, a shadow read at FF behind a gated clock, two
accesses to a bank one cycle apart, a bank idle for many cycles and then
read, the log's two clocks, scan shift and capture, and each reset alone in
mid-traffic with an access in the first cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 32 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The log is empty at pointer 5 when ``ring_rst_n`` falls. The core
       stores a record in word 5. If the ring reset held the log's hidden
       term off, no read edge would follow the write, and the first head
       shown after the reset would be the word of the previous lap.
     - medium
     - The RTL takes empty from the pointers, which neither reset alone
       clears, so the read port goes on reading while the ring is in reset.
       The plan now says so.
     - Reasoning on the RTL. No run drives this exact sequence. The
       bench's ring reset alone (``bench: test=resets``) resets the ring
       with records in the log, and the bench is locked for this release.
   * - M2
     - The ECO of route-30 made early macro pins later by giving their feed
       buffers an LVT or RVT twin (core skew 82.2 ps before, 66.6 ps
       after). The RTL's gate is an RVT cell already, so an early pin could
       not be slowed and skew would return toward 82 ps.
     - medium
     - The gates stand in their SLVT twin from the tree stage on, and the
       ECO's Vt step treats them as it treated the feed buffers.
     - Own clock tree check of the release 1.3 runs (core skew over all
       sinks at SS).
   * - M3
     - The plan's window (12 to 30 ps before the mean at SS, 8 ps at FF)
       contradicts route-30's least lead of 1.8 ps at SS and 2.1 ps at FF,
       and the FF hold of the macro inputs was argued from the window.
     - medium
     - The window is a tree-stage estimate, which the plan now says. Hold
       into the macros rests on hold repair and the sign-off's FF hold on
       the extracted layout, and the own clock tree check requires every
       macro pin to lead the mean at SS, TT and FF.
     - Sign-off ``slack`` (hold at FF), own clock tree check.
   * - M4
     - The log's read gate is on ``ring_clk``. Hung on a ring leaf like a
       register, its pin would trail the ring registers by the gate's delay
       and the read address would need more hold.
     - low
     - The read gate is fed from the ring tree against the ring registers'
       mean, with the same window as the core gates.
     - Tree stage log of the release 1.3 runs, sign-off ``slack``.
   * - M5
     - The strobe store's write port runs on every written beat and the
       tracker's read port on every R beat, so at one beat a cycle each
       draws about 2.15 mW at its clock pin alone, above the 0.6 mW per
       two-port that the IR analysis takes.
     - low
     - The IR analysis keeps the specification's macro figures, which stay
       locked. The plan states which pins gain nothing, and the integration
       notes give the macro power of the workload run beside the figures
       of the IR analysis.
     - Sign-off ``power`` and ``ir``.

   * - M6
     - Not a review finding but a change made beside the gates. The 1,029
       flops of the fail output are clocked in every cycle, although a
       record enters only on a fail, and took 0.98 mW of route-35's
       99.4 mW.
     - low
     - Each FIFO slot, holding register and the log record register has a
       clock gate enabled by its own write. Their enables had 231 to 274 ps
       of setup slack at SS in route-35. ``fail_data`` stays ungated, since
       ``fail_ready`` reaches it with 64.5 ps to spare.
     - ``bench: test=errors``, ``test=backpressure`` and the other runs
       that make records; sign-off ``power``.

The other cases held. The enable's setup keeps about 200 ps at SS with the
gate's delay and setup counted at 100 ps. Accesses in two adjacent cycles
pass both edges, since the gate's latch is open in every low phase, and the
missing write bypass is the same declared departure as before. An idle bank
keeps its contents and its row register has its own gate. In ``shift`` the
test enable holds every gate open as in release 1.2, and with ``test_mode``
high and ``scan_en`` low the gates follow the functional enables. The
enables are unknown only until the synchronous reset acts, and the log head
is shown only from a non-empty log, so the four-state reset simulation
gains no unknown control output.
