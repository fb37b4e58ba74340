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

The picture is drawn by `flow/image.tcl` from the DEF of run route-15 (signal
wires shown, supply grid hidden): the shadow bank row along the south, the
prior and strobe stores in the northwest, the notch in the northeast.

The block is **not signed off**. The last complete sign-off run (route-15,
`make signoff` from a clean checkout of commit a397cd8, both modes) passes
function, logic, timing at SS, TT and FF, clocks, slew and load, routing, DRC,
LVS, parasitics, power and IR drop. It fails on one item: `ring_clk` meets the
eleven copies of its clock mux that the clock tree builder made, with no
buffer between. The run also flagged the rows of `signoff/pending` that were
left from route-4 and no longer had anything under them; those rows are gone.
The open item stands in `signoff/pending`. The limit of 94,000 cells is a
ceiling, twice the first estimate; the planned size is in doc/plan.rst. All five
own checks pass on route-15. The testbench has no open item.

The RTL is frozen at commit 8b3e45c. The outline is the box of 383.292 x
239.76 um less its northeast quarter, 68,924 um2, which gives 51.9% starting
utilization (derived in *Mocoa-RSB plan*, Floorplan). Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Figures name the run that gave them (see `runs/runs.csv` and
`runs/signoff.csv`). Run route-15 is the RTL of commit 8b3e45c through GDS with
the flow of commit a397cd8, signed off from a clean checkout (record
`runs/signoff_route15.rst`). Macro timing and power rest on the macros'
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | met, +49.7 ps in func; shift +975.9 ps; sign-off slack passes 36 of 36 items | route-15 sign-off |
| Hold, both modes, SS, TT and FF | >= 0 | met; +30.1 / +18.3 / +9.9 ps at SS / TT / FF; TT +18.3 ps in func and shift (`make hold-budget`) | route-15 |
| Hold buffers per corner | < 10% of cell area | 3.61% placed (6,957 cells); 0.44 / 0.52 / 1.12% needed at SS / TT / FF | route-15 |
| Core tree skew / insertion at SS, all sinks | 80 ps / 350 ps | 73.7 ps / 281.8 ps (64.9 / 220.2 ps at TT, 61.0 / 188.4 ps at FF) | route-15 |
| Ring tree skew | 80 ps | 36.8 ps at SS | route-15 |
| Port registers against the mean arrival | sign-off limit 62.5 ps | 22.5 ps at SS | route-15 sign-off |
| SLVT share | <= 25% | 3.1% | route-15 |
| Static IR drop per rail | <= 3% | 1.62% VDD, 1.53% VSS (estimate: macro power as stated) | route-15 sign-off |
| Starting utilization of the L | 52% | 51.9% (box 383.292 x 239.76 um) | place-9 |
| Signal layers | M1 to M7 | M1 to M7; supply pins on M8 | route-15 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s | bench `test=workload`, route-15 sign-off |
| Fail record after the beat | <= 10 cycles | 10 cycles | bench `test=latency`, route-15 sign-off |
| Synthesized cells (planned about 47,000) | estimate | 53,507 at 48 entries | route-15 sign-off |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | route-15 sign-off |
| Mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | route-15 sign-off |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | route-15 sign-off |
| Routing, DRC (kit deck, rules stock blocks keep), LVS trace | clean | 0 markers, 0 markers, 0 shorts and 0 opens | route-15 sign-off |
| Slew and load, both modes, three corners | clean | 0 pins over; worst slew 279.6 ps at SS | route-15 sign-off |
| A buffer at every switching port | every port | **`ring_clk` meets 11 copies of its clock mux** (open) | route-15 sign-off |
| Scan shift through every chain, four-state reset | pass | 16 chains shift; no control output unknown after reset | route-15 |
| Power at TT | figure | 99.0 mW (macros 82.0 mW, estimate) | route-15 sign-off |

## Use

The project needs the machine's `signoff` command (the sign-off), Verilator,
OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through placement, equivalence, the early sign-off run, and the floorplan and scan check. `.ci/run` installs what is missing and calls it. |
| `make place` | Synthesis, floorplan and placement into `build/flow/` |
| `make cts route eco finish views` | Clock trees, routing, the ECO repairs on the routed database, GDS and the hand-off views |
| `make signoff` | Every stage from a clean checkout, the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | Scan shift through every chain, four-state reset, clock skew and insertion, SLVT share, hold budget and TT hold |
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
