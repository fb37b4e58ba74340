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

The picture is drawn by `flow/image.py` from the routed DEF of run route-30:
the L outline, the 21 macros outlined and labelled by size, and the standard
cells coloured by the top-level unit they belong to, with routing hidden. The
shadow bank row runs along the south, the prior and strobe stores and the
tracker stand in the northwest, the log in the southwest, and the controller
takes the notch in the northeast.

**Release 1.1** is the commit tagged `v1.1`. It adds the records of runs
route-30 and route-31 to commit c4d3ed4. Both are `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of c4d3ed4 (record
`runs/signoff_route30.rst`, figures in `runs/signoff.csv`, which both runs
wrote alike). Nothing that the run builds from changed between the two
commits, only documents and run records. The block is **signed off**: the
sign-off command reads SIGNOFF PASS with 28 checks passed, all five own checks
pass, and `signoff/pending` is empty. Core clock skew over all core sinks is
66.6 ps at SS against 80, hold is met in both modes at SS, TT and FF, every
macro clock pin is ahead of the mean register at every corner (case C12,
closed), and the hold buffers take 4.46% of the cell area. Release 1.0
(route-23, the records at commit c0d4a1a) missed the skew target with 82.2 ps.

The RTL is frozen at commit 8b3e45c. The outline is the box of 383.292 x
239.76 um less its northeast quarter, 68,924 um2, which gives 51.9% starting
utilization (derived in *Mocoa-RSB plan*, Floorplan). Later RTL changes need a
reason from a report, a review or a failing test. The block is one flat level,
so no flat timing across a hierarchy applies. The limit of 94,000 cells is a
ceiling, twice the first estimate; the planned size is in doc/plan.rst.

## Targets and results

Every figure below comes from run route-30, the RTL of commit 8b3e45c through
GDS with the flow of commit c4d3ed4, from a clean checkout (`runs/signoff.csv`,
record `runs/signoff_route30.rst`), unless its row names another source.
Route-31 repeated it and gave the same figures. Macro timing and power rest on
the macros' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | met, +95.9 ps in func; shift +884.0 ps | route-30 sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | +32.3 / +21.3 / +12.5 ps at SS / TT / FF; TT +21.3 ps in func and in shift (`make hold-budget`) | route-30 |
| Hold buffers per corner | < 10% of cell area | 4.46% placed (8,599 cells, 567.7 um2); 0.50 / 0.59 / 1.12% needed at SS / TT / FF | route-30 |
| Core tree skew / insertion at SS, all sinks | 80 ps / 350 ps | 66.6 ps / 305.8 ps (57.2 / 236.2 ps at TT, 52.1 / 199.1 ps at FF) | route-30 |
| Macro clock pins against the mean register (C12) | none after it | every pin ahead at every corner (least lead 1.8 / 1.8 / 2.1 ps at SS / TT / FF) | route-30 |
| Ring tree skew | 80 ps | 17.5 ps at SS | route-30 |
| Port registers against the mean arrival | sign-off limit 62.5 ps | 23.1 ps at SS | route-30 sign-off |
| Clock slew at TT | 60 ps | 49.8 ps | route-30 sign-off |
| SLVT share | <= 25% | 3.4% (2,612 of 77,657 cells) | route-30 |
| Static IR drop per rail | <= 3% | 1.62% VDD, 1.53% VSS (estimate: macro power as stated) | route-30 sign-off |
| Outline (box of the L) | <= 91,900 um2 | 91,898.1 um2, 383.292 x 239.76 um | route-30 sign-off |
| Starting utilization of the L | 52% | 51.9% | route-30 |
| Signal layers | M1 to M7 | M1 to M7; supply pins on M8 | route-30 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s | bench `test=workload`, route-30 sign-off |
| Fail record after the beat | <= 10 cycles | 10 cycles | bench `test=latency`, route-30 sign-off |
| Synthesized cells (planned about 54,000) | ceiling 94,000 | 53,507 at 48 entries | route-30 sign-off |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | route-30 sign-off |
| Mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | route-30 sign-off |
| Assertions in the testbench | none fires | 12 of 12 runs pass; the second-write case fires the no-bypass assertion | `make bench-assert`, `make bench-assert-cases` (CI on c4d3ed4, 4.6 minutes) |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | route-30 sign-off |
| Routing, DRC (kit deck, rules stock blocks keep), LVS trace | clean | 0 markers, 0 markers, 0 shorts and 0 opens | route-30 sign-off |
| Slew and load, both modes, three corners | clean | 0 pins over; worst slew 274.2 ps at SS | route-30 sign-off |
| A buffer at every switching port | every port | every port, one clock mux per clock | route-30 sign-off |
| Scan shift through every chain, four-state reset | pass | 16 chains shift; no control output unknown after reset | route-30 |
| Views read back against flat timing | 5 ps or 3% | 6 of 6 mode and corner pairs, 807 ports, worst 2.6 ps | route-30 (`make views-check`) |
| Power at TT | figure | 99.3 mW (macros 82.0 mW, estimate) | route-30 sign-off |

Sign-off also records a figure `clock_skew_ns` of 94.2 ps, which none of its
limits judges; the requirements' skew is the own check's figure above
(record `runs/signoff_route30.rst`).

## Open items

- The chip must confirm the engine and controller rules of
  [doc/integration.rst](doc/integration.rst).
- The macros have typical-only views, so macro timing, power and drop are
  estimates.

## Use

The project needs the machine's `signoff` command (the sign-off), Verilator,
OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with assertions and its bad case, the directed bench of the write path and its bad case, bench, coverage and mutants, the flow through placement, equivalence, the early sign-off run, and the floorplan and scan check. `.ci/run` installs what is missing and calls it. |
| `make place` | Synthesis, floorplan and placement into `build/flow/` |
| `make cts route eco finish views` | Clock trees, routing, the ECO repairs on the routed database, GDS and the hand-off views |
| `make signoff` | Every stage from a clean checkout, the routed picture, the sign-off command, the own checks and the read-back of the views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views-check` | The hand-off views read back by a small top, port by port against flat timing, both modes at SS, TT and FF |
| `make image-final` | The picture of the routed layout, cells coloured by unit |
| `make own-checks` | Scan shift through every chain, four-state reset, clock skew, insertion and macro clocks against the mean, SLVT share, hold budget and TT hold; `make own-check-cases` shows each failing on a bad input |
| `make directed` | The directed bench of the write path, write table and banks on the RTL in `DIRECTED_RTL` (default `rtl`), with the tests expected to pass and to fail in `DIRECTED_PASS` and `DIRECTED_FAIL`; `make directed-cases` shows it failing on a bad RTL |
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
