Mocoa-RSB plan
==============

Mocoa-RSB is the response scoreboard of one DDR5 subchannel in the memory
tester. It listens to the 256-bit AXI4 port between the pattern engine and the
subchannel's memory controller, keeps a shadow of a 64 KB window of memory, and
reports every returned byte that the memory could not legally have held. What
is seen at the ports is specified in *Mocoa-RSB interface*. This plan is the
implementation behind it.

The design
----------

The block is one flat level, ``mocoa_rsb``, in ASAP7. It closes at 800 MHz at
SS (0.63 V, 100 C) with 5% OCV and holds about 47,000 cells and 21 SRAM macros.
It is hardened once and placed eight times, one copy per subchannel, with the
subchannel's controller in the notch of its L-shaped outline.

We track writes by line. A line is 64 bytes, two beats, one BL16 burst on a
32-bit subchannel.

- Each AW takes one write-table entry for every line it writes, in AW order,
  before any of its beats merge. A second write to a line with an entry waits
  inside the block.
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

Units and pipeline
------------------

======================  ==========  ================================================
Unit                    Clock       Contents
======================  ==========  ================================================
``rsb_tap``             core        Input registers of the five channels at the
                                    pins, W skid buffer (12 beats, also the replay
                                    buffer), AW queue (9), B pool (12)
``rsb_write_path``      core        Allocation of entries to each AW's lines in AW
                                    order, beat address of each W beat, window and
                                    burst tests
``rsb_write_table``     core        WRITE_TABLE_DEPTH entries of line, burst tag,
                                    state, merged halves, S_B and held-read count.
                                    Line lookup for check reads, range lookup for
                                    AWs, B apply. Drives the prior store and the
                                    strobe store.
``rsb_bank`` (x8)       core        Two 256x128 macros, row register beside them,
                                    merge under strobes, write-back, one-cycle
                                    bypass
``rsb_bank_arbiter``    core        Per cycle the check read, the reserved
                                    write-backs and one read-modify-write read,
                                    displacement and replay
``rsb_read_tracker``    core        64 outstanding reads in a 64x64 two-port. Line
                                    ranges, sequence numbers, per-ID order and
                                    beat counters in flops, read sequence counter.
``rsb_checker``         core        Compare of R data against the W skid, byte
                                    compare against shadow and prior,
                                    ``MISMATCH`` and ``READ_ERROR`` records
``rsb_fail_out``        core        Record priority and holding registers, fail
                                    FIFO, drop count, fail stream, write side of
                                    the log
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
tracker takes one AR every cycle), the W skid buffer is 12 deep instead of 8,
and the AW queue 9 deep instead of 8. The reasons are cases C1 and C3 of
*Mocoa-RSB design review*.

Banks interleave on beat address. The bank is address bits [7:5] and the row
bits [15:8], so the two halves of a line sit in adjacent banks and an
incrementing burst visits every bank in turn.

Read path
~~~~~~~~~

Cycles count from the R beat on the pins in c0.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
c1     R tap register. The head slot of ``rid`` (flops) gives the tracker
       slot, and the 64x64 read address is presented.
c2     Tracker data (address, ``len``, ``burst``, sequence number, flags)
       and the per-ID beat counter give the beat address (INCR or WRAP),
       registered.
c3     Line lookup in the write table gives entry, hit, merged halves and
       S_B. The R data is compared per byte, under strobe, with every W skid
       entry of the same beat address, giving a 32-bit new-value vector.
       Bank, row and half are registered, so the arbiter knows the c4 slots
       one cycle ahead.
c4     Check read of the bank, and of the prior store and strobe store when
       the lookup hit a merged half.
c5     Macro outputs registered beside the macros.
c6     Shadow row, prior and strobes at the checker.
c7     Byte compare and record.
c8     Fail FIFO.
c9     ``fail_valid`` and ``fail_data`` registers. One cycle of the ten is
       spare.
=====  ==================================================================

A byte passes when it equals the shadow, or its new-value bit is set, or the
prior is allowed, the strobe covers the byte and it equals the prior. The prior
is allowed when the lookup hit, the half has merged, and the entry has no B yet
or the read's sequence number is before S_B.

The c3 lookup takes the merged flags with any commit made in c3 itself. The
shadow, prior and strobes read in c4 then match the flags and the skid compare,
and the beat is checked against the state at the end of c3. That state holds
every W beat that was on the pins up to one cycle after the R beat. Without the
flag bypass, old bytes of a write committed in c3 would fail although the
write is open.

A read ends when its last beat passes c4. It then holds no entry and leaves
the tracker.

Write path
~~~~~~~~~~

