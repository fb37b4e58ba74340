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

The picture is drawn by `flow/image.tcl` from the DEF of run route-4 (signal
wires shown, supply grid hidden): the shadow bank row along the south, the
prior and strobe stores in the northwest, the notch in the northeast.

The block is **not signed off**. The first complete sign-off run (route-4, on
the routed GDS, both modes) passes function, logic, timing, power and IR drop,
and fails on router leftovers (routing and DRC markers, LVS shorts and one
open net), slew on one repair chain, unbuffered input ports, the unrecorded
figures file, and, by the project's own check, the core clock skew with the
macros included. Each open item stands in `signoff/pending` with its figure; the testbench has
no open item. The RTL is not frozen yet.

## Targets and results

Figures name the run that gave them (see `runs/runs.csv`). Run route-4 is the
48-entry netlist of commit 1b12451 through GDS, place-5 the placement of commit
bbca807; bench figures come from the sign-off bench run at commit f76107f, and
coverage and mutants from commit 0f2750a. Macro timing and power rest on the
macros' typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | met, setup slack +84.8 ps extracted; sign-off slack passes 36 of 36 items | route-4 |
| Hold, both modes, SS, TT and FF | >= 0 | met; TT +28.4 ps in func and shift (`make hold-budget`) | route-4 |
| Hold buffers per corner | < 10% of cell area | 4.33% placed; 0.75 / 0.99 / 1.52% needed at SS / TT / FF | route-4 |
| Core tree skew / insertion at SS | 80 ps / 350 ps | **110.8 ps** / 308 ps, macro clock pins included (open) | route-4 |
| Ring tree skew | 80 ps | 32.4 ps at SS | route-4 |
| SLVT share | <= 25% | 2.4% | route-4 |
| Static IR drop per rail | <= 3% | 1.62% VDD, 1.53% VSS (estimate: macro power as stated) | route-4 sign-off |
| Starting utilization of the L | 52% | 51.9% (box 383.29 x 239.76 um) | place-5 |
| Signal layers | M1 to M7 | M1 to M7; supply pins on M8 | route-4 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s | bench `test=workload` |
| Fail record after the beat | <= 10 cycles | 10 cycles | bench `test=latency` |
| Synthesized cells (planned about 47,000) | estimate | 53,713 at 48 entries | place-5 synthesis |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | `make function` |
| Mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | `make function` |
| Equivalence, placed netlist to RTL | proved | proved | `make equiv` |
| Sign-off equivalence, RTL match, gate simulation, crossings | pass | pass | route-4 sign-off |
| DRC (kit deck, rules stock blocks keep) | no marker | **24 spacing markers** (open) | route-4 sign-off |
| LVS trace | clean | **63 shorts, 1 open** (open) | route-4 sign-off |
| Slew, port buffers | clean | **70 pins over at SS; 40 input ports unbuffered** (open) | route-4 sign-off |

## Use

The project needs the machine's `signoff` command (the sign-off), Verilator,
OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through placement, equivalence, the early sign-off run, and the floorplan and scan check. `.ci/run` installs what is missing and calls it. |
| `make place` | Synthesis, floorplan and placement into `build/flow/` |
| `make cts route finish views` | Clock trees, routing, GDS and the hand-off views |
| `make signoff` | Every stage from a clean checkout, the sign-off command and the own checks |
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
