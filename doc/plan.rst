Mocoa-RSB plan
==============

Mocoa-RSB is the response scoreboard of one DDR5 subchannel in the memory
tester. It listens to the 256-bit AXI4 port between the pattern engine and the
subchannel's memory controller, keeps a shadow of a 64 KB window of memory, and
reports every returned byte that the memory could not legally have held. What
is seen at the ports is specified in *Mocoa-RSB interface*. This plan describes
the design as built behind it.

The design
----------

The block is one flat level, ``mocoa_rsb``, in ASAP7, with 21 SRAM macros. It
is timed at 800 MHz at SS (0.63 V, 100 C) with 5% OCV. It is hardened once and
placed eight times, one copy per subchannel, with the subchannel's controller
in the notch of its L-shaped outline. With the write table at 48 entries it
synthesizes to about 58,000 cells (see Write table depth).

We track writes by line. A line is 64 bytes, two beats, one BL16 burst on a
32-bit subchannel.

- Each line of a write takes one write-table entry, allocated in AW order
  before any beat of that line merges. A second write to a line that still has
  an entry waits inside the block.
- Every write beat is a read-modify-write of its shadow row, because the
  macros have no byte mask. The merge also stores the pre-merge row (the
  prior) and the strobes in the line's entry.
- A returned byte passes when it equals the shadow, or the prior of an open
  write under that write's strobe, or the data of a write beat still waiting
  in the W skid buffer.
- An entry is closed by its B and freed once no read that covers its line and
  was tapped before that B is still outstanding.
- Checking is armed over the register ring after the engine has written the
  window. Before that, writes merge and reads are tracked but not compared.

The block can't stall the port. R and B are never held, and ``throttle`` stops
only AW, AR and W at the engine. It is raised only by levels that drain without
new transfers. Check reads have priority over every write access they meet, so
the R path is a fixed pipeline with no buffer. A write-back that a check read
displaces is replayed from the W skid buffer.

Units
-----

======================  ==========  ================================================
Unit                    Clock       Contents
======================  ==========  ================================================
``mocoa_rsb``           core, ring  Clock muxes, reset synchronizers, the
                                    ``throttle`` register, the two return chains
                                    of the banks, the clear of transaction state
                                    while the core is stopped
``rsb_tap``             core        Pin registers of the five channels, one clock
                                    gate per channel. Transfer flags are gated
                                    by reset and ``STARTED``.
``rsb_write_path``      core        AW queue (12), W skid buffer (16, one clock
                                    gate per entry, also the replay buffer),
                                    allocation one line a cycle, the four-stage
                                    issue pipeline, the compare of an R beat
                                    against the 16 skid entries, the W burst
                                    count and its ``PROTOCOL`` record
``rsb_write_table``     core        WRITE_TABLE_DEPTH entries of line, burst tag,
                                    merged halves, closed flag and S_B. Line
                                    CAMs for allocation, issue and check. Burst
                                    lists per ID, the B pool (16), the free
                                    check, the prior and strobe stores.
``rsb_bank`` (x8)       core        Two 256x128 macros, read row register beside
                                    them, write data register, merge under
                                    strobes. No bypass register.
``rsb_bank_arbiter``    core        Grant and displacement decisions for the
                                    next cycle, check read first
``rsb_read_tracker``    core        64 outstanding reads in a 64x64 two-port,
                                    line ranges and sequence numbers in flops
                                    for the free check, per-ID lists, beat
                                    counters, read sequence counter
``rsb_checker``         core        Stages c3 to c7, the R data delay line, the
                                    byte compare, ``MISMATCH``, ``READ_ERROR``
                                    and ``PROTOCOL`` records of R beats,
                                    checked-beat and unsupported-burst counters
``rsb_fail_out``        core        Holding registers of the other record
                                    sources, fail FIFO (8), drop count, fail
                                    stream, write side of the log
``rsb_fail_log``        core, ring  128x64 two-clock log with Gray-coded pointers
``rsb_ring_node``       ring        Ring node, ``CONTROL``, ``WINDOW`` and status
                                    registers, read side of the log
``rsb_config_sync``     ring, core  Request and acknowledge handshake for
                                    commands, status snapshots
Wrappers                            ``rsb_sram_256x128``, ``rsb_sram_64x256``,
                                    ``rsb_rf_64x64``, ``rsb_rf_128x64``,
                                    ``rsb_clock_gate``, ``rsb_clock_mux``,
                                    ``rsb_sync``, ``rsb_reset_sync``
======================  ==========  ================================================

Compared with the first plan there is no R skid buffer and no AR queue (the
tracker takes one AR every cycle), the W skid buffer is 16 deep instead of 8,
and the AW queue 12 deep instead of 8. The reasons are cases C1, C3 and C10 of
*Mocoa-RSB design review*.

Banks interleave on beat address. The bank is address bits [7:5] and the row
bits [15:8], so the two halves of a line sit in adjacent banks and an
incrementing burst visits every bank in turn. A bank row holds exactly one
beat address of the window.

The eight banks drive two return buses, the check row and the pre-merge row
for the prior store. Each bus is an OR chain through the banks, one from
bank 0 up to bank 3 and one from bank 7 down to bank 4, so that both meet
under the hub above the middle of the row.

Read path
---------

Cycles count from the R beat on the pins in c0.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
c1     R tap register. The head slot of ``rid`` (flops) selects the tracker
       slot, and the 64x64 read is presented.
c2     Tracker word and the per-ID beat counter give the transfer's address
       as AXI4 gives it: the base plus the beat count shifted by the
       transfer size, under the wrap mask, with the start address's low bits
       on the first beat. Registered.
c3     Line CAM of the write table gives entry and hit, registered. The R
       data is compared per byte, under strobe, with every W skid entry of
       the same beat address, giving a 32-bit new-value vector. The bank is
       known, so the arbiter plans the next cycle.
c4     Check read of the bank. Merged flag, closed flag and S_B of the entry
       are read and give the prior-allowed bit.
c5     Prior store and strobe store read when the lookup hit. Bank output
       registered beside the macros. A read whose last beat is here ends.
c6     Shadow row on its return chain, prior and strobes, registered at the
       checker
c7     Byte compare
c8     Record register
c9     Fail FIFO
c10    ``fail_valid`` and ``fail_data`` registers
=====  ==================================================================

A byte passes when it equals the shadow, or its new-value bit is set, or the
prior is allowed, the strobe covers the byte and it equals the prior. The prior
is allowed when the lookup hit, the half has merged, and the entry has no B yet
or the read was tapped before S_B.

The first plan had one cycle of the ten to spare. We used it to read the prior
and strobe stores in c5, one cycle after the flag lookup that gives their
entry, which saves a 256-bit register stage. The record is on the pins in c10,
exactly the specification's limit. The testbench measured 10 cycles
(``bench: test=latency``, commit 8fb869c).

