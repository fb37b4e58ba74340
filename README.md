# Mocoa-RSB

Mocoa-RSB is the response scoreboard of one DDR5 subchannel in a memory tester
ASIC. It listens to the 256-bit AXI4 port between the pattern engine and the
subchannel's memory controller, keeps a 64 KB shadow of the window under test
in sixteen 256x128 SRAM macros, follows every open write in a 48-entry table,
and reports each returned byte that the memory could not legally have held.
Fail records leave on a 64-bit valid/ready stream and fill a two-clock log that
software reads over a 32-bit register ring. The block is one flat level,
`mocoa_rsb`, in ASAP7 at 800 MHz, with 21 SRAM macros and about 54,000 cells,
hardened once and placed eight times beside the subchannel controllers.

![Routed layout](doc/images/mocoa_rsb.png)

The picture is drawn by `flow/image.py` from the routed DEF of run route-19:
the L outline, the 21 macros outlined and labelled by size, and the standard
cells coloured by the top-level unit they belong to, with routing hidden. The
shadow bank row runs along the south, the prior and strobe stores and the
tracker stand in the northwest, the log in the southwest, and the controller
takes the notch in the northeast.

The block is **not signed off**. The closing run of this work, route-19, is
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 8afe98a
(record `runs/signoff_route19.rst`, figures in `runs/signoff.csv`). It
reads SIGNOFF FAIL with 27 checks passed and one failed (slack), and four of
the five own checks pass. The clock mux of each clock now stands alone, so every switching port has a
buffer (electrical passes), and routing, DRC and LVS are clean. Hold fails at
FF by 6.7 ps on three write-data pins of one shadow macro, and the own clock
tree check fails: core skew is 86.1 ps at SS against 80, and the shadow
macros of banks 4 to 7 are clocked after the mean register at TT or FF (case
C12 of doc/design_review.rst). The rows of `signoff/pending` hold these
misses with their figures and causes.

After route-19, commit c7b939a gives the ECO stage 10 ps of hold margin.
On the working build (run route-20, route-19's routed database through the new
ECO) a sign-off run of slack alone passed 36 of 36 items, with hold +12.3 ps
at FF and setup +39.0 ps at SS. That run closes nothing; the next clean
`make signoff` must.

The RTL is frozen at commit 8b3e45c. The outline is the box of 383.292 x
239.76 um less its northeast quarter, 68,924 um2, which gives 51.9% starting
utilization (derived in *Mocoa-RSB plan*, Floorplan). Later RTL changes need a
reason from a report, a review or a failing test. The block is one flat level,
so no flat timing across a hierarchy applies. The limit of 94,000 cells is a
ceiling, twice the first estimate; the planned size is in doc/plan.rst.

## Targets and results

