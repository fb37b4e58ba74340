Release 1.2 as a functional ECO
===============================

Release 1.2 lays the W burst length rule (*Mocoa-RSB interface*, W burst
length) into release 1.1's routed and finished database. The start database
was built from the frozen RTL of commit 8b3e45c with the flow of commit
c4d3ed4, through ``make finish`` on a clean clone of commit 5aead06, whose
inputs equal c4d3ed4's. Its ``6_final.def`` has the SHA-256
63ba35e4e47bdbdb1bdbe4c70366f92a9e40572e019a0b58b95732c0f8e01b44, the hash
that an earlier clean build of 5aead06 gave. The runs eco-1 to eco-9 below
were made on working builds with 8 threads, on that start database. The ECO
stage is described in *Mocoa-RSB plan*, section Release 1.2 as a functional
ECO.

The change
----------

The RTL change comes in every run from the same count of W beats against
``len``, with the drop of extra beats, the short burst's last beat held until
its AW is allocated and one ``PROTOCOL`` record per bad burst. Compared with
release 1.1, synthesis gives 807 registers, clock gates and macro pins whose
inputs differ, most of them the fail output's 512 storage registers behind
the new record source, and 221 new registers.

The test of the change
----------------------

The bench's ``wburst`` test (*Mocoa-RSB interface*, W burst length) runs in
the configuration's seventh run, ``+test=errors,wburst +seed=7``. On the RTL
of release 1.1 (the frozen ``rtl/``, bench of the patch), the sign-off's
bench check fails that run, and the other eleven pass:

::

    FAIL  bench        16 of 17 items passed
      fail run/test=errors,wburst,seed=7: %Error: rsb_write_path.sv:550: Assertion failed in mocoa_rsb_tb.dut.u_write_path

Run alone, past the assertion, the bench prints among others:

::

    BENCH FAIL cycle 4410: 0 PROTOCOL records for W bursts, expected 6
    BENCH FAIL cycle 4426: unexpected fail record 20000020ffffffff (kind 1, ID 0, address 0020, lanes ffffffff)
    BENCH FAIL test wburst with 16 errors

On release 1.2's patched sources the same configuration passes all twelve
runs, with 25.6 GB/s and a fail record at 10 cycles, and the bench with the
RTL's assertions passes 12 of 12 (``make bench-assert`` on the patched copy).
``make directed`` runs ``long_burst`` and ``short_burst`` on both RTLs in
``make ci``: both end in BENCH FAIL on release 1.1 and pass on release 1.2.

Runs
----

eco-1
  RTL of the first draft, with ``w_count == len`` on the skid write enable.
  The patch list matched nets of the new synthesis to the old synthesis's
  nets by their simulated values and took them from the cell of the same
  name in the layout. New cells were placed at the centre of their
  connections. After the flow's ECO round, setup at SS was -573.5 ps (TNS
  -22,969 ps), with 1,866 slew misses before that round's repair:

  ::

      u_write_path.w_slot[0]/QN ... _073467_/Y (OR2x2)   994.8   (w_accept, as in release 1.1)
      eco_cell_165 .. eco_cell_117                        1287.1  (w_index == w_length)
      eco_cell_1545/SN (FAx1, slew 601.8)                 2205.2
      u_write_path.skid_count[1]/D                        2443.4  slack -1031.7 (before repair)

  The skid write enable comes late already, after the queue's valid bit at
  the W pointer. The compare of ``w_count`` with ``len`` was moved a cycle
  ahead into ``w_next_final``.

eco-2
  The compare a cycle ahead. The detailed router stopped with 2,127 markers,
  775 inside the die, after four rounds. 608 of the 1,516 cells in one
  20 um square at (60, 100) um were new, most of them the fail output's
  record logic, placed at the centres of their connections. The new cells are
  since spread by an incremental global placement with every start cell
  locked (density 0.7), and the nets at markers get up to three more rounds.

eco-3
  The spread gave no marker inside the die after the first route. Setup at
  SS was -317.5 ps before the flow's ECO round and -40.9 ps after it (TNS
  -398.7 ps). The path ran from ``u_tap.aw_len[6]``, whose register now also
  fed the nine queue entries' ``length``, through four repair buffers (520 ps)
  into ``aw_len == 0`` for a first beat taken from the tap. The tap now
  registers the one-beat flag ``aw_single`` with the AW, and each queue entry
  keeps it.

eco-4
  Setup at SS was -210.5 ps before the flow's ECO round and +10.7 ps after it
  with the flow's extraction, hold +13.1 ps at FF, with 135 hold buffers.
  A partial sign-off run of this database (logic, timing, layout and decks)
  failed ``equiv``: 4,375 of 19,623 registers' next states differed from the
  new synthesis, and the workload run stopped on the final netlist with
  ``throttle`` high. The repair of release 1.1 had rebuilt logic under old
  cell names, so the old synthesis's net behind a name was not always the
  layout's. The patch list now simulates the layout's own netlist on the same
  patterns and takes each value from a layout net that carries it, and a
  check after the edits compares every input of every register, clock gate
  and macro, and every output, of the patched layout with the new synthesis.
  On eco-4's patched netlist that check fails:

  ::

      patch check: FAIL 632 of 43505 pins differ, first u_write_path.g_skid[0].u_gate.u_cell/ENA differs

  The worst path before the repair ran into the record's field registers,
  whose enable took the fault, 210 ps late. The fields are now loaded in
  every cycle, since the fail output reads them only with the valid bit.