The merged flag is read in c4 with the bank, not in the c3 lookup. A flag taken
in c3 misses a commit made at the end of c3, whose old bytes then fail although
its write is open (model variant ``pipeline_lookup_flag``, case C8). A write-back is displaced
when the check reads its bank in c4 or its prior half in c5, so the row, the
flag and the prior that one beat sees come from the same commits.

Write path
----------

A W beat passes its tap register and enters the W skid buffer in the next
cycle, with its beat address from the AW queue's W-side pointer and beat
counter. A beat tapped in the same cycle as its AW takes the AW from the tap
register. The beat stays in the skid until its merge commits. Beats of a null
write (out of window or unsupported) are dropped, except the last, which
enters the skid as a marker so that the burst ends in order.

Allocation takes the oldest unallocated AW, one line a cycle:

- A line whose address has an entry waits until that entry is freed, and every
  later AW waits behind it. Lines already allocated keep their entries.
- The next AW is loaded in the cycle that allocates the last line of the
  current one, so a one-line AW takes one cycle.
- The allocator runs at most two AWs ahead of the AW whose beats are arriving,
  so entries are held from shortly before their beats and not from the AW.
- Entries of a burst share a tag. Bursts of one ID are linked in AW order.
- A null write takes one entry without a line, only to pair its B.

An AW leaves the queue once it is allocated and its W burst has ended on
``wlast``. The queue level used for ``throttle`` leaves out the head AW in the
cycle it leaves.

W burst length
~~~~~~~~~~~~~~

The write path counts the beats of each W burst against the ``len`` of its AW
(*Mocoa-RSB interface*, section W burst length). Each AW queue entry keeps
``len`` and address bits [4:0] beside its other fields, and the W side reads
them through the same pointer as the beat address. W bursts arrive one at a
time, so one count serves them all.

- ``w_count`` holds the beats of the current burst taken so far. It counts
  from zero on the first beat of a burst, and the beat with index ``len`` is
  beat ``len`` + 1, which ends the burst for the block. That beat enters the
  skid with its last flag set, with or without ``wlast``. For a null write it
  is the marker.
- A beat ``len`` + 1 without ``wlast`` sets ``w_ended``, and the next beat
  moves it to ``w_drop``, which holds until ``wlast``. Beats in either state
  never enter the skid. The W-side pointer, the done count of the allocation
  lead and the queue's done flag still move on ``wlast``, so a dropped beat
  always finds its AW and the AW leaves the queue after it.
- A short burst needs no beat of its own to close its lines, because entries
  close by tag when the B is applied and every line of the AW carries the
  tag. The lines are closed only if all of them are allocated by then. Issue
  lets a beat go once its own line has an entry, and a short burst's last
  beat can lie in an early line, so a B applied then would close only the
  lines allocated so far and leave the later ones open for good. The last beat of a short
  burst therefore enters the skid with a line offset of 15, past every line
  of an AW, and issues only once allocation has passed its whole AW. The
  beats that the burst lacks are never written, so their bytes keep the old
  shadow value and their entry halves are never merged.
- ``w_ended`` on an accepted beat (a long burst) or ``wlast`` before beat
  ``len`` + 1 (a short one) sets ``protocol_valid``. The AW's ID, its address
  bits [15:0] and the source bit are loaded in every cycle, since the fail
  output reads them only with ``protocol_valid``. The record is
  formed from them and enters ``rsb_fail_out`` as source 5, with a holding
  register like the other sources. Source 5 ranks after the B record of
  source 2 and ahead of sources 3 and 4, which keep their numbers.

None of this touches the write table, whose per-ID burst list update is the
heaviest core stage. The skid write enable is late already, since it follows
the queue's valid bit at the W pointer. The compare of ``w_count`` with
``len`` is therefore made a cycle ahead into ``w_next_final``, and a first
beat takes its one-beat case from ``aw_single``, which the tap registers
with the AW and each queue entry keeps. The enable then gains only a two-way
choice. With the compare on the enable, the first layout of the change missed
setup by 573 ps at SS (run record *Release 1.2 as a functional ECO*).

==========================  ====  ==================================================
Register                    Bits  Use
==========================  ====  ==================================================
AW queue ``length`` (x12)   8     ``len`` of the AW
AW queue ``address_low``    5     Address bits [4:0] of the AW
(x12)
AW queue ``single`` (x12)   1     ``len`` is 0
``aw_single`` in the tap    1     ``len`` is 0, registered with the AW
``w_count``                 8     Beats of the current W burst taken
``w_next_final``            1     The next beat of the burst is beat ``len`` + 1
``w_ended``                 1     Beat ``len`` + 1 came without ``wlast``
``w_drop``                  1     Beats are dropped until ``wlast``
``protocol_valid``          1     Record of a bad burst
``protocol_id``             4     AW ID of the record
``protocol_address``        16    AW address bits [15:0] of the record
``protocol_short``          1     Source bit 0 of the record
``hold_valid[5]``,          65    Holding register of source 5 in ``rsb_fail_out``
``hold_record[5]``
==========================  ====  ==================================================

A burst of the right length enters neither state, because its beat
``len`` + 1 is its ``wlast`` beat, and no offset of it is replaced.

Issue takes the oldest unissued skid beat, in order, once allocation has
passed the beat's line in its own AW, even while later lines of that AW are
still being allocated. Each skid beat carries the sequence number of its AW
for this. A line CAM at issue then only finds the index of that entry, which
is the only entry of the line. Null beats leave without a bank access.
Other beats issue only when the next cycle has neither a check read nor a
write-back in their bank.

=====  ==================================================================
Cycle  Bank work for a beat issued in t
=====  ==================================================================
t      Row read presented to both macros of the bank
t+1    Row registered beside the macros, W data and strobes registered in
       the bank. Strobes written to the strobe store at the entry, under the
       half's mask.
t+2    Merge under strobes and commit
=====  ==================================================================

A commit writes the merged row to the bank and the pre-merge row to the prior
macro of its half at the entry. It sets the half's merged flag, frees the skid
entry and counts the burst's committed beats. The strobes are written a cycle
earlier, and nothing reads them before the flag is set.

Departure from the requirements: no write bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements fix a one-cycle write bypass, from a merged beat to the next
write of its bank row. The banks have none, which is a departure from the
requirements and needs the customer's acceptance. We keep its intent
instead. A second write of a row never reads the bank before the first has
written it back. This saves about 2,000 flops, 2,000 multiplexers and the
merge path.

A bypass is needed only when two writes of one row read it one cycle apart.
Issue keeps a row read out of the cycle of a write-back in its bank, so a
two-cycle gap can't occur in any row. The one-cycle gap is excluded by these
rules of the design:

1. A bank row holds one beat address of the window. The line key of the
   write table is the same window-relative address (bits [15:6]), so two
   writes of one row are writes of one line whatever ``WINDOW`` holds. A
   burst is in the window or null by its AW address, and no legal burst
   crosses the window edge, since none crosses 4 KB.
