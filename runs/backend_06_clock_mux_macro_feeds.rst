One clock mux per clock, macro clocks after routing, ECO slew
===============================================================

Route-15 left two faults of the clock trees. ``ring_clk`` met eleven copies of
its clock mux, which the tree builder had made, with no buffer between (the
only item that sign-off failed), and four shadow macros were clocked after the
mean register at SS once routed (bank 2 high 24.1 ps after it), so hold into
them was met only by 1,546 hold cells on the 2,048 shadow ``wd_in`` pins
(case C12 of *Mocoa-RSB design review*). Route-16 had shown that barring the
copies moved the router onto a west pin of the log macro and left 13 pins over
the slew limit after the ECO. These runs change the floorplan, the tree stage
and the ECO together. The RTL is that of commit 8b3e45c throughout.

Changes
-------

- Floorplan: M5 is kept off each macro's pin column (an obstruction 0.08 um
  either side of the signal pins). The pins are 24 nm squares 24 nm from the
  ends of the macro's own M4 supply stripes, and a via dropped onto one from
  M5 leaves no end-of-line space (route-16's three markers at the log).
- Tree stage: the copies of the clock muxes that the tree builder makes are
  merged back into the one mux of each clock. The macro clock feeds put their
  delay buffers at the tap, beside the tap net's driver, and every feed is
  measured again before hold repair, against the mean of the registers in
  func at SS, and fed again where it falls outside the window of 20 to 40 ps.
- ECO: two rounds, each on the extracted parasitics of the one before. The
  driver of each net over the slew limit is sized up by the ratio of its slew
  to the limit before the slew repair, the HB delay cells are barred from
  that repair, and the second round stops on any slew miss. A router marker
  counts as a notch marker only where it lies on the outline.
- Clock tree check: every macro clock pin is measured against the mean
  register of its clock and fails where it trails it.

Attempts at the tree stage
--------------------------

Route-17 built the tree with the tree builder's copies barred and the feeds
at the tap. The ring mux stood alone and sign-off's electrical check passed
but for the stale row of the open-items list, and slack passed 36 of 36. But
the own check read core skew 125.4 / 104.0 / 93.4 ps at SS / TT / FF with
insertion 340.9 ps at SS, and the register arrivals spread from 257 to 341 ps,
against 226 to 282 ps in route-15. We took the barred copies of the clock
gates for the cause and merged only the mux copies back from then on. Route-18
showed a second cause, the feeds' wires on the tree's top nets, which route-17
may have had as well, and was not checked there.

The tree stage was tried nine times in these runs, and six tries stopped on a
macro pin that still trailed (rows tree-1 to tree-6 of ``runs/runs.csv``):

- Tree-1 measured arrivals with the pin's own arrival property once the
  shift mode was defined. That is the latest over both modes, the scan
  clock's, and the mean read 338.7 ps.
- Tree-2 put BUFx2 delay buffers at the tap with the macro's buffer at the
  pin, so one delay buffer drove the whole wire to the pin and moved a pin by
  more than the window (prior high from over 35 ps to 6 ps ahead). The feeds
  oscillated.
- Tree-3 moved the whole chain with each new tap up the tree, and bank 7's
  chains reached the core tree's top net and came 88 and 106 ps late.
- Tree-4 merged the ring mux copies back, and the log's read clock, fed from
  the ring root, trailed by 32 ps. A buffer now goes between the mux and the
  ring registers in that case.
- Route-18 left chains where they were when moved up. It routed, but two
  bank 7 chains hung 155 um of wire on the core tree's top net. Every
  register behind it came 45 ps later, and core skew read 123.6 ps at SS on
  the flow's extraction.
- Tree-5 moved chains beside the branch they left, and bank 7 high ended
  54 ps behind.
- Tree-6 fed pins outside the window again from scratch, with the buffer at
  the pin and BUFx2 delay buffers at the tap. One BUFx2 at the tap drove a
  94 um wire and moved bank 4 low from more than 40 ps ahead to 12 ps behind.

Route-19, the flow of commit 8afe98a, feeds each macro with its buffer at the
pin and BUFx12 delay buffers at the tap, and feeds a pin outside the window
again in up to six rounds before hold repair. At the end of the tree stage
all 24 macro clock pins led the mean by 19.4 ps or more, and the own check on
the placement estimate read core skew 73.0 / 58.6 / 54.0 ps and insertion
303.7 ps at SS. Route-15's tree had read 69.2 ps there and 73.7 ps routed.

Route-19 after routing
----------------------

Routing ended with no marker besides the 1,352 of the notch pins, the log
macro's west pins included. The ECO's first round sized up one driver and put
back 14 port buffers, and left no pin over the slew limit at any corner. The
second round found nothing to do. On the flow's extraction setup was +30.3 ps
at SS and hold +1.7 ps at FF.

On sign-off's extraction the routed tree is worse than its estimate. The
register mean at SS moved from 275.5 ps to 287.8 ps and the latest register
from 303.7 to 325.3 ps (``u_tap`` registers below the notch), so core skew
reads 86.1 ps at SS against the limit of 80. The later mean took 12 ps of
every macro's lead, and the feeds lose up to 19 ps more at the fast corners,
where their wires are a larger part of their delay. The least lead is 1.4 ps
at SS, and the eight shadow macros of banks 4 to 7 trail the mean at TT or
FF, bank 6 high by 14.1 ps at FF. That is where hold fails at FF, by 6.2 ps, from
``g_bank[6].u_bank.row[137]`` (clocked at 158.0 ps) into ``wd_in[9]`` of
bank 6 high (clocked at 200.9 ps, with 50 ps of hold in the macro's view).

Route-20: hold margin in the ECO
--------------------------------

The flow's extraction read hold at FF as +1.7 ps where sign-off's read
-6.7 ps, so the ECO now mends hold wherever it is under 10 ps. Run route-20
took route-19's routed database through the new ECO on the working build.
Its first round put in 607 hold buffers for 22 endpoints and ended at +12.5 ps
at FF on the flow's extraction, and the second found nothing to do. A
sign-off run of slack alone on it passed 36 of 36 items: setup +39.0 ps at SS,
hold +31.1, +19.3 and +12.3 ps at SS, TT and FF. The tree is that of route-19,
so the clock tree check would still fail there. Route-20 was not signed off in
full.

Cause and next step
-------------------

The window is judged at SS alone, on the placement estimate, and the feeds'
share of wire makes the lead shrink by up to 19 ps between SS and FF. The next run must judge every feed
at FF as well (the lead at FF at least a few picoseconds, the lead at SS at
most the window's end), and keep the feeds' wires short, by tapping nets near
the macro rather than strong nets far away. The routed register tree also
lost 12 ps of mean and 22 ps of tail to the estimate below the notch, where
route-15 lost 1 ps, which the next run must look into before the tree
changes again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15
     - route-17
     - route-18
     - route-19
   * - Copies of the ring clock mux
     - 11
     - 0
     - 0 (merged)
     - 0 (merged)
   * - Router markers besides the notch pins
     - 0
     - 0
     - 0
     - 0
   * - Slew pins over at SS after the ECO
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS, func SS, flow (ps)
     - +33.6
     - +78.7
     - +27.7
     - +30.3
   * - Hold WNS, FF, flow (ps)
     - +10.2
     - +10.2
     - +8.4
     - +1.7
   * - Core skew SS / TT / FF (ps)
     - 73.7 / 64.9 / 61.0
     - 125.4 / 104.0 / 93.4
     - 123.6 / 98.4 / 85.8
     - 86.1 / 69.2 / 62.8
   * - Core insertion at SS (ps)
     - 281.8
     - 340.9
     - 319.4
     - 325.3
   * - Least macro lead SS / TT / FF (ps)
     - -25.1 / -17.0 / -12.5
     - 14.2 / 4.5 / -0.8
     - 20.4 / 10.4 / 4.9
     - 1.4 / -9.0 / -14.1
   * - Shadow ``wd_in`` pins on HB cells
     - 1,546
     - 1,267
     - ..
     - 1,153
   * - Hold buffers placed, share of cell area
     - 3.61%
     - 4.47%
     - ..
     - 4.43%
   * - Hold buffers needed SS / TT / FF
     - 0.44 / 0.52 / 1.12%
     - 0.64 / 0.82 / 1.15%
     - ..
     - 0.62 / 0.75 / 1.20%
   * - Hold WNS, FF, sign-off extraction (ps)
     - +9.9
     - ..
     - ..
     - -6.2

Route-15 and route-19 read sign-off's extraction, route-17 that of a sign-off
run of slack, electrical and clocks on the working build, and route-18 the
flow's own, which runs a few picoseconds apart. ``..`` marks a figure that was
not measured. Route-16's ECO was also tried once more on its own routed
database with the driver sizing: 12 of its 13 slew pins were mended in one
round.