eco-5
  The final RTL, with each value taken from a layout net that carries it. The
  patch check passed:

  ::

      patch: 807 changed state cells, 807 endpoint pins, 221 new state cells, 0 output ports, 1620 cells created
      patch check: PASS 43505 state cell inputs and outputs equal on 8192 patterns
      eco: 1620 cells added, 807 pins moved to new logic
      eco: 1127 cells swept

  The flow's ECO round left +9.4 ps at SS with its extraction, and a partial
  sign-off run (frozen, equiv, slack and clocks) passed ``frozen`` and
  ``slack`` but failed ``equiv`` again:

  ::

      fail registers: 3803 of 19623 registers' next states differ from the synthesised netlist:
        u_write_path.g_skid[0].beat[0], ... (every skid entry, skid_valid, skid_tail, skid_count, protocol_valid)

  The cone of ``skid_valid[0]`` in the patched layout reads 205 leaves, the
  new synthesis's 109: the 96 more are the write table's ``entry_valid`` and
  ``entry_fresh``. A layout net taken into the skid write enable also depends
  on the write table being entirely free, which random patterns never show,
  so it matched on all 8,192 patterns and four sets of biased ones. Values
  are therefore no longer taken from the layout's logic. Each changed cone is
  built whole from registers, clock gates, macros and ports, and only clocks
  come from the layout's tree.

eco-6
  Every changed cone built from registers, clock gates, macros and ports,
  3,827 cells. A partial sign-off run passed ``frozen`` and failed ``equiv``
  and ``rtl`` on one register:

  ::

      fail registers: 1 of 19623 registers' next states differ from the synthesised netlist: u_write_path.alloc_null
      fail registers: 1 of 19623 registers' next states differ from the RTL: u_write_path.alloc_null

  A gate of the new synthesis in that register's cone (an ``AO32``) carried
  the values of the register ``allocating`` on every pattern, and the patch
  took the register's output for it. Nothing is matched by value since: a net
  of the new synthesis comes from a register, clock gate, macro or port only
  when one of those drives it in the new synthesis.

eco-7
  The final patch, run stage by stage by hand on a working build, as the
  sign-off run of the closing commit repeats it (run record *Sign-off of
  release 1.2 from a clean checkout*).

  ::

      patch: 807 changed state cells, 807 endpoint pins, 221 new state cells, 0 output ports, 3983 cells created
      eco: 3983 cells added, 807 pins moved to new logic
      eco: 1777 cells swept
      eco: 6156 nets touched, wires of 2156 destroyed
      eco: round 1: 0 router markers inside the die, on 0 nets
      patch check: PASS 43505 state cell inputs and outputs equal on 8192 patterns

  The flow's ECO round read 1,919 slew misses, -168.5 ps at SS and -10.3 ps
  of hold at FF on the extracted patch, and left 0 slew misses, +15.3 ps at
  SS and +13.1 ps of hold at FF, with 90 buffers, 36 resizes and 143 hold
  buffers. The 221 new registers took leaf nets of their own clock gates'
  trees, and the new scan flops lengthened chains 1, 3, 4 and 7.

  That round's repair moved four start cells by at most 0.81 um. The flow's
  ECO round locks only the cells that keep their master and place before its
  repairs, and the moves come from the repairs themselves. They are listed
  under ``[frozen] except`` with the 1,777 removed cells. The ECO's own stage
  moves no start cell.

  A partial sign-off run of this database (``--only frozen,equiv,rtl``, the
  configuration pointed at the working build) passed all three:

  ::

      PASS  equiv        6 of 6 items passed
      PASS  rtl          6 of 6 items passed
      PASS  frozen       6 of 6 items passed
      cells_added 4216, cells_removed 1777, cells_resized 12, cells_moved 4, nets_rerouted 9940