2. The beats of a supported burst have distinct beat addresses. FIXED,
   narrow and other unsupported bursts are null and never reach a bank.
3. Allocation in ``rsb_write_path`` takes AWs in order, one line a cycle,
   and the table gives a line an entry only while no valid entry holds it.
   The compare sees an entry from the cycle after its allocation. A WRAP
   burst allocates each line of its wrap container once, from the lowest.
4. A skid beat carries the sequence number of its AW and issues only once
   allocation has passed its line in that AW. The line CAM at issue then
   only finds the entry index, which is that burst's entry.
5. ``rsb_write_table`` frees an entry only after it is closed, and closes
   entries only by the tag of the burst whose B is applied. A tag is the
   index of the burst's first entry, so it is not given out again before that
   entry is freed, and a close matches open entries only.
6. A B is applied only after the head burst of its ID has committed its last
   beat, and bursts commit in AW order. The marker of a null write counts in
   its commit slot, and a displacement cancels and replays it with the other
   beats. Early, spurious and error Bs wait for the same commits.
7. A stop or core reset clears the issue, pending and commit stages with the
   tables, and at most the commit of that cycle lands. The taps stay off
   until a ring command restarts the core, and a new write reads its first
   row no earlier than five cycles after its transfer.

If the last beat of the first write commits in cycle c with its B pooled,
the completion count of its ID shows it in c+1 and the B is applied. The
burst's entries close in c+2. The free check takes a newly closed entry in
c+3 and frees it in c+5. The second write's line is allocated in c+6, and its
beat is granted in c+7 and reads its row in c+8. A row read in c-1 would
miss the commit of c, and a read in c+1 sees it, so the bypass would matter
only for a read in c-1, nine cycles before the second write's. A B that
reaches the tap register in cycle b after the commits runs the same chain
from b. A read that holds the entry only delays the free. The test
``bypass_timing`` of ``make directed`` measures this chain.

The rules hold for W bursts of any length, because the write path drops
every beat past ``len`` + 1 (see W burst length). Without that, extra beats
would fall into lines their AW did not allocate and could read a row one
cycle before a later AW's beat.

The saving rests on allocation. A change that lets a second write to a line
take an entry before the first is freed, or lets a beat issue on any entry of
its line, needs the bypass back. The cost is paid by second writes. A write
to a line that still has an entry, even to its other half, reads its row no
earlier than nine cycles after the first write's B is on the pins, and later
while a read holds the entry. Every later AW waits behind it, so the W stream
stops for the B latency plus about nine cycles and ``throttle`` rises through
the skid level. Reads go on.

Assertions watch the gap: two non-null beats of one beat address in
adjacent issue stages (``rsb_write_path``), a commit meeting a read of its
bank (``rsb_bank``), and an issue lookup that hits two entries
(``rsb_write_table``). Another in ``rsb_write_path`` checks that a beat that
ends its burst never issues before its AW is fully allocated. ``make
bench-assert``, part of ``make ci``, builds the testbench with assertions
enabled and runs all twelve tests.
``bench: test=conflicts`` sends two AWs to one line in consecutive
cycles, a one-beat write to the last beat of an open burst on another ID
with its B first, and pairs of one-beat writes to one beat address with
their W beats back to back. A patch that lets the second of such a pair
through allocation makes the write-path assertion fire
(``make bench-assert-cases``). The pipeline model never reaches the bypass, and its variant
``pipeline_overlap`` reaches it only when second writes to a line may overlap
(case C6 of *Mocoa-RSB design review*).

If in t+2 the check reads the same bank, or reads the prior macro of the same
half, the commit is displaced. It is cancelled with every younger beat in
flight, at most two, and issue restarts from it. Nothing was written, so
nothing is undone. A displacement costs three issue slots.

A check can read an entry's strobe row in the cycle that a masked write fills
the other half of it. The check uses only its own half, and the behavioural
model of the two-port returns it unchanged. The macro's views don't state
what a read returns during a write to the same row, so this is an assumption.

B pool and free check
---------------------

A B for an ID with no open burst gives ``PROTOCOL`` and is otherwise ignored.
Every other B goes into a 16-place pool with S_B, the read sequence number at
its tap. An AR in the same cycle as the B counts before it. A B with ``bresp``
other than OKAY also gives ``WRITE_ERROR`` at once, and its write stays in the
shadow.

- Each cycle one B is applied, the oldest pooled B of an ID whose head burst
  has committed all its beats. Beats commit in AW order, so a counter per ID
  tells when a burst is complete.
- In the next cycle the burst's entries are closed by tag and take S_B. An
  entry that is already closed keeps its own S_B, since a tag can come back
  while an old entry of it is still held.
- A closed entry is freed when none of the 64 tracker slots holds a read that
  covers its line and was tapped before S_B. The query compares the line
  ranges and sequence numbers kept in flops and answers two cycles later.
- Newly closed entries are checked first. Held entries are checked again in
  turn by a scan of the table in cycles with no new entry.

An entry that no read holds is freed about 7 cycles after its B. A held entry
can take one pass of the scan, about WRITE_TABLE_DEPTH cycles, after its read
ends, which matters only outside the throughput conditions. This free check
replaces the held-read counts of the first plan.

Read sequence numbers are 10 bits and compared modulo 1024. The comparison
holds while no read stays outstanding across 512 later ARs, which the
interface states as a rule (case C7).

Read tracker
------------

The tracker has 64 slots. Its 64x64 store holds, per read, the base address
(the start address aligned to the transfer size, or the start address of a
FIXED read), the start address's bits below the transfer size, the transfer
size as a one-hot step (zero for FIXED), the wrap mask, the checkable flag and
the sequence number (58 of the 64 bits). Flops hold per slot the valid bit, the
line range in the window, the sequence number and the next slot of its ID, and
per ID the head, tail and beat counter. The free slot for the next AR is
chosen a cycle ahead. An AR is written from its tap register, so an R beat
one cycle after its AR finds it. A read ends when its last beat passes c5, and
the outstanding-read level counts it until then. An R beat for an ID with no
outstanding read gives ``PROTOCOL``.

Throttle
--------

``throttle`` is a register at its pin. It is set during core reset, and
otherwise set when in the cycle before the W skid level was at least 12, the
AW queue at least 8 or the outstanding reads at least 60. The W skid level counts
the beat in the tap register too.

Memories
--------

=============================  ============================  =====  ==========================
Use                            Macro (um)                    Count  Ports
=============================  ============================  =====  ==========================
Shadow, banks 0 to 7           ``fakeram_256x128``           16     Single port, ``core_clk``,
                               (16.72 x 84.0)                       low and high 128 bits
Prior store, halves 0 and 1    ``fakeram7_64x256``           2      Single port, ``core_clk``
                               (33.25 x 46.8)
Strobe store, 32 bits a half   ``fakeregfile_64x64``         1      One read and one masked
                               (8.36 x 28.0)                        write port, ``core_clk``
