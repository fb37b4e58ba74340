Mocoa-RSB interface
===================

Mocoa-RSB watches the 256-bit AXI4 port between the pattern engine and the
memory controller of one DDR5 subchannel. It only listens to that port. It
keeps a 64 KB shadow of the window under test, checks every read beat against
what the memory could legally hold, and reports the bytes that it could not
have held as fail records. Software sets it up and reads its log over a 32-bit
register ring. This page gives everything that can be seen at the ports, and
is the reference for the testbench and the reference model.

Ports
-----

All core ports are sampled or driven on the rising edge of ``core_clk``. Ring
ports use ``ring_clk``. Every tap and ring input is registered at the pins, and
every output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 800 MHz, from the subchannel PLL
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 
     - Register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``axi_aw{valid,ready,id[3:0],addr[35:0],len[7:0],size[2:0],burst[1:0]}``
     - in
     - core
     - Tap of the write address channel
   * - ``axi_w{valid,ready,data[255:0],strb[31:0],last}``
     - in
     - core
     - Tap of the write data channel
   * - ``axi_b{valid,ready,id[3:0],resp[1:0]}``
     - in
     - core
     - Tap of the write response channel
   * - ``axi_ar{valid,ready,id[3:0],addr[35:0],len[7:0],size[2:0],burst[1:0]}``
     - in
     - core
     - Tap of the read address channel
   * - ``axi_r{valid,ready,id[3:0],data[255:0],resp[1:0],last}``
     - in
     - core
     - Tap of the read data channel
   * - ``throttle``
     - out
     - core
     - Asks the engine to stop starting AW, AR and W transfers
   * - ``fail_valid``, ``fail_data[63:0]``
     - out
     - core
     - Fail record stream, source side
   * - ``fail_ready``
     - in
     - core
     - Fail record stream, sink side
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - ring
     - Register ring, from the previous node
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - ring
     - Register ring, to the next node
   * - ``scan_clk``
     - in
     - 
     - Scan shift clock, 100 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - static
     - Selects ``scan_clk`` for both trees and holds the internal resets off
   * - ``scan_en``
     - in
     - scan
     - Shift enable of the scan chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan
     - Scan chains. ``scan_out`` is low whenever ``test_mode`` is low,
       because each chain's last flop reaches it through a gate on
       ``test_mode``.

A tap transfer happens in a cycle where both ``valid`` and ``ready`` of the
channel are high. ``test_mode`` and ``scan_en`` must be low in functional
operation.

Engine contract
---------------

The block can't stall the port, so the engine and the controller keep these
rules. The testbench drives the port by them, and the block's throughput and
correctness are guaranteed only under them.

- ``throttle`` high in cycle *n* stops AW, AR and W transfers from cycle
  *n* + 3 on. In the block, a level reached in cycle *k* (the transfer that
  raised it was on the pins in cycle *k* - 1) shows on ``throttle`` in cycle
  *k* + 1, so at most four more transfers of a channel arrive after the one
  that crossed the threshold.
- The engine accepts R and B at all times (``rready`` and ``bready`` high).
  The block does not depend on it, but the controller's ordering does.
- W beats never precede their AW. At most four AWs have W data outstanding.
- The controller never holds an accepted read's data until W beats arrive that
  the engine has not yet transferred. A controller that orders a read behind
  an incomplete write burst to the same address can deadlock with
  ``throttle``, because the block may hold back that burst's remaining beats
  while the read keeps the line's entry. Chip integration must confirm this
  rule for the controller.
- The controller applies writes to one address in AW order, whatever their
  IDs. Chip integration must confirm this rule for the controller too.
- Every burst crosses no 4 KB boundary, as AXI4 requires.
- After a W burst of the wrong length the shadow holds the beats that the
  block took (see W burst length). A controller that writes such a burst
  otherwise can make later reads of those bytes fail, beside the burst's
  ``PROTOCOL`` record.
- ``fail_ready`` may be held low for any time. The fail FIFO holds eight
  records and the output register one more, so nine records wait while
  ``fail_ready`` is low. Records that find the FIFO full are dropped and
  counted.
