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

The picture is drawn by `flow/image.py` from the routed DEF of run route-30
(release 1.1): the L outline, the 21 macros outlined and labelled by size, and
the standard cells coloured by the top-level unit they belong to, with routing
hidden. The shadow bank row runs along the south, the prior and strobe stores
and the tracker stand in the northwest, the log in the southwest, and the
controller takes the notch in the northeast.

## Releases

**Release 1.2** adds the W burst length rule (*Mocoa-RSB interface*, W burst
length): the block counts each W burst's beats against its AW's `len`, drops
the beats past `len` + 1, closes every line of a short burst with its B, and
gives one `PROTOCOL` record for each bad burst (case C15 of *Mocoa-RSB design
review*). It is a functional ECO of release 1.1: the frozen RTL and flow still
build release 1.1's routed database, the change is the patch
`eco/release_1_2.patch` of the RTL and the testbench, and `eco/` lays the
patched RTL's changed logic into that database with every start cell locked
(*Mocoa-RSB plan*, Release 1.2 as a functional ECO; run record
`runs/eco_release_1_2.rst`). The outline, the pins and the placement of release
1.1 are kept, which the sign-off's `frozen` check judges. The release commit
is 67e8605. Its sign-off run from a clean checkout, route-32, had not
finished when this was written, so release 1.2 is **not signed off** yet, and
`signoff/pending` says so.

**Release 1.1** is the commit tagged `v1.1` (route-30 of commit c4d3ed4). It is
signed off: SIGNOFF PASS with 28 checks passed and all five own checks
(`runs/signoff_route30.rst`).

The testbench was mended on release 1.1's RTL before the change: its drain
waits for every answer with a bound from the free latency (case C16), and
`make regress` runs the twelve tests over seeds 1 to 100, 1,200 of 1,200
passing (`runs/bench_regress.rst`). Sign-off's surviving mutants are named and
answered in cases C19 to C22. The directed bench of the write path, write
table and banks (`tb/write_path/`, `make directed`) backs case C6 and the W
burst cases: its `long_burst` and `short_burst` fail on release 1.1 and pass
on release 1.2 in every CI run.

## Targets and results

The release 1.1 column comes from run route-30 (`runs/signoff_route30.rst`).
The release 1.2 column comes from run eco-7, the ECO's stages on a working
build, with the flow's own extraction, and gives only what that run measured
(`runs/eco_release_1_2.rst`). Macro timing and power rest on the macros'
typical-only views and are estimates.

| Target | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | +15.3 ps (flow, eco-7) | +95.9 ps in func; shift +884.0 ps |
| Hold, both modes, SS, TT and FF | >= 0 | +33.1 / +22.5 / +13.1 ps (flow, eco-7) | +32.3 / +21.3 / +12.5 ps |
| Hold buffers per corner | < 10% of cell area | 143 added by the ECO | 4.46% placed (8,599 cells); 0.50 / 0.59 / 1.12% needed at SS / TT / FF |
| Outline, pins, pin order, placement of release 1.1 | unchanged | start cells locked; 1,777 removed, 4 moved by at most 0.81 um by the repair (eco-7) | |
| Changed logic | figure | 807 endpoints, 221 new registers, 3,983 cells added (eco-7) | |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s (bench) | 25.6 GB/s |
| Fail record after the beat | <= 10 cycles | 10 cycles (bench) | 10 cycles |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (CI on 843d6bf) | 29 of 30 / 19 of 20 (bench of ac272dc) |
| Seeds 1 to 100 of the twelve tests | all pass | not run on release 1.2 | 1,200 of 1,200 (regress-1) |
| Scan chains | 16 | 1,212 to 1,343 flops (eco-7) | 1,212 to 1,213 flops |

## Open items

- Release 1.2's sign-off run from a clean checkout (route-32) is listed in
  `signoff/pending` until it has finished and been recorded.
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
| `make ci` | The test command, on release 1.2's patched sources: the bench with assertions, the directed bench, bench, coverage and mutants, the flow through placement, equivalence, the early sign-off run, and the floorplan and scan check; then the bad cases on the frozen RTL, where the directed bench's burst tests must fail. `.ci/run` installs what is missing and calls it. |
| `make signoff` | Release 1.2 from a clean checkout: release 1.1's stages from the frozen sources, the ECO, views and picture, the sign-off command with `signoff/mocoa_rsb_eco.toml`, the own checks and the views' read-back on the ECO's database; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-1.1` | Release 1.1's own sign-off with `signoff/mocoa_rsb.toml` |
| `make eco-source eco-synth eco-patch eco-finish eco-views` | The ECO's stages into `build/eco/`: patched copy, its synthesis, the edit list, the edits with routing, repair and GDS, and the views |
| `make place`, `make cts route eco finish views` | Release 1.1's stages into `build/flow/` |
| `make own-checks` | Scan shift through every chain, four-state reset, clock skew, insertion and macro clocks against the mean, SLVT share, hold budget and TT hold; `make own-check-cases` shows each failing on a bad input |
| `make directed` | The directed bench of the write path, write table and banks on the RTL in `DIRECTED_RTL`, with the tests expected to pass and to fail in `DIRECTED_PASS` and `DIRECTED_FAIL`; `make directed-cases` shows it failing on a bad RTL |
| `make regress` | The twelve tests over seeds 1 to 100, four runs side by side, outside sign-off; `make regress-cases` shows it failing on a bad RTL |
| `make model` | The Murphi models of the messages and of the write and check pipeline (needs Debian's rumur) |

To rebuild release 1.1, check out `v1.1` and run `make signoff`, or run
`make signoff-1.1` on a later commit, whose frozen sources are the same. To
rebuild release 1.2, run `make signoff` on its commit. `build/` is a link to a
folder under `/var/cache` on the development machine. Every result is rebuilt
from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the ECO
- [doc/interface.rst](doc/interface.rst): ports, registers, records and every
  collision's outcome, complete enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and covering runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and the records of the runs that decided something