Read tracker                   ``fakeregfile_64x64``         1      One read and one write
                               (8.36 x 28.0)                        port, ``core_clk``
Fail log                       ``fakeregfile_128x64``        1      Write on ``core_clk``,
                               (8.36 x 33.6)                        read on ``ring_clk``
=============================  ============================  =====  ==========================

The macros add up to 26,333 um2. Their timing views are typical only (TT,
0.7 V, 25 C), so every setup or hold figure on a macro path is an estimate.
The constraints derate the macros' own arcs by 10% each way. The views give
218 ps from clock to data and 50 ps of setup and hold on every input.

Clocks and modes
----------------

============  ============  ============  ============================================
Clock         Period        Uncertainty   Source and tree
                            setup, hold
============  ============  ============  ============================================
``core_clk``  1.25 ns       40, 10 ps     Subchannel PLL (DRAM clock divided by four),
                                          pin on the notch's south side by the inside
                                          corner. Skew 80 ps, insertion at most
                                          350 ps at SS.
``ring_clk``  5 ns, async   150, 10 ps    West edge, tree in the southwest. Skew
                                          80 ps.
``scan_clk``  10 ns, shift  300, 10 ps    West edge, drives both trees through their
                                          muxes
============  ============  ============  ============================================

Each tree starts at an ``rsb_clock_mux``, which selects ``scan_clk`` when
``test_mode`` is high. The mux is an AO22 and an inverter from the library,
so that each clock enters on one pin. A synthesized mux (one OA222 with
``core_clk`` on two pins) put 16 to 28 ps between the early and late arrival
of every core sink at SS through its two arcs. The placement stage moves both
muxes to their clock pins after global placement. The modes are set by case analysis on the two
test inputs, and the clock that a mode does not use is held low.

=========  =============  ===========  ============================  ========================
Mode       ``test_mode``  ``scan_en``  Clocks                        Timed
=========  =============  ===========  ============================  ========================
``func``   0              0            ``core_clk``, ``ring_clk``    Functional paths, ports,
                                                                     crossings
``shift``  1              1            ``scan_clk``                  Chains, lockup latch,
                                                                     macro inputs
=========  =============  ===========  ============================  ========================

The tree builder hangs each clock gate on the tree as a sink, so the buffers
below a gate add to its own delay. After the tree is built, each gate whose
registers trail the mean register arrival by more than 8 ps at SS is moved to
an earlier buffered net within 40 um, the one that brings its registers
nearest the mean.

The SRAM clock pins are taken off the tree builder and each hangs on its own
buffer of the register tree. The pin must arrive 12 to 30 ps before the mean
register arrival at SS and at least 8 ps before it at FF, as estimated at the
tree stage, with delay buffers at the tap where the nearest suitable net leads
by more. Only taps within 80 um are tried, because a long feed wire keeps its
delay at FF, where the registers speed up. The macro inputs come from
registers and need 50 ps of hold, so the macros stand at the early end of the
80 ps window. A tree is also built on ``scan_clk`` in shift mode.

The ECO on the routed database corrects both ends of the window on its own
extraction (run record *Clock gates and macro feeds in another Vt, in the
ECO*). The clock gates are instantiated in RVT while the tree is built of SLVT
buffers. The gates' own delay (37.7 and 46.5 ps at SS for the tap's and the
write path's gates in route-23) left the large gated groups last. Each gate
whose registers trail the mean by more than 20 ps at SS takes its SLVT twin.
The early arrival of a macro pin comes 6 to 13 ps before its late one, so the
pins at the early end of the window came before every register. The feed
buffer of each such pin takes an LVT twin, or an RVT one, while the pin still
leads the mean by 12 ps at SS and 8 ps at FF. Twins share footprint and pins,
so no wire changes.

=====================================  =========================  =============
Clock tree figure                      Value                      Run
=====================================  =========================  =============
Core skew at SS / TT / FF, all sinks,  66.6 / 57.2 / 52.1 ps      route-30
no derates (own check)
Core insertion at SS                   305.8 ps                   route-30
Core register mean arrival at SS,      277.0 ps                   route-30
no derates
Macro clocks against the mean          1.8 / 1.8 / 2.1 ps before  route-30
register, least, SS / TT / FF          it
Ring skew at SS                        17.5 ps                    route-30
Hold buffers at the tree stage         2,294 (1.35% of cell       route-22
                                       area)
=====================================  =========================  =============

The figures of route-30 come from the clock tree check with sign-off's SPEF.
Route-30's tree stage equals that of route-22 and route-23; its ECO took
eight clock gates to SLVT and eight macro feeds to LVT. Route-23, without
that step, read 82.2 ps of core skew.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 1.3 every macro clock pin has a clock gate of its own. The macro
views charge 1.345 pJ for each clock edge whether or not the port is enabled,
which is about 2.15 mW a pin at 800 MHz, and 23 pins run on ``core_clk``.
Most of them are idle in most cycles. A bank pair is accessed in at most one
cycle in four (two accesses for each written beat, one for each read beat,
over eight banks), and a prior half only on a commit or a check hit. The
strobe store's write port runs on every written beat and the tracker's read
port on every R beat, so at one beat a cycle of either kind one of those pins
is clocked in every cycle and its gate saves nothing.

Each macro wrapper (``rsb_sram_256x128``, ``rsb_sram_64x256``,
``rsb_rf_64x64``, ``rsb_rf_128x64``) puts an ``rsb_clock_gate`` in front of
each clock pin. The gate's enable is the port's own access enable, the same
net that drives the macro's ``ce_in``, ``wen_in`` or ``ren_in``, so the macro
sees an edge in exactly the cycles in which it acts on one. The behavioural
models and the views do nothing on an edge without the enable, so the outputs
of the block do not change. The test enable is ``scan_en``, as for every other
gate.

====================  ============  ==========  ======================================
Macro                 Pin           Clock       Gate enable
====================  ============  ==========  ======================================
Shadow, 16            ``clk``       core        Check read, write read or commit in the
                                                bank (both macros of a bank alike)
Prior store, 2        ``clk``       core        Commit to the half or check read of it
Strobe store          ``wclk``      core        Strobe write
Strobe store          ``rclk``      core        Prior read of the check
Read tracker          ``wclk``      core        AR tapped
Read tracker          ``rclk``      core        R beat of a listed read
Fail log              ``wclk``      core        Record stored (not full)
Fail log              ``rclk``      ring        Head advance, head hidden, or both
                                                resets clearing the pointer
====================  ============  ==========  ======================================

The log's read port read the word at ``read_next`` in every ring cycle up to
release 1.2. The gated port reads when the read pointer moves (a pop that
advances, or the clear by both resets) and in every cycle in which the head is
hidden (log empty or settling). Empty is taken from the pointers, which
neither reset alone clears, so the port goes on reading an empty log while
the ring is in reset. The word at the read pointer can change only
while the ring side sees the log empty, since the core writes at the read
pointer only after a clear or when the log has drained, and its write pointer
reaches the ring side two ring cycles after the write. The head register
therefore holds what the ungated port would have read in every cycle in which
it is shown. The clear term is needed only when both resets are shorter than
the eight ring cycles that the pointers take to settle.