A W beat passes its tap register and enters the W skid buffer in the next
cycle. It gets its beat address on entry, from the AW queue's W-side pointer
and beat counter. A beat tapped in the same cycle as its AW takes the address
from the AW tap register. The beat stays in the skid until its merge commits.

Allocation takes the oldest unallocated AW:

- A supported in-window burst covers one contiguous range of at most 9 lines.
  One range lookup against all entries, with a count of free entries, decides
  in one cycle. If a line has an entry or too few entries are free, the AW
  waits and every later AW waits behind it.
- It then takes one entry a cycle in line order and stores the indices in its
  queue slot. The range lookup of the next AW overlaps the last allocation
  and includes the line being allocated.
- Entries of a burst share a tag (the first entry's index). Bursts of one ID
  are linked in AW order.
- Out-of-window and unsupported writes take one null entry without a line,
  only so that their B pairs with the right burst.

An AW leaves the queue once it is allocated and all its beats have entered the
W skid.

Each cycle the arbiter issues the oldest unissued skid beat, in order, once
the entry of its line is allocated. Beats of null entries and out-of-window
beats leave without a bank access. Other beats issue only when their bank has
neither a check read (known since c3) nor a reserved write-back in that cycle.

=====  ==================================================================
Cycle  Bank work for a beat issued in t
=====  ==================================================================
t      Row read presented to both macros of the bank, write-back slot t+2
       reserved
t+1    Macro data registered beside the macros
t+2    Merge under strobes and commit
=====  ==================================================================

A commit writes the merged row to the bank, the pre-merge row to the prior
macro of its half at the entry, and the strobes to the strobe store at the
entry under the half's mask. It sets the half's merged flag, frees the skid
entry and counts the burst's committed beats.

When the beat read in t+1 in the same bank has the same row, its merge in t+3
takes the merged row from the merge register of t+2 instead of its own read.
The architecture fixes this one-cycle bypass. Two beats to one row come only
from two writes to one line, which allocation keeps apart, so we expect the
bypass to be idle in normal traffic.

If in t+2 the check read uses the same bank, the prior macro of the same half
or the strobe entry being written, the commit is displaced. It is cancelled
with every younger beat in flight, at most two, and issue restarts from it.
Nothing was written, so nothing is undone. A displacement costs three issue
slots. The two-port macros' read of an entry written in the same cycle is
treated as undefined, which is why the strobe entry counts as a slot.

B pool and held reads
~~~~~~~~~~~~~~~~~~~~~

Every tapped B goes into a 12-place pool with the read sequence number at its
tap (S_B). A B with ``bresp`` other than OKAY gives ``WRITE_ERROR`` at once,
and a B for an ID with no open burst gives ``PROTOCOL``.

- Each cycle one B is applied, the oldest pooled B of an ID whose head burst
  has all its beats committed.
- Applying closes the burst's entries by tag and stores S_B in them.
- The held count of each closed entry is the number of outstanding in-window
  reads tapped before S_B whose line range covers the entry's line. Counts
  are formed one entry a cycle, and an entry is not freed before its count is
  known.
- A read end decrements the count of every closed entry that it covers and
  whose S_B is after the read.
- An entry is freed when it is closed and its count is zero.

Read sequence numbers are 10 bits and compared modulo 1024. The comparisons
hold while no read stays outstanding across 512 later ARs.

Read tracker
~~~~~~~~~~~~

The tracker has 64 slots. Its 64x64 store holds, per read, ``addr[35:0]``,
``len``, ``burst``, the sequence number and the supported and in-window flags
(58 bits). Flops hold per slot the valid bit, the line range in the window, the
sequence number and the next slot of its ID, and per ID the head, tail and
beat counter. An AR is written from its tap register, so an R beat one cycle
after its AR finds it. The sequence counter advances on every AR. An R beat for
an ID with no outstanding read gives ``PROTOCOL``.

Throttle
~~~~~~~~

``throttle`` is a register at its pin. It is set during core reset, and
otherwise set when in the cycle before the W skid level was at least 8, the AW
queue at least 5 or the outstanding reads at least 60.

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
0.7 V, 25 C), so every setup or hold figure on a macro path is an estimate
and is timed with a 10% derate. The views give 218 ps from clock to data and
50 ps of setup and hold on every input.

Clocks and modes
----------------

============  ============  ============  ============================================
Clock         Period        Uncertainty   Source and tree
                            setup, hold
============  ============  ============  ============================================
``core_clk``  1.25 ns       40, 10 ps     Subchannel PLL (DRAM clock divided by four),
                                          pin on the notch's south side next to the
                                          inside corner. Skew 80 ps, insertion at
                                          most 350 ps at SS.
``ring_clk``  5 ns, async   150, 10 ps    West edge, tree in the southwest. Skew
                                          80 ps.