- A read ends before 512 later reads are tapped. Read sequence numbers are
  10 bits wide, so a read that stays outstanding longer may have its legal
  old bytes reported.

``throttle`` is high while the core is in reset. Otherwise it is high in a
cycle exactly when, in the cycle before, one of these held:

.. list-table::
   :header-rows: 1

   * - Level
     - Depth
     - Threshold
     - Drains without new transfers because
   * - W skid buffer (beats tapped and not yet merged)
     - 16
     - 12
     - Beats leave once their AW is allocated, and allocation waits only on
       Bs and reads of transfers already made
   * - AW queue (AWs tapped whose beats have not all entered the W skid, or
       that are not yet allocated)
     - 12
     - 8
     - With eight AWs queued, the four-AW rule means that at least four have
       all their W beats, so the oldest leaves once allocated
   * - Outstanding reads
     - 64
     - 60
     - Reads end as their R beats return. A read counts from its AR until
       five cycles after its last R beat is on the pins.

Throughput
----------

The block takes one beat a cycle on the R and W channels together (25.6 GB/s
at 800 MHz), with ``throttle`` low, when all of these hold:

- Every burst is a full-width (``size`` 5) INCR burst of whole lines (an even
  number of beats, starting on a 64-byte boundary), of 2 to 16 beats.
- No bank takes two of any three consecutive write beats.
- Each B returns within 2D cycles of its AW, where D is the depth of the write
  table (48 entries).
- No read of a written line is still outstanding when that write's B returns.
- No write goes to a line whose earlier write's entry is still held (until six
  cycles after that write's B, or later while a read holds it).

This holds for every AW lead that the engine contract allows, an AW in the
cycle of its first W beat included.

Outside these conditions ``throttle`` rises and no beat is lost. Two cases are
known and tested. Single-beat writes at a 256-byte stride all land in one bank
and are limited to one beat every two cycles by the single-port macros.
Writes of one line each at a 64-byte stride open an entry for every beat,
so the table fills and the rate falls below one beat a cycle even with every
B inside the bound. The write table then sets the rate, as below.

Write table
~~~~~~~~~~~

A write holds one entry of the write table for each of its lines, from
allocation until the entry is freed. Allocation takes one line a cycle, at the
earliest three cycles after the AW is on the pins. An entry that no read holds
is freed six cycles after the write's B is on the pins, and an AW that waits
for an entry takes it in the next cycle. This holds when the write's beats
have merged by then and no other B or newly closed entry is ahead of it.
Entries that close together, such as the lines of one burst, are freed one a
cycle. An entry held by a read is freed later, once that read ends.

A one-line write whose B is on the pins N cycles after its AW therefore holds
its entry for at most N + 4 cycles, from its allocation to the cycle of its
free. A freed entry that no AW waits for is taken at most seven cycles after
its free. The AW queue and the W skid are then below their thresholds, so
``throttle`` is low in the next cycle at the latest. The engine starts its
next AW in the third cycle after ``throttle`` falls, and allocation takes that
AW three cycles after it is on the pins. Each entry is thus allocated again
within N + 10 cycles, and the table sustains at least D / (N + 10) beats a
cycle (0.83 at D = N = 48) for writes that keep all of these:

- Every write is a single beat to a distinct line, at a 64-byte stride, and
  no read is outstanding.
- Each W beat is in the cycle of its AW or the next.
- The engine starts an AW in every cycle that ``throttle`` allows.
- Each B is on the pins N cycles after its AW, with N from D to 2D.

Checking rules
--------------

A line is 64 bytes (two beats). The window is 64 KB, aligned, and its base is
the ``WINDOW`` register. An address is in the window when its bits [35:16]
equal the base.

Supported bursts
~~~~~~~~~~~~~~~~

A burst is supported when ``size`` is 5 and it is INCR of 1 to 16 beats or
WRAP of 2, 4, 8 or 16 beats. A read may also be INCR of up to 256 beats.