Timing of the enables
^^^^^^^^^^^^^^^^^^^^^

The gate is an ``ICGx2_ASAP7_75t_R`` whose latch takes the enable while the
clock is low, so the enable must meet the gate's setup at its own clock pin,
which leads the macro pin by the gate's delay. In route-35 every macro enable
met the macro's setup at SS with at least 265 ps to spare (the shadow
``ce_in`` of banks 4 to 7 least, all others over 430 ps). The enable now
meets the gate's setup at the gate's clock pin, which leads the macro pin by
the gate's delay (46.5 ps for a register gate in route-23), so about 200 ps
remain even if the gate and its setup take 100 ps. The enables are therefore left
in the cycle in which they were computed. The log's read enable is on
``ring_clk`` and has most of a 5 ns period.

Clock tree with the gates
^^^^^^^^^^^^^^^^^^^^^^^^^

The gate takes the place of the feed buffer that each macro clock pin had on
its own. The tree builder sees neither the gate nor the macro. After the tree
is built each gate is placed beside its macro pin and fed from a tap of its
own clock's tree, chosen as before so that the macro pin, with the gate's
delay included, arrives 12 to 30 ps before the mean register arrival of that
tree at SS and at least 8 ps before it at FF, as estimated at the tree stage.
The log's read gate is fed from the ring tree against the ring registers'
mean in the same way. The gates stand in their SLVT twin from the tree
stage on, so that the ECO can still make an early pin later with the LVT or
RVT twin, as it did with the feed buffers.

The window is an estimate made before routing, and it can miss by more than
its width. In route-40 the gates of banks 4 and 5 hung on a buffer at the far
end of a leaf net that was routed as 179 um of wire, which the estimate put
28 ps early, and their pins trailed the mean register by up to 18.8 ps at FF.
The first ECO round therefore moves the feed of every pin that leads by less
than 12 ps at SS or 8 ps at FF, once its gate is in SLVT, to another net of its
tree. The new net is chosen on the extracted arrival at its pin nearest the
gate, with an allowance for the stub, and on the gate's Vt twins measured in
place. The pin must then lead by at most 45 ps at SS and stay 10 ps behind the
earliest register at SS and FF. Each net takes at most one moved gate, since
in a trial on route-40's database four gates on one leaf net slowed it and a
pin already on it came to trail by 11 ps more at FF. The moved nets are routed
again in that round, and the last round judges the result on a new extraction.

A move can overshoot, and the ECO's Vt step has no slower twin left once a
gate is in RVT. A feed stage after the ECO therefore puts delay buffers beside
the driver of such a gate's clock net until its pin arrives behind the
earliest register, while the pin still leads the mean by the same floors. In
route-41 the first round moved bank 7's low half with its gate in RVT, the pin
came out 16.5 ps ahead of the earliest register, and one buffer took the core
skew at SS from 85.2 to 72.2 ps on the flow's extraction.

After extraction and the ECO, route-30's least lead was only 1.8 ps at SS and
2.1 ps at FF (see the table above), so the window does not by itself give the
macro inputs their 50 ps of hold. Hold into the macros is repaired and signed off at FF on the
extracted layout like any other hold path, and the own clock tree check
requires every macro pin to lead the mean register arrival at SS, TT and
FF. The known risk of short shadow read paths at FF is therefore argued at
the pin as before, and the figures of the release 1.3 runs are in their run
records. The gate's own enable is launched by registers at the mean arrival
and captured at the gate's clock pin, which leads the macro pin, so its hold
check gains the gate's delay.

What the macros see in ``shift``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In ``shift`` the test enable holds every gate open, so each macro is clocked
by ``scan_clk`` on every shift cycle, with enables, addresses and data taken
from flops that are shifting. Its contents are arbitrary after a shift, as
they were in release 1.2, and a functional reset after scan does not restore
them. The engine writes the window again before checking is armed, as after
any start. With
``test_mode`` high and ``scan_en`` low, each gate passes an edge only when
its enable is set, as in ``func``.

Every crossing between the domains, in both directions, and every reset input
is bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``. There are no clock groups and no multicycle paths.

============  ==============================================================
Direction     Signals
============  ==============================================================
ring to core  Command request with ``CONTROL`` and ``WINDOW`` (held stable
              while the request is open), log read pointer (Gray), ring reset
              for the both-resets test
core to ring  Acknowledge, status snapshots, log write pointer (Gray), core
              reset for the both-resets test
both          The log macro itself, written on ``core_clk`` and read on
              ``ring_clk``, ordered by the pointers
============  ==============================================================

The one-period bound keeps every Gray pointer bit within one destination cycle
of the others. The sign-off crossings check passed 8 of 8 items on a placed
DEF of the depth-48 netlist (run record *Placement of the complete RTL*).

Large enabled register groups sit behind ``rsb_clock_gate``, with its test
enable on ``scan_en``: the channel tap registers, each W skid entry, each
bank's row and data registers, the checker's data and row registers, the
tracker's slots and counters and, from release 1.3, each slot of the fail
FIFO, each of its five holding registers and the log record register. The
fail output's 1,029 flops were clocked in every cycle for records that are
rare, and took 0.98 mW in route-35. Its output register ``fail_data`` stays
ungated, because ``fail_ready`` reaches its load with 64.5 ps to spare at SS.
With the 24 macro gates, synthesis keeps 362 clock gates (324 in release
1.2).

Resets
------

Each reset pin passes an ``rsb_reset_sync`` of two flops in its own domain.
The output is used as a synchronous reset throughout the domain, because ASAP7
scan flops have no reset pin. ``test_mode`` holds the internal resets off. The
effects seen at the ports are in *Mocoa-RSB interface*, section Resets.

====================  ========================================================
Reset                 In the block
====================  ========================================================
``core_rst_n`` alone  Clears the tables, tracker, queues, W skid, B pool, fail
                      FIFO and counters, clears ``STARTED`` and ``ARMED``,
                      sets ``throttle``. During it the core's acknowledge
                      follows the synchronized request, so a command in
                      flight is dropped and the last command is not applied
                      again when the reset ends. The core's ready flag, which
                      the ring side reads as ``CORE_READY``, stays clear
                      after the reset until the core captures a request that
                      the ring side raised while it read ``CORE_READY`` low.
                      Until then the core applies no command, and the ring
                      side drops every command written while ``CORE_READY``
                      is low. The log write pointer is kept.
``ring_rst_n`` alone  Clears the ring node, ``CONTROL`` and ``WINDOW``. When it
                      ends the ring side raises one command with the cleared
                      values, which stops and disarms the core. The log read
                      pointer is kept.