``scan_clk``  10 ns, shift  300, 10 ps    West edge, drives both trees through their
                                          muxes
============  ============  ============  ============================================

Each tree starts at an ``rsb_clock_mux`` next to its pin, which selects
``scan_clk`` when ``test_mode`` is high. The modes are set by case analysis on
the two test inputs, which are static in each mode.

=========  =============  ===========  ============================  ========================
Mode       ``test_mode``  ``scan_en``  Clocks                        Timed
=========  =============  ===========  ============================  ========================
``func``   0              0            ``core_clk``, ``ring_clk``    Functional paths, ports,
                                                                     crossings
``shift``  1              1            ``scan_clk``                  Chains, lockup latches,
                                                                     macro inputs
=========  =============  ===========  ============================  ========================

The core tree is rooted at the inside corner. The far ends of the L (west end
of the long leg, northwest corner, east end of the long leg) all lie about
300 um from it, so the tree is balanced in shape. Macro clock pins are placed
at the early end of the 80 ps window, about 30 ps early (an estimate by
reading), because their inputs are launched from registers beside them and
hold at FF would otherwise need many buffers.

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
of the others.

Large enabled register groups sit behind ``rsb_clock_gate``, with its test
enable on ``scan_en``: each W skid entry, each bank's row and merge
registers, the check row registers and the tracker counters.

Hold must be met in both modes at SS, TT and FF, with hold buffers under 10%
of the standard-cell area. SLVT cells may be at most 25% of cells. In ``shift`` the
small, early ring tree meets the core tree at chain hops and at the log
macro, in the same region as setup-critical logic, so hold repair in
``shift`` must keep a setup margin in ``func``.

Resets
------

Each reset pin passes an ``rsb_reset_sync`` of two flops in its own domain.
The output is used as a synchronous reset throughout the domain, because ASAP7
scan flops have no reset pin. ``test_mode`` holds the internal resets off. The
effects seen at the ports are in *Mocoa-RSB interface*, section Resets.

====================  ========================================================
Reset                 In the block
====================  ========================================================
``core_rst_n`` alone  Clears the tables, tracker, queues, W skid, B pool and
                      fail FIFO, clears ``STARTED`` and ``ARMED``, sets
                      ``throttle``. During it the core's acknowledge follows
                      the synchronized request, so a command in flight is
                      dropped and the last command is not applied again when
                      the reset ends. The log write pointer is kept.
``ring_rst_n`` alone  Clears the ring node, ``CONTROL`` and ``WINDOW``. When it
                      ends the ring side raises one command with the cleared
                      values, which stops and disarms the core. The log read
                      pointer is kept.
Both together         Each side sees the other's reset through a synchronizer
                      and clears its log pointer while both are asserted.
====================  ========================================================

The log pointers and their synchronizers are never cleared by a reset of one
domain alone, because a Gray pointer that jumps to zero changes several bits
at once. Eight ``ring_clk`` cycles of both resets cover the two synchronizers
and the settling of the pointers on the far side.

Scan
----

Every flip-flop becomes a scan flop after floorplanning. Sixteen chains are
stitched by placement after the first global placement and balanced in length.

- The ring domain starts the sixteenth chain, which continues into core flops
  near the southwest until its length matches the others. The hop from the
  ring tree to the core tree passes a lockup latch, as does any other chain
  that crosses between trees.
- The first stage of a synchronizer is stitched straight into its second
  stage, so its output drives one short net. No chain ends on a first stage.
- Until stitching, the RTL carries ``scan_in`` unused and ``scan_out`` tied
  low. These ports are listed as inserted in the sign-off configuration.

Floorplan
---------

No layout run has been made yet. The sizes below come from the budgets and
the kit's macro abstracts, and figures marked planned will be replaced by
those of the run that measures them.

The outline is an L, a bounding box of width W and height H, about 1.6 to 1,
with the northeast quarter cut away for the controller. The long leg runs
along the south. The starting utilization of 52% counts macros and cells, so
the L has the area A_L = (26,333 um2 + A_cells) / 0.52, the box is
W x H = 4/3 A_L, and W = 1.6 H.

With the planned 8,000 um2 of synthesized cells, A_L is about 66,000 um2 and
the box about 375 by 235 um. We round to 380 by 235 um (L 66,975 um2, 51.3%).
These are planned figures until the first synthesis gives the cell area.

==========================  ==================================================
Region                      Contents
==========================  ==================================================
South edge of the long leg  The sixteen shadow macros in one row of eight bank
                            pairs. The low macro of each pair is mirrored (MY)
                            so that both pin edges face a 10 um channel
                            holding that bank's registers and merge. Pairs
                            abut back to back. The row is 16 x 16.72 + 8 x 10
                            = 347.5 um long and 84 um high, and leaves a
                            32.5 um strip at the west end for the south pins.