- An unsupported write gives an ``UNSUPPORTED_WRITE`` record and disarms
  checking, because the memory then holds data that the shadow lacks. Its W
  beats are dropped. Its B is still matched.
- An unsupported read gives an ``UNSUPPORTED_READ`` record. Its R beats are
  counted, for order, and not compared.
- A write outside the window updates nothing. A read outside the window is
  tracked and not compared. Neither gives a record of its own.
- While the block is stopped (``STARTED`` low), the taps are ignored and the
  queues, the W skid, the write table and the read tracker are kept empty.
  The shadow keeps its contents.

W burst length
~~~~~~~~~~~~~~

AXI4 requires every W burst to have ``len`` + 1 beats, with ``wlast`` on the
last. The block counts the beats of each W burst against the ``len`` of its
AW, for every AW, null writes included, so ``len`` can be up to 255. A burst
ends at its ``wlast`` beat as sent on the bus.

- A long burst is one whose beat ``len`` + 1 comes without ``wlast``. Beats
  1 to ``len`` + 1 are taken as usual and beat ``len`` + 1 ends the burst for
  the block. Every later beat, up to and including the one with ``wlast``, is
  dropped. It never reaches the W skid, the banks or the shadow.
- A short burst is one whose ``wlast`` comes on beat *k* < ``len`` + 1. Its
  *k* beats are taken as usual. The beats that it lacks are closed like null
  markers, so every line that its AW allocated is closed by its B and
  allocation never waits for good. The bytes that those beats would have
  written keep their old value in the shadow.
- The B of a bad burst is applied as for a good one, to the beats that were
  taken.
- Each bad burst gives exactly one ``PROTOCOL`` record, when the fault is
  seen: a long burst at its first beat past ``len`` + 1, a short one at its
  ``wlast`` beat. Its cycle is not specified beyond that. The records of W
  bursts share one holding register on their way to the fail FIFO, so a
  record that meets an earlier one still waiting there is dropped and
  counted, as any record that can't wait.

Shadow and open writes
~~~~~~~~~~~~~~~~~~~~~~

Every write beat in the window is merged into the shadow under its strobes.
Writes made before checking is armed merge too.

A write is open from its AW until its B. Each byte of a returned beat passes
when any of these holds:

1. It equals the shadow.
2. It equals the prior value of the byte (the value before the open write
   merged), the open write's strobe covers it, and the read was tapped before
   that write's B. The prior of a write whose B has been tapped is kept for
   as long as reads tapped before the B are outstanding.
3. It equals the data of a W beat to the same address that has been tapped
   and not yet merged, under that beat's strobe.

A read tapped in the same cycle as a B counts as tapped before that B.

A read beat is checked against the state of the shadow, the priors and the W
skid at one instant between its arrival and its compare. A write beat that
arrives on the pins in the same cycle as the read beat, or in the cycle after,
may be seen by it, so either value passes for its bytes. A write beat that
arrives two or more cycles after the read beat is not seen by it.

Before a write beat merges the block holds no prior for it, and the shadow
still holds the prior, so rule 1 accepts the old bytes and rule 3 the new ones.

Records
~~~~~~~

A beat is compared when checking is armed, its read is supported, its address
is in the window and its ``rresp`` is OKAY. It gives one ``MISMATCH`` record
that lists every failing byte lane.

- ``rresp`` not OKAY gives a ``READ_ERROR`` record for every beat of a
  tracked read, compared or not.
- ``bresp`` not OKAY gives a ``WRITE_ERROR`` record. The shadow keeps the new
  data.
- An R beat for an ID with no outstanding read, or a B for an ID with no open
  write, gives a ``PROTOCOL`` record and is otherwise ignored.
- A W burst with more or fewer beats than its AW's ``len`` + 1 gives one
  ``PROTOCOL`` record with the AW's ID and address (see W burst length).