Both together         Each side sees the other's reset through a synchronizer
                      and clears its log pointer while both are asserted.
====================  ========================================================

While ``STARTED`` is low, the core holds all transaction state in clear as a
core reset does, because the transfers that would complete it are no longer
tapped. The fail output, the log and the counters keep their contents. Without
this, half-done transactions from before a ring reset blocked the port after
the restart.

The log pointers and their synchronizers are never cleared by a reset of one
domain alone, because a Gray pointer that jumps to zero changes several bits
at once. Eight ``ring_clk`` cycles of both resets cover the two synchronizers
and the settling of the pointers on the far side.

Scan
----

Every flip-flop becomes a scan flop at the end of the floorplan stage. Sixteen
chains are stitched by location after the first global placement and balanced
in length. In run place-5 the 19,402 flops form chains of 1,212 and 1,213.

- The 320 ring flops start chain 0, which continues into core flops. The hop
  from the ring tree to the core tree passes the one lockup latch.
- No chain ends on the first stage of a synchronizer.
- After the clock tree is built, each chain is reordered so that the flops of
  one clock leaf follow each other. The chain ends and the lockup latch stay
  in place. On the depth-64 placement this cut hops between leaves from
  14,132 to 1,360 and hold buffers at the tree stage from 7,818 to 3,243
  (route-2).
- Until stitching, the RTL carries ``scan_in`` unused and ``scan_out`` tied
  low. These ports are listed as inserted in the sign-off configuration.

Most chains end on a flop without reset, so each ``scan_out`` takes its last
flop through an AND with ``test_mode``. Without that gate the port was unknown
after a functional reset (case C11, found by the reset simulation).

Floorplan
---------

The outline is an L, a bounding box of width W and height H with the northeast
quarter cut away for the controller. The long leg runs along the south. The
floorplan stage sizes it from the synthesized netlist:

- The L area is A_L = (macro area + cell area) / 0.52, the box is
  W x H = 4/3 A_L, and W = 1.6 H.
- W must hold the shadow row, a 30 um pin strip and the core margins, and H/2
  must hold the two prior macros with their margins.
- W is rounded up to two sites and H to four rows.

The outline was sized once, from the netlist of the RTL of commit 8b3e45c,
and every later release keeps it (``frozen_box`` in the flow settings). The
netlist of that RTL has 9,459 um2 of cells (LEF areas, scan flops included) beside
26,333 um2 of macros, so A_L = 35,792 / 0.52 = 68,831 um2. With W = 1.6 H
this gives H = 239.50 um and W = 383.20 um, rounded up to 239.76 um (four
rows of 0.27 um) and 383.292 um (two sites of 0.054 um). The L then covers
0.75 x 383.292 x 239.76 = 68,924 um2, and the starting utilization is 51.9%
(runs place-8 and place-9). Release 1.3's netlist has 10,306 um2 of cells
and starts at 53.2% in the same L (route-40 and route-41). The floorplan stage fails above 55%.

The core stands 2.16 um inside every edge of the die, the notch included, so
that the outer rails keep their vias (run record *Floorplan: rails along the
notch*).

=================================  ========================  ===================
Figure                             Planned                   Run place-5
=================================  ========================  ===================
Cell area from synthesis           8,000 um2                 9,471 um2 (LEF)
Box                                380 x 235 um              383.29 x 239.76 um
L area                             66,975 um2                68,924 um2
Starting utilization               51.3%                     51.9%
Notch corner (x, y)                (190, 117.5) um           (191.65, 119.88) um
Shadow row length                  347.5 um                  347.76 um
Pin strip west of the row          32.5 um                   31.2 um
=================================  ========================  ===================

==========================  ==================================================
Region                      Contents
==========================  ==================================================
South edge of the long leg  The sixteen shadow macros in one row of eight bank
                            pairs from x = 33.37 to 381.13 um, flush with the
                            south and east core edges. The low macro of each
                            pair is mirrored (MY) so that both pin edges face a
                            10 um channel. Pairs abut back to back. Soft
                            blockages keep global placement out of the
                            channels, so each bank's registers and merge
                            stand above its channel mouth, and the channels
                            hold mostly repair and hold buffers.
Inside corner               The hub (write table, checker, arbiter, tracker
                            control), above the middle of the bank row and
                            beside both tap groups. A soft blockage of 16 um
                            keeps the corner at low cell density.
Northwest                   Both prior macros at x = 8.16 um, the strobe and
                            tracker stores at x = 61.45 um, all mirrored so
                            that their pins face the hub
Southwest                   Log macro at (16.2, 45.36) um, ring node and fail
                            output between the west and south pins
==========================  ==================================================

=======================  =====================================  =====  =====  ===============
Edge                     Pins                                   Count  Layer  Span (um)
=======================  =====================================  =====  =====  ===============
Notch, south side        ``core_clk``, ``core_rst_n``, AW, B    356    M5     x 194.9 to 380.0
                         and W taps
Notch, west side         AR and R taps                          320    M4     y 123.0 to 236.6
North                    ``throttle``                           1      M5     x 175.2
South, west end          ``fail_*``, ``ring_out_*``             99     M5     x 3.1 to 30.3
West                     ``ring_in_*``, ``ring_clk``,           70     M4     y 3.8 to 116.1
                         ``ring_rst_n``, ``scan_clk``,
                         ``test_mode``, ``scan_en``,
                         ``scan_in``, ``scan_out``
=======================  =====================================  =====  =====  ===============

Pins lie on the tracks of their layer, wholly inside the die, at most one on
every second track. ``core_clk`` and ``core_rst_n`` sit nearest the inside
corner. The ``throttle`` register and the fail-stream registers stand at their
pins. Macros keep orientations R0 and MY only, since their pins are on M4.

The 256-bit buses (W data with strobes, the pre-merge row, the check row) run
along the top of the bank row and over the macros on M5 to M7, since the
macros block only M1 to M4. Up to route-10 global routing overflowed in the
lower part of the channels of banks 2 and 3, because global placement had put
the bank read multiplexer, fed from all eight banks, at their centre of
gravity there. Soft blockages now keep global placement out of the channels.
Legalization and repair still put cells there, mostly repair and hold buffers
and a few hundred gates, and detailed routing ends with no marker in the macro
row (run record *Bank channels, test-pin slew and the clock mux*).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - place-5 (depth 48)
     - place-3 (depth 64)
     - route-2 (depth 64)
   * - Setup WNS, func SS
     - +116.9 ps
     - +138.0 ps
     - +26 ps
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold WNS
     - +17.8 ps
     - +17.7 ps
     - +11 ps
   * - Std-cell area after repair
     - 12,181 um2
     - 12,543 um2
     - 13,396 um2
   * - Router violations
     - not routed
     - not routed
     - 1,881

The placement figures are at ideal clocks. Route-2's are the last it reported
before it was stopped in detailed routing, when the depth-48 netlist replaced
it.

