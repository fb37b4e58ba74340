Mocoa-RSB design review
=======================

The plan was reviewed against the requirements by reading, first before any
design work (R1 to R12) and again after the changes to the micro-architecture
(C1 to C5). Each finding was shown with a failing case worked through the
plan. The findings and their fixes, as now built, are below. A run name
``bench: test=...`` stands for the testbench run that covers the case, and
``model: ...`` for a protocol model run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 34 24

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
     - ``model: ...`` (message model, deadlock),
       ``bench: test=...`` (second write to a held line with reads
       outstanding)
   * - R2
     - A single-beat write's B, tapped one cycle after its W beat, closes
       the entry before the beat allocates. The entry leaks and keeps a
       stale prior.
     - high
     - A B waits in the B pool until the last beat of its burst has merged.
     - ``bench: test=...`` (B one cycle after ``wlast``, and with the W path
       stalled by bank conflicts)
   * - R3
     - Two AWs to one line in consecutive cycles. Entries opened at the
       first W beat, so the second AW found none and raised a false overlap
       record.
     - high
     - Entries are allocated at the AW, in AW order, for every line of the
       burst. A conflicting AW waits at allocation. There is no overlap
       record.
     - ``bench: test=...`` (back-to-back AWs to one line, and 3-beat bursts
       that share a line)
   * - R4
     - A read served before a write returns old data after the W beat is
       tapped. The check takes the forwarded new row while the prior store
       is still stale, giving a false fail.
     - high
     - A half counts as merged only once its write-back and prior are both
       stored. Until then the shadow holds the old bytes and the W skid
       compare accepts the new ones. Since C1 the check never waits.
     - ``model: ...`` (pipeline model),
       ``bench: test=...`` (R of an older read one to three cycles after a
       W beat to its line)
   * - R5
     - At depth 64, with B at 120 cycles and one slow read always
       outstanding, every entry is held about 190 cycles. Writes fall to
       0.64 beat a cycle.
     - medium
     - An entry is held only for reads that cover its line and were tapped
       before its B, counted per entry with read sequence numbers.
     - ``bench: test=...`` (workload with slow reads to other lines, and its
       throughput figure)
   * - R6
     - A read held for 300 cycles keeps all 64 entries. The next write's
       beat finds no entry, so the 4-deep W skid overflows, or a table-full
       throttle holds R and deadlocks.
     - high
     - Allocation at the AW. W beats wait in the W skid, whose level raises
       ``throttle``, and R is never held. The W skid is now 12 deep (C1).
     - ``bench: test=...`` (table filled with a slow read outstanding)
   * - R7
     - Read R0 of line X is outstanding. A write to X waits for an entry.
       R0's beats wait for that write's merge while the entry waits for R0.
     - high
     - A read never waits for a W beat. It compares against the beats still
       in the W skid.
     - ``model: ...`` (message model, deadlock),
       ``bench: test=...`` (this sequence)
   * - R8
     - Log write pointer 50, read pointer 37. A core reset alone clears the
       write pointer, four Gray bits change at once, and the ring side
       counts 219 records. A ring reset alone replays 37 records.
     - high
     - The log pointers keep their values across a reset of one domain
       alone. They clear only when both resets are asserted together, or by
       ``LOG_CLEAR`` through the handshake.
     - ``bench: test=...`` (each reset alone, and both together, with
       records in the log)
   * - R9
     - AW id 2 to line P before a core reset, AW id 2 to line Q after it.
       The old B closes Q early, and a later read of Q false-fails.
     - high
     - After a core reset the taps are ignored until a ``START`` command
       given with the port idle. Checking stays disarmed until the window
       has been written again.
     - ``bench: test=...`` (core reset in mid-traffic, and an access in the
       first cycle after it)
   * - R10
     - An AW in c0 gives ``throttle`` in c2 and the engine stops in c4,
       but the contract let its W beats arrive from c3 with no headroom for
       them. A combinational ``throttle`` misses its 625 ps output budget by
       about 350 ps of cells.
     - high
     - ``throttle`` is a register at its pin, driven by levels. Every
       throttled level keeps four transfers of headroom above its
       threshold. No gap between AW and W is required.
     - ``bench: test=...`` (no level overflows with the engine at its slowest
       allowed response). Not yet covered: placed timing of ``throttle``.
   * - R11
     - Single-beat writes at a 64-byte stride open one entry a cycle. With
       B at 100 cycles, inside 2 x 64, the table fills at 0.64 beat a cycle.
     - high
     - The throughput condition is stated exactly in *Mocoa-RSB interface*:
       whole-line INCR bursts, B within twice the depth of its AW, no read
       of a written line outstanding past its B. The depth stays within
       the 64-deep macros.
     - ``bench: test=...`` (workload at the condition, with the throughput
       figure), ``bench: test=...`` (outside it, showing ``throttle`` and no
       lost beat)
   * - R12
     - Single-beat writes at a 256-byte stride all land in one bank pair.
       Each needs a read and a write-back, so at most half a beat a cycle
       is possible.
     - medium
     - None in the design, because the macros are single-port. The
       condition is stated, and ``throttle`` covers the stream through the
       W skid level.
     - ``bench: test=...`` (one-bank write stream with no lost beat)
   * - C1
     - R can't be stopped, and check reads could be delayed by reserved
       write-back slots, merge waits and prior-store conflicts. Nine write
       lines meeting the check stream overflow an 8-deep R skid.
     - high
     - Check reads take every slot they need (bank, prior store, strobe
       store) and never wait for a merge, since they forward from the W
       skid. The R path is a fixed pipeline with no skid. A displaced
       write-back is replayed from the W skid, now 12 deep, whose level
       stalls only the W side through ``throttle``.
     - ``model: ...`` (pipeline model),
       ``bench: test=...`` (check stream against write-backs in the same
       banks and prior macros)
   * - C2
     - A write's B passes while an older read holds the entry. The prior of
       any existing entry was accepted for any read, so a read tapped after
       the B passed with stale bytes.
     - high
     - The entry stores the read sequence number at its B's tap (S_B), and
       the prior is accepted only for reads tapped before it. Listed
       weakness: a read tapped after a B whose W beats still wait in the W
       skid may pass with old bytes.
     - ``bench: test=...`` (read after a B while an older read holds the
       entry). The listed weakness is accepted and not tested as a fault.
   * - C3
     - The AW queue's level raised ``throttle``, which stopped the W beats
       that the queue needed to drain: four 16-beat AWs, then their data.
     - high
     - AW queue 9 deep with its threshold at 5. An AW leaves once it is
       allocated and all its beats have entered the W skid. With five
       queued, the four-AW rule means the oldest has all its beats.
     - ``model: ...`` (message model, deadlock),
       ``bench: test=...`` (four 16-beat AWs ahead of their data)
   * - C4
     - Writes longer than 16 beats, or narrow, were skipped but still
       changed memory, so later correct reads false-failed.
     - high
     - Such writes give ``UNSUPPORTED_WRITE`` and disarm checking until
       software re-arms after rewriting the window. INCR reads of up to 256
       beats are tracked and checked.
     - ``bench: test=...`` (long and narrow writes followed by reads, and
       long INCR reads)
   * - C5
     - A second write to an open line deadlocks with a read that the
       controller orders behind it. The read holds the entry, the write's
       beats fill the skid, ``throttle`` stops the rest of the burst, and
       the controller waits for it.
     - high
     - A controller rule in *Mocoa-RSB interface*, section Engine contract:
       no accepted read waits for W beats not yet transferred. Open for
       chip integration to confirm for the controller.
     - ``bench: test=...`` (controller model that keeps the rule). Not
       covered for a controller that breaks it, which the block can't
       prevent.

The first review also recomputed the budgets by reading and found them met.
These figures are estimates until the runs named in *Mocoa-RSB plan* replace
them.

- The L of 380 by 235 um has 66,975 um2, 51.3% used with 8,000 um2 of cells.
- The macro row (347.5 um) and the pin strips fit, with at least 6.8 tracks a
  pin.
- M6 over the macro row gives 1,312 tracks for about 800 bus wires, if each
  return bus is one chained bus.
- The heaviest read-path stage is about 0.85 ns of 1.25 ns at SS.
- Hold into the macros at FF needs their clocks about 30 ps early, or about
  3.5% of cell area in buffers without it.
- The fail-stream outputs close only with their registers at the pins.