Meeting on one address or resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Read against a write to its line that is open and not merged
     - Old or new bytes pass, under the write's strobe (rules 1 and 3)
   * - Read against a merged write whose B has not been tapped
     - Old or new bytes pass, under the write's strobe (rules 1 and 2)
   * - Read tapped before a B, against that write
     - Old or new bytes pass. The entry is kept until the read ends.
   * - Read tapped after a B whose beats have merged
     - Only the new bytes pass
   * - Read tapped after a B whose beats are still in the W skid
     - Old or new bytes pass for an R beat on the pins no later than two
       cycles before the write's last beat merges, and one cycle longer for
       each cycle that its B then waits behind other Bs. A W beat on the pins
       in cycle *t* whose line already has its entry merges in cycle *t* + 5,
       or in the cycle after the beat ahead of it merges if that is later.
       Each cycle in which a check read or a write-back takes its bank adds
       one cycle, and each replay of it adds three. This is laxer than the
       rules and is listed as a known weakness.
   * - Second write to a line that has an entry
     - The AW waits at allocation until the entry is freed. Its beats wait in
       the W skid and raise ``throttle`` through its level.
   * - Two AWs to one line in consecutive cycles
     - Allocated in AW order. The second waits for the first's entry to be
       freed. No record.
   * - B tapped before the last W beat of its burst has merged
     - Held in the B queue of its ID and applied once the burst's beats have
       all merged. The order of a B against its own last W beat is free.
   * - Bs of different IDs
     - Applied independently. Bs of one ID apply to that ID's writes in AW
       order.
   * - Two write beats to one bank
     - The second reads the bank one cycle after the first at the earliest.
       They never share a row while the first is in flight, because a row
       holds one beat address and a second write to a line waits at
       allocation. Beats past ``len`` + 1 are dropped, so this holds for W
       bursts of any length.
   * - W burst longer than its AW's ``len`` + 1 (AW ID 0 INCR ``len`` 0 at
       0x000, AW ID 1 INCR ``len`` 0 at 0x040, three W beats for ID 0, then
       ID 1's beat)
     - The first beat of ID 0 is written at 0x000 and ends its burst. The
       second and third are dropped, and the second gives ``PROTOCOL``
       (source 2, ID 0, address 0x0000). ID 1's beat is written at 0x040.
       Both Bs apply as usual.
   * - W burst shorter than its AW's ``len`` + 1 (INCR ``len`` 3 with
       ``wlast`` on the third beat)
     - Three beats are written. The fourth beat's bytes keep their old value.
       The ``wlast`` beat gives ``PROTOCOL`` (source 3), and the B closes
       both lines of the AW.
   * - Check read and write-back in one bank or prior store in one cycle
     - The check read wins. The write beat and those behind it are replayed
       from the W skid. The R channel never waits.
   * - Fail records from several sources in one cycle
     - One record enters the fail FIFO a cycle. The order is the records of R
       beats (``MISMATCH``, ``READ_ERROR``, ``PROTOCOL`` for R) first, then
       ``WRITE_ERROR``, ``PROTOCOL`` for B, ``PROTOCOL`` for W,
       ``UNSUPPORTED_WRITE`` and ``UNSUPPORTED_READ``. A record that can't
       wait in its one-place holding register is dropped and counted.
   * - Full fail FIFO
     - The record is dropped. The count goes into the next record that
       enters the FIFO and into ``DROP_COUNT``.
   * - Full log
     - Every record that enters the fail FIFO is logged, in order, while the
       log has room. A dropped record is not. Records that find the log full
       still leave on the fail stream, and ``LOG_STATUS`` counts them.
   * - Log read and log write in one cycle
     - Free. A record written in the same ring cycle as a read may be seen
       one read later.

Fail records
------------