The worst core path at placement runs through the per-ID burst list update of
the write table, from ``complete_count`` to ``list_head`` (32 cells at
depth 48).

Power
-----

=======  ================================================================
Layer    Use
=======  ================================================================
M1, M2   Standard-cell rails
M4       Macro supply pins, joined to the M5 straps by the macro grids
M5, M6   Straps over the whole block, 5.4 um pitch
M7       Straps, 21.6 um pitch
M8       Straps carrying the block's VDD and VSS pins, 21.6 um pitch
=======  ================================================================

M9 is left free for the chip grid. Signals stay on M2 to M7 and the clock
trees on M4 to M7. Static drop is at most 3% on each rail. The analysis takes
1.5 mW for each 256x128 and 64x256 macro and 0.6 mW for each two-port, 28.8 mW
for the 21 macros, and the standard cells at the activity of the sustained
workload run.

Sign-off of route-41 (release 1.3) computes 56.97 mW at TT on the workload
run: 40.15 mW in the macros, 3.83 mW in the clock trees, 6.30 mW in the other
sequential cells, 6.69 mW in combinational cells and 2.81 mW of leakage. The
macro figure rests on the macro views, which charge every clock edge whatever
the enable, so most of the saving of the macro clock gates shows there. The
worst static drop is 0.71% (4.98 mV).

The 3% is the block's own share, measured from its supply pins. In a
hierarchy the drops of the levels add, so the chip grid's drop to the block
pins comes on top of it and the IR-drop limit is shared between the levels.

Sizes and margins
-----------------

The engine may make four more transfers on a channel after the one that
crossed a threshold (*Mocoa-RSB interface*, section Engine contract). Every
throttled level therefore has a depth of its threshold plus four.

=================  =====  =========  ==============================================
Level              Depth  Threshold  Threshold from
=================  =====  =========  ==============================================
W skid buffer      16     12         A beat counts from its tap register to its
                                     commit, five cycles at least. With every B
                                     at twice the table depth, a line can be
                                     allocated up to seven cycles after its
                                     first beat, whatever its AW lead, so up to
                                     eleven beats are resident at one beat a
                                     cycle.
AW queue           12     8          An AW counts from its tap register until it
                                     is allocated and its burst has ended. At
                                     the B bound its last line is allocated at
                                     most six cycles after its ``wlast`` beat.
                                     At most four AWs have W data due, and
                                     bursts of two beats or more end at most
                                     three times in six cycles, so up to seven
                                     AWs are queued. The threshold must also
                                     exceed the W lead of four (case C9).
Outstanding reads  64     60         The 64-deep tracker store
=================  =====  =========  ==============================================

The B pool needs no threshold. A B waits only for beats of its burst that are
still in the W skid, so at most 16 Bs wait at once. The fail FIFO holds 8
records and the output register one more.

At one beat a cycle of whole-line bursts, a line opens every two cycles. An
entry is taken three cycles after its AW is on the pins and can be taken again
seven cycles after its B is on the pins, so a table of depth D carries B
latencies up to 2D - 4 cycles on its own. Between that and 2D, a line that
reuses an entry is allocated up to seven cycles after its first beat, whatever
its own AW lead. Its beats wait in the W skid and its AW in the AW queue, and
both thresholds allow for them (``bench: test=table``, case C10).

==========================  =================  ======================================
Ports (clock)               Delay outside      Left inside the block
==========================  =================  ======================================
AXI taps in (core)          440 ps, min 40 ps  1,250 - 440 - 40 = 770 ps for the
                                               wire, input buffer and setup of the
                                               register at the pin
``throttle`` out (core)     625 ps             1,250 - 625 - 40 = 585 ps for
                                               clock-to-output and the wire
``fail_*`` (core)           680 ps, in and     1,250 - 680 - 40 = 530 ps, so the
                            out                registers stand at the pins
Ring in and out (ring)      2.25 ns            5,000 - 2,250 - 150 = 2,600 ps
==========================  =================  ======================================

Port delays count from the mean clock arrival at the port registers. Inputs
are taken as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by 10 fF,
about 50 um of wire and a few gates of the neighbouring block.

Write table depth
-----------------

WRITE_TABLE_DEPTH moves the size most. We use 48 to 64, because the prior and
strobe stores are 64-deep macros and a deeper table would need macros outside
the 21. The requirements planned 64 entries and estimated about 47,000 cells.
The depth was to be set after the first synthesis to the one whose cell count
comes nearest that estimate.

=============================  ===========  ===========  ==========================
Synthesis                      Cells        Registers    Run
=============================  ===========  ===========  ==========================
Depth 64                       56,191       20,026       commit 8fb869c, also the
                                                         netlist of place-2
Depth 48                       53,672       19,402       commit 8fb869c
Depth 48, final constraints    53,713       19,402       commit 1b12451, netlist of
                                                         place-4 and place-5
Depth 48, release 1.3          57,862       21,124       commit e344942, netlist of
                                                         route-41
=============================  ===========  ===========  ==========================

Both depths lie above 47,000, and 48 comes nearest, so WRITE_TABLE_DEPTH is 48.
The planned size is corrected to about 54,000 cells, since the 47,000 of the
requirements was an estimate made before any synthesis. No logic was added to
reach it. The B latency condition of *Mocoa-RSB interface* is
2 x 48 = 96 cycles. Release 1.3's gated macros and its deeper W skid, AW queue
and B pool, which hold one beat a cycle at that bound for every AW lead, bring
the planned size to about 58,000 cells.

The testbench figures in *Mocoa-RSB design review* were first taken at
depth 64, and again at depth 48 in the sign-off run of route-15.

Protocol models
---------------

The ordering rules were model-checked in Murphi with two small models. ``make model`` runs them outside CI. Each run is limited to 300 s.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 8 16

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages``
     - 3 writes, 2 one-beat reads, 2 lines, 2 IDs, 2 entries
     - 5,964,160
     - 69 s
     - no error
   * - ``messages_long_reads``
     - 2 writes, 2 reads of up to 2 beats
     - 4,839,460
     - 36 s
     - no error
   * - ``messages_bursts``
     - 2 writes, 2 one-beat reads, W bursts of one beat more or less than
       their AW's
     - 2,626,740
     - 56 s
     - no error
   * - ``pipeline``
     - 2 one-beat writes, 1 read of up to 2 beats, 2 banks of 2 rows,
       2 entries
     - 7,437,012
     - 163 s
     - no error
   * - ``pipeline_bursts``
     - 1 write of up to 2 beats, which may have one beat more or less than
       its AW's, 1 read of up to 2 beats
     - 4,787,540
     - 151 s
     - no error

The times come from a shared machine and are upper bounds. With the W burst
count added and bad bursts off, ``messages``, ``messages_long_reads`` and
``pipeline`` explore the same states as before. Those three runs and the new
ones were last made with three threads instead of the eight of ``make
model``: ``messages`` took 179 s, ``messages_long_reads`` 103 s and
``pipeline`` 303 s, which is past the limit at that thread count. Data is
one bit, and IDs and entries are symmetric.