Inside corner               The hub (write table, checker, arbiter, tracker
                            control), above the middle of the bank row and
                            beside both tap groups
Northwest                   Prior store, strobe store and tracker store,
                            mirrored so that their pin edges face the hub
Southwest                   Ring node, log and fail output, between the west
                            and south pins. ``fail_valid`` and ``fail_data``
                            registers stand at their pins.
==========================  ==================================================

=======================  =====================================  =====  ============
Edge                     Pins                                   Count  Tracks a pin
=======================  =====================================  =====  ============
Notch, south side        AW, W and B taps, ``core_clk``,        356    11.1 (M5)
                         ``core_rst_n``
Notch, west side         AR and R taps                          320    7.6 (M4)
North                    ``throttle``                           1
South, west end          ``fail_*``, ``ring_out_*``             99     6.8 (M5)
West                     ``ring_in_*``, ``ring_clk``,           70     70 (M4)
                         ``ring_rst_n``, ``scan_clk``,
                         ``scan_en``, ``test_mode``,
                         ``scan_in``, ``scan_out``
=======================  =====================================  =====  ============

The notch's south side lies on y = H/2 in the east half and its west side on
x = W/2 in the north half. The track counts use one layer at its pitch (M4 and
M5 at 48 nm). The ``throttle`` register stands at its north pin.

The 256-bit buses (W broadcast with strobes, the pre-merge row to the prior
store, the check return) run along the top of the bank row and over the macros
on M5 to M7, since the macros block only M1 to M4. Over the 84 um row, M6 alone
gives 1,312 tracks for about 800 bus wires, provided that each return bus is
one bus chained through the banks. The buses turn the inside corner, where
tracks are scarce, so a partial placement blockage keeps the corner at low
cell density. A register stage at the corner is allowed where timing needs it.
Macros keep orientations R0 and MY only, since their pins are on M4.

Power
-----

=======  ================================================================
Layer    Use
=======  ================================================================
M1, M2   Standard-cell rails
M4       Macro supply pins, joined to the straps above by the macro grids
M5, M6   Straps over the cells, wider spaced over the macro row to leave
         bus tracks
M8       Upper straps carrying the block's VDD and VSS pins (planned)
=======  ================================================================

Signals stay on M1 to M7. Static drop is at most 3% on each rail. The
analysis takes 1.5 mW for each 256x128 and 64x256 macro and 0.6 mW for each
two-port, 28.8 mW for the 21 macros, and the standard cells at the activity of
the sustained workload run (not yet measured).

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
W skid buffer      12     8          A beat counts from its tap register to its
                                     commit, four to five cycles, so about five
                                     are resident at one beat a cycle. The rest
                                     absorbs bank conflicts and a replay, which
                                     costs three issue slots.
AW queue           9      5          With five AWs queued, the four-AW rule means
                                     the oldest has all its beats and leaves once
                                     allocated.
Outstanding reads  64     60         The 64-deep tracker store
=================  =====  =========  ==============================================

The B pool needs no threshold. A B waits only for beats of its burst that are
still in the W skid, so at most 12 Bs wait at once.

At one beat a cycle of whole-line bursts, a line opens every two cycles and
stays open until its B is applied. An entry lives from a few cycles after its
AW to a few cycles after its B, so a table of depth D carries B latencies up
to about 2D cycles. The throughput run at the stated B latency checks this.

The fail record takes nine cycles (c0 to c9) of the ten allowed.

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

WRITE_TABLE_DEPTH is the parameter that moves the size most. Depths of 48 to
96 are acceptable after trial synthesis, and we use 48 to 64, because the prior and strobe
stores are 64-deep macros and a deeper table would need macros outside the
21. It is planned at 64 and is set after the first synthesis to the depth
whose cell count comes nearest 47,000. No logic is added to reach that size.
The B latency condition of *Mocoa-RSB interface* (128 cycles) belongs to depth
64 and moves with it.

=============================  ==================================  ================================
Figure                         Value                               Run
=============================  ==================================  ================================
Synthesized cells at depth 64  not yet measured                    first synthesis, to be recorded
Synthesized cell area          not yet measured (planned 8,000     first synthesis, to be recorded
                               um2)
Chosen WRITE_TABLE_DEPTH       not yet set (planned 64)            set from the run above
=============================  ==================================  ================================

Timing across levels
--------------------

The block is one level with no hardened blocks inside it, so its own timing is
its flat timing. Chip integration times it through its Liberty views, and the
port budgets above are the contract between the two levels.