A record is 64 bits. Fields not listed for a kind are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Kinds
   * - [63:61]
     - ``KIND``: 1 ``MISMATCH``, 2 ``WRITE_ERROR``, 3 ``READ_ERROR``,
       4 ``UNSUPPORTED_WRITE``, 5 ``UNSUPPORTED_READ``, 6 ``PROTOCOL``
     - all
   * - [60:57]
     - AXI ID
     - all
   * - [56:53]
     - Records dropped since the last record that entered the FIFO,
       saturating at 15
     - all
   * - [49:48]
     - ``RESP``
     - ``WRITE_ERROR``, ``READ_ERROR``
   * - [47:32]
     - Address bits [15:0] of the beat's transfer, as AXI4 gives it (the
       start address for a first beat that starts inside a beat)
     - ``MISMATCH``, ``READ_ERROR``
   * - [47:32]
     - Address bits [15:0] of the burst's AW
     - ``PROTOCOL`` for a W burst
   * - [31:0]
     - Failing byte lanes, bit *j* for ``data[8j+7:8j]``
     - ``MISMATCH``
   * - [48:47], [46:44], [43:36], [35:0]
     - ``BURST``, ``SIZE``, ``LEN``, ``ADDR`` of the request
     - ``UNSUPPORTED_WRITE``, ``UNSUPPORTED_READ``
   * - [1:0]
     - Source: 0 an R beat, 1 a B, 2 a W burst with more beats than
       ``len`` + 1, 3 a W burst that ended before ``len`` + 1 beats
     - ``PROTOCOL``

A ``MISMATCH`` or ``READ_ERROR`` record for a beat on the pins in cycle 0 is on
``fail_data`` with ``fail_valid`` high in cycle 10 at the latest, when the
fail FIFO is empty and ``fail_ready`` is high. A record stays on the stream
until a cycle with ``fail_valid`` and ``fail_ready`` both high.

Register ring
-------------

The ring carries frames of two words, a command and a data word. Words are
numbered from ring reset. Even words are commands and odd words are data.
A node passes every word on two ``ring_clk`` cycles after it arrives, in order,
and gaps between words are allowed. ``ring_out_valid`` is low while the ring
is in reset and while nothing passes.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - [31]
     - ``WRITE``: 1 write, 0 read
   * - [30]
     - ``RESPONSE``: set by the node that served the frame
   * - [29:24]
     - ``HOP``: nodes still to pass before the target
   * - [23:8]
     - Zero
   * - [7:0]
     - Register address

A frame with ``RESPONSE`` low and ``HOP`` above zero leaves with ``HOP`` one
less. A frame with ``RESPONSE`` low and ``HOP`` zero is served: the command
leaves with ``RESPONSE`` set, and the data word leaves holding the register's
value (reads) or the value written (writes). Frames with ``RESPONSE`` set pass
unchanged. Reads of unused addresses give zero, and writes to them and to
read-only registers change nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Addr
     - Register
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5253_4201
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] ``START``, [1] ``ARM``, [2] ``LOG_CLEAR``
   * - 0x02
     - ``WINDOW``
     - RW
     - [19:0] window base, address bits [35:16]
   * - 0x03
     - ``STATUS``
     - RO
     - [0] ``STARTED``, [1] ``ARMED``, [2] ``BUSY``, [3] ``CORE_READY``
   * - 0x04
     - ``FAIL_COUNT``
     - RO
     - Records that entered the fail FIFO, saturating
   * - 0x05
     - ``DROP_COUNT``
     - RO
     - Records dropped, saturating
   * - 0x06
     - ``UNSUPPORTED_COUNT``
     - RO
     - Unsupported bursts, saturating
   * - 0x07
     - ``CHECKED_BEATS``
     - RO
     - R beats compared, wrapping
   * - 0x08
     - ``LOG_STATUS``
     - RO
     - [7:0] records in the log, [31:16] records not logged because the log
       was full, saturating
   * - 0x09
     - ``LOG_LOW``
     - RO
     - Bits [31:0] of the oldest logged record, zero when the log is empty
   * - 0x0A
     - ``LOG_HIGH``
     - RO
     - Bits [63:32] of the oldest logged record. The read removes it.

Configuration and status cross between the clocks by a request and
acknowledge handshake that runs all the time.

- A write to ``CONTROL`` is a command. The core applies it once: ``STARTED``
  and ``ARMED`` take the values of ``START`` and ``ARM``, and ``LOG_CLEAR``
  empties the log. When two writes come before the first is sent, the later
  ``START`` and ``ARM`` win and a ``LOG_CLEAR`` of either is kept. An
  unsupported write in the same core cycle as an ``ARM`` command disarms.