The message model holds the engine, the controller and the scoreboard at
transaction level. It checks that a legal byte never fails and an illegal one
always fails (except under the listed weakness), that each line has at most
one entry, that Bs pair with the right write, that no buffer overflows, and
that everything drains once the engine goes quiet. With bad bursts on, the
block's W side counts each burst from ``wlast`` and its own count, as the
RTL does, and the model checks that it takes exactly the first ``len`` + 1
beats and gives one record for each bad burst and none for a good one. It
leaves out the two halves of a line, WRAP and unsupported bursts, errors,
other records, resets and arming, late AWs and ARs after ``throttle``,
sequence-number wrap, and the cycle timing of the block. It allocates the
lines of an AW together, so the early close of a short burst can't occur in
it.

The pipeline model runs one rule a core cycle through the W tap, skid, issue,
commit and replay, and the check path to the compare. It checks the compare
against an independent set of legal values, every merge and prior, and that
each beat commits once, in W order. Allocation takes one line a cycle and a
beat issues once its own line has an entry, except the last beat of a short
burst, which waits for its whole AW. The ``pipeline`` run leaves out 2-beat
write bursts (it did not finish in 300 s with them). ``pipeline_bursts`` has
them, with one write at a time, so a bad burst never meets a second write's
beats in the skid, which ``messages_bursts`` covers. Both leave out two reads
in flight, IDs, ``throttle``, the prior and strobe read one cycle after the
flag, the strobe store read during a write of the other half, and the stages
after the compare.

The models forced these decisions:

- The controller must apply writes to one address in AW order, whatever their
  IDs, since the shadow merges in AW order. Together with the rule that no
  read waits for W beats not yet transferred, it stands in the engine
  contract, and chip integration must confirm both.
- S_B is taken at the B's tap, not when the B is applied, and a read whose AR
  is in the same cycle as a B counts as tapped before it.
- The merged flag is read with the check's bank read, not in the line
  lookup. The RTL reads the prior and strobe stores a cycle later, and
  displacement keeps the three consistent.
- An entry freed between lookup and compare must give no prior, so the flag
  read is qualified by the entry's valid bit.
- The one-cycle bypass is unreachable under the allocation rule, so it was
  left out of the banks.
- A short burst's B closes by tag only the lines that are allocated when it
  is applied. The last beat of a short burst must wait for its whole AW
  (variant ``pipeline_short_early``). A B applied earlier leaves a later
  line open that no B closes.
- The model takes a controller that writes the beats of a bad burst as the
  block takes them. What a real controller writes then is outside the
  checking rules.

``make model-variants`` runs the variants below. The first six show a check
failing without its fix, and each must end on the error named. The last,
``pipeline_overlap``, lets a second write to a line overlap the first, with
reads off. It must end without an error and with its cover "one-cycle bypass
taken" hit, since an unhit cover fails the run. It shows that the bypass is
reached only then, and that a merge through it would be right.

.. list-table::
   :header-rows: 1
   :widths: 26 34 18 22

   * - Variant
     - Change
     - Result
     - Bench test
   * - ``messages_held_reads``
     - Controller holds a read for W beats not yet sent
     - deadlock
     - ``conflicts``, ``mixed``
   * - ``messages_any_prior``
     - Prior accepted for any read
     - missed fail
     - ``conflicts``
   * - ``messages_strict``
     - Old bytes illegal after a B even while its beats wait
     - missed fail
     - none, the listed weakness
   * - ``messages_queue_at_lead``
     - AW queue threshold equal to the W lead
     - deadlock
     - ``throttle``
   * - ``pipeline_lookup_flag``
     - Merged flag read at the lookup
     - false fail
     - ``conflicts``
   * - ``pipeline_short_early``
     - Last beat of a short burst issues once its own line has an entry
       (``pipeline_bursts`` sizes)
     - B applied before every line of its AW has an entry
     - ``wburst``
   * - ``pipeline_overlap``
     - Second writes to a line may overlap
     - no error, bypass cover hit
     - none, no bypass in the RTL

A B that waits in the pool while a read tapped after it reaches the lookup
would let that read take the prior. Neither model reaches a pool backlog. In
the RTL a B waits in the pool only while beats of its burst are uncommitted,
which is the listed weakness.

Timing across levels
--------------------

The block is one level with no hardened blocks inside it, so its own timing is
its flat timing. Chip integration times it through its Liberty views, and the
port budgets above are the contract between the two levels.

A Liberty input pin carries one lumped capacitance and no resistance, so the
views hold only where the wire behind each input pin is short. Every input
therefore has a buffer within 10 um of its pin, and the ECO puts one in front
of any load further in. In route-40, ``axi_wlast`` reached a slew buffer over
105 um of wire (2.9 kohm, 21.7 fF). In flat timing that resistance screens the
wire's capacitance from the driver, while the view gives it all to the pin, and
the read-back of setup and hold at that pin was 14.5 and 13.1 ps off.

Releases
--------

==========  ==========  =================================================
Release     Commit      Layout
==========  ==========  =================================================
1.1         c4d3ed4     The frozen RTL of commit 8b3e45c, laid out from
                        scratch (route-30)
1.2         73ef531     The W burst length rule as a functional ECO of
                        release 1.1's routed database (route-35)
1.3         b012048     Release 1.2's logic with gated macro clocks and
                        three RTL repairs, laid out from scratch inside
                        release 1.2's outline and pins (route-41)
==========  ==========  =================================================

Each release is rebuilt by ``make signoff`` on its own commit. Release 1.2
kept every placed cell of release 1.1, because eight copies of release 1.1
were already placed on the chip. Its change was a patch of the RTL and the
testbench that the make flow applied to a copy, and an ECO stage that
synthesized the patched copy, built each changed register's input cone in
the routed database gate for gate, locked every start cell, and routed the
changed nets again. The ECO stage, its patch and its sign-off configuration
are kept in ``eco/`` and ``signoff/mocoa_rsb_eco.toml``, outside the build,
and run at commit 73ef531, with its run record *Release 1.2 as a functional
ECO*.

Release 1.3 folds release 1.2 into the sources, so ``rtl/`` and ``tb/`` hold
release 1.2's logic and testbench, and the flow builds it from RTL. Its job
is power and area, and it must drop into the place of release 1.2 on the
chip. The floorplan therefore keeps release 1.2's outline, whatever the
netlist's area (section Floorplan), and the pins come out where release 1.2
has them. The sign-off configuration's ``[frozen]`` table compares ports,
pins, pin order and outline with release 1.2's floorplan DEF, which ``make
release-1.2-floorplan`` rebuilds from commit 73ef531. That DEF has the same
848 pins and outline as release 1.2's final DEF (checked on route-35's
databases). The placement is new, so it is not held.