eco-8
  The clocks of the new registers, after route-32 (run record *Sign-off of
  release 1.2 from a clean checkout*, route-32) had read 70.0 ps of clock
  slew at TT on 129 pins and 81.2 ps of core skew at SS. Route-32's layout,
  timed at TT with sign-off's extraction, showed the cause on one net:
  ``clknet_leaf_72__022156_``, a leaf of the core root with 58 registers in
  release 1.1 (32.6 ps of slew, arrivals 237.7 to 240.8 ps), clocked 129
  after the patch (69.8 ps, arrivals 250.4 to 259.7 ps). The queue entries'
  clock gates' trees took 14 new registers each and stayed at 40 to 49 ps.
  The fullest leaf that the tree builder made clocks 64 registers.

  Fix: a leaf that its new registers would load past 64 keeps its own
  registers, and its new ones take a leaf buffer of their own, a copy of the
  leaf's driver fed from the net that feeds it, placed at their centre once
  they are legal. Two leaves qualified: 70 new registers beside the leaf of
  58 took one ``BUFx12f``, 8 beside a leaf of 61 one ``BUFx16f``. With the
  flow's extraction, the worst clock slew at TT fell to 49.3 ps, on a leaf
  that the ECO does not touch (49.2 ps in release 1.1); the buffer of 70 read
  47.0 ps and arrivals of 248.9 to 253.3 ps, the latest core sinks. The own
  clock tree check read 73.1 / 60.9 / 55.5 ps of core skew at SS / TT / FF
  (route-32's layout reads 83.0 ps at SS on the flow's extraction and 81.2 on
  sign-off's). Setup at SS after the flow's round +6.5 ps, hold at FF
  +13.1 ps, 133 hold buffers.

eco-9
  A group of new registers larger than the fullest leaf is now cut into equal
  parts along its longer side, each with its own buffer, so that no leaf of
  the ECO clocks more than 64 registers: the 70 took two ``BUFx12f`` of 35
  each. Worst clock slew at TT 49.3 ps on the untouched leaf, 30.4 and
  27.3 ps on the two new leaves, whose arrivals (242.4 to 247.2 ps) now lie
  with the old leaf's (245.0 to 248.7 ps). The own clock tree check on the
  flow's extraction read 68.0 / 57.7 / 53.8 ps of core skew at SS / TT / FF,
  insertion 312.5 ps at SS, with the latest sink a register of release 1.1
  (``u_write_table.write_error_record[6]``); release 1.1 read 66.6 ps in
  route-30.

  ::

      eco: the fullest leaf of the tree clocks 64 registers
      eco: clknet_leaf_75__022156_ keeps its 61 registers; 8 of its new ones take eco_clock_buffer_0 (BUFx16f_ASAP7_75t_SL) from clknet_5_2__f__022156_
      eco: clknet_leaf_72__022156_ keeps its 58 registers; 35 of its new ones take eco_clock_buffer_1 (BUFx12f_ASAP7_75t_SL) from clknet_5_2__f__022156_
      eco: clknet_leaf_72__022156_ keeps its 58 registers; 35 of its new ones take eco_clock_buffer_2 (BUFx12f_ASAP7_75t_SL) from clknet_5_2__f__022156_
      patch check: PASS 43505 state cell inputs and outputs equal on 8192 patterns

  The flow's ECO round read 1,886 slew misses, -168.2 ps at SS and -9.2 ps of
  hold at FF on the extracted patch, and left 0 slew misses, +3.5 ps at SS
  (a skid gate's enable from ``u_config_sync.core_window[5]``) and +13.1 ps
  of hold at FF, with 88 buffers, 33 resizes and 119 hold buffers. Its repair
  moved seven start cells, by at most 1.08 um along a row and 0.81 um across;
  ``eco/frozen_except.py`` lists them with the 1,777 removed cells. The same
  stages run a second time on another working build, after a change of the
  script's form only, gave byte-equal ``5_patch.def``, ``5_eco.def`` and
  ``6_final.def``. A partial sign-off run of that database (``--only
  frozen,equiv,clocks``, the configuration pointed at the working build)
  gave:

  ::

      PASS  equiv        6 of 6 items passed
      PASS  frozen       6 of 6 items passed
              note: placement: frozen.except allows 1784 changes
      PASS  clocks       13 of 13 items passed
      slew/func/TT pass 49.988 ps (at most 60), u_write_path.g_skid[0].data[139]$_DFF_P_/CLK; 0 of 19624 pins over

============  ===========  ==========  ===========  =============  ============
Run           Setup SS     Setup TNS   Hold FF      Inner markers  Cause next
              after round  (ps)        (ps)         after patch
============  ===========  ==========  ===========  =============  ============
eco-1         -573.5 ps    -22,969     +13.1        0              compare on
                                                                   the enable
eco-2         not reached                           775            crowding
eco-3         -40.9 ps     -398.7      +13.1        0              tap register
                                                                   load
eco-4         +10.7 ps     0           +13.1        0              wrong
                                                                   sources
eco-5         +9.4 ps      0           +13.1        0              shared logic
                                                                   wrong on a
                                                                   rare state
eco-6         +11.4 ps     0           +13.2        0              register taken
                                                                   for a gate
eco-7         +15.3 ps     0           +13.1        0              clock leaf
                                                                   loaded
eco-8         +6.5 ps      0           +13.1        0              a new leaf
                                                                   of 70
eco-9         +3.5 ps      0           +13.1        0
============  ===========  ==========  ===========  =============  ============

All setup and hold figures in the table are the flow's, with its own
extraction. Sign-off's figures are in the record of the closing run.

Not checked
-----------

- The patch check compares on 8,192 random patterns and proves nothing. The
  sign-off's ``equiv`` and ``rtl`` checks of the closing run are the proof.
- Values that are almost constant under random patterns (under 2% or over
  98% ones) are never taken from the layout, so their cones are built anew.
- The scan chains are not rebalanced: the new flops join the chain of their
  nearest neighbour.