- ``WINDOW`` goes to the core with every handshake, so a write to it alone
  takes effect within the ``BUSY`` time.
- ``BUSY`` is high from the ring cycle after a write to ``CONTROL`` or
  ``WINDOW`` until the core has applied it, at most 32 ring cycles later when
  the core is out of reset. The write is in the ring cycle in which its data
  word leaves the node, so the next frame reads ``BUSY`` high. It is also high
  for the command that follows a ring reset.
- Counters and ``STARTED`` and ``ARMED`` are snapshots of the core. A read 32
  ring cycles or more after a core event shows it. After a ring reset they
  read zero until the first snapshot, within 32 ring cycles.
- ``CORE_READY`` is high while the core applies commands. It falls within
  three ``core_clk`` and four ``ring_clk`` cycles of ``core_rst_n`` falling.
  After the reset it rises once a handshake has shown the core that the ring
  side saw it low, at most 16 ``ring_clk`` cycles after the pin rises.
- A ``CONTROL`` command whose data word arrives from the fall of
  ``core_rst_n`` until ``CORE_READY`` rises is lost, however short the reset;
  ``BUSY`` rises for it only if its data word arrives before ``CORE_READY``
  falls, and then falls within 32 ``ring_clk`` cycles. One written after a
  ``STATUS`` read that shows ``CORE_READY`` set is applied. A command in the
  ``ring_clk`` cycle in which ``CORE_READY`` rises may go either way.
- ``CONTROL`` reads back ``START`` and ``ARM`` as last written. ``LOG_CLEAR``
  reads back as 1 until the clear has been applied. While it is high,
  ``LOG_STATUS[7:0]``, ``LOG_LOW`` and ``LOG_HIGH`` read zero and nothing is
  removed. A clear written while ``CORE_READY`` is low is lost, like any
  command. A lost clear reads back 0 once its handshake ends, and the log
  keeps its records.
- ``LOG_STATUS[31:16]`` keeps its value across a reset of one domain and
  clears with the log.

Software starts the block with the port idle: write ``WINDOW``, then
``CONTROL`` with ``START`` set, wait for ``BUSY`` low, write the window through
the port, then write ``CONTROL`` with ``START`` and ``ARM`` set.

Resets
------

Each reset is asynchronous at the pin and synchronized in its own domain, so it
takes effect within three cycles of its clock and ends at most three cycles
after the pin rises. The clock must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Empties the tables, queues, skid buffers and fail FIFO. ``STARTED`` and
       ``ARMED`` fall, so the taps are ignored until the next ``CONTROL``
       command with ``START`` set, which must come with the port idle,
       because a monitor can't tell old transactions from new ones.
       For commands the reset ends when ``CORE_READY`` rises, at most 16
       ``ring_clk`` cycles after the pin rises, and commands written until
       then are lost (section Register ring). ``FAIL_COUNT``, ``DROP_COUNT``, ``UNSUPPORTED_COUNT`` and
       ``CHECKED_BEATS`` clear. ``throttle`` is high and ``fail_valid`` low
       during it.
       The shadow keeps no meaning, so the window must be written again
       before ``ARM``. The log keeps its records and pointers.
   * - ``ring_rst_n`` alone
     - Clears ``CONTROL`` and ``WINDOW`` and sends a command with them to the
       core, which stops and disarms it. Ring words in flight are lost. The
       log keeps its records and pointers.
   * - Both together
     - As both alone, and the log is emptied. Both must be low together for
       at least eight ``ring_clk`` cycles.

At power-up both resets must be asserted together.

The first cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tap transfers from the cycle in which ``core_rst_n`` falls until the next
``START`` command are ignored, including one in the third cycle after the pin
rises. A ring frame whose command word arrives in the third ``ring_clk`` cycle
after ``ring_rst_n`` rises is served.

Scan
----

With ``test_mode`` high both trees run from ``scan_clk``, the internal resets
are held off, and ``scan_en`` shifts sixteen chains from ``scan_in`` to
``scan_out``. The chains are listed in the layout's scan report.