Every figure below comes from run route-19, the RTL of commit 8b3e45c through
GDS with the flow of commit 8afe98a, from a clean checkout (`runs/signoff.csv`,
record `runs/signoff_route19.rst`), unless its row names another source.
Macro timing and power rest on the macros' typical-only views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | met, +39.0 ps in func; shift +885.8 ps | route-19 sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | **missed at FF**: +23.8 / +17.6 / **-6.7 ps** at SS / TT / FF (3 endpoints into bank 6 high); TT +17.6 ps in func and +11.8 ps in shift (`make hold-budget`) | route-19 |
| Hold buffers per corner | < 10% of cell area | 4.43% placed (8,665 cells); 0.62 / 0.75 / 1.20% needed at SS / TT / FF | route-19 |
| Core tree skew / insertion at SS, all sinks | 80 ps / 350 ps | **86.1 ps** / 325.3 ps (69.2 / 248.6 ps at TT, 62.8 / 210.9 ps at FF) | route-19 |
| Macro clock pins against the mean register (C12) | none after it | **banks 4 to 7 after it at TT or FF** (least lead 1.4 / -9.0 / -14.1 ps at SS / TT / FF) | route-19 |
| Ring tree skew | 80 ps | 37.7 ps at SS | route-19 |
| Port registers against the mean arrival | sign-off limit 62.5 ps | 36.7 ps at SS | route-19 sign-off |
| Clock slew at TT | 60 ps | 36.7 ps | route-19 sign-off |
| SLVT share | <= 25% | 2.6% | route-19 |
| Static IR drop per rail | <= 3% | 1.62% VDD, 1.53% VSS (estimate: macro power as stated) | route-19 sign-off |
| Outline (box of the L) | <= 91,900 um2 | 91,898.1 um2, 383.292 x 239.76 um | route-19 sign-off |
| Starting utilization of the L | 52% | 51.9% | route-19 |
| Signal layers | M1 to M7 | M1 to M7; supply pins on M8 | route-19 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s | bench `test=workload`, route-19 sign-off |
| Fail record after the beat | <= 10 cycles | 10 cycles | bench `test=latency`, route-19 sign-off |
| Synthesized cells (planned about 54,000) | ceiling 94,000 | 53,507 at 48 entries | route-19 sign-off |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | route-19 sign-off |
| Mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | route-19 sign-off |
| Assertions in the testbench | none fires | 12 of 12 runs pass; the second-write case fires the no-bypass assertion | `make bench-assert`, `make bench-assert-cases` |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | route-19 sign-off |
| Routing, DRC (kit deck, rules stock blocks keep), LVS trace | clean | 0 markers, 0 markers, 0 shorts and 0 opens | route-19 sign-off |
| Slew and load, both modes, three corners | clean | 0 pins over; worst slew 279.4 ps at SS | route-19 sign-off |
| A buffer at every switching port | every port | every port, one clock mux per clock | route-19 sign-off |
| Scan shift through every chain, four-state reset | pass | 16 chains shift; no control output unknown after reset | route-19 |
| Views read back against flat timing | 5 ps or 3% | 6 of 6 mode and corner pairs, 807 ports, worst +3.3 ps | route-19 (`make views-check`) |
| Power at TT | figure | 99.2 mW (macros 82.0 mW, estimate) | route-19 sign-off |

## Open items

- Hold at FF and the macro clock window (C12). The tree stage judges the
  window at SS on the placement estimate, and after routing the feeds of
  banks 4 to 7 trail at the fast corners. The ECO's hold margin (commit
  c7b939a) mends the hold miss on route-19's routed database, but the
  window must be judged at FF too.
- Core skew of 86.1 ps at SS. The routed register tree came out 12 ps later
  on average, and 22 ps at its tail below the notch, than the tree stage
  estimated.
- The layout scripts still use a few commands and options of the layout tool
  that OpenROAD lacks; [tools/README.rst](tools/README.rst) lists them.
- Release 1.0 waits for a signed-off run.

## Use

The project needs the machine's `signoff` command (the sign-off), Verilator,
OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with assertions and its bad case, bench, coverage and mutants, the flow through placement, equivalence, the early sign-off run, and the floorplan and scan check. `.ci/run` installs what is missing and calls it. |
| `make place` | Synthesis, floorplan and placement into `build/flow/` |
| `make cts route eco finish views` | Clock trees, routing, the ECO repairs on the routed database, GDS and the hand-off views |
| `make signoff` | Every stage from a clean checkout, the routed picture, the sign-off command, the own checks and the read-back of the views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views-check` | The hand-off views read back by a small top, port by port against flat timing, both modes at SS, TT and FF |
| `make image-final` | The picture of the routed layout, cells coloured by unit |
| `make own-checks` | Scan shift through every chain, four-state reset, clock skew, insertion and macro clocks against the mean, SLVT share, hold budget and TT hold; `make own-check-cases` shows each failing on a bad input |
| `make model` | The Murphi models of the messages and of the write and check pipeline (needs Debian's rumur) |

`build/` is a link to a folder under `/var/cache` on the development machine.
Every result is rebuilt from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, records and every
  collision's outcome, complete enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and covering runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and the records of the runs that decided something
