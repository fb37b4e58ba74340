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

The picture is drawn by `flow/image.py` from the final DEF of run route-32
(release 1.2, whose placement keeps release 1.1's): the L outline, the 21 macros outlined and labelled by size, and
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
is 67e8605. Its sign-off run from a clean checkout, route-32
(`runs/signoff_route32.rst`), reads SIGNOFF FAIL on one check: the new
registers loaded leaves of the clock tree, so 129 clock pins see 70.0 ps of
slew at TT against 60, and the own clock tree check reads 81.2 ps of core skew
at SS against 80. Every other check passes, `frozen`, `equiv` and `rtl`
among them, and so do four of the five own checks and the views' read-back.
Release 1.2 is therefore **not signed off**; `signoff/pending` holds the two
misses with their cause and the next step.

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

The release 1.2 column comes from run route-32, a clean `make signoff
SIGNOFF_FLAGS=--record` of commit 67e8605 (`runs/signoff_route32.rst`,
`runs/signoff.csv`), the release 1.1 column from run route-30 of commit
c4d3ed4 (`runs/signoff_route30.rst`). Macro timing and power rest on the
macros' typical-only views and are estimates.

| Target | Limit | Release 1.2 (route-32) | Release 1.1 (route-30) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | +39.6 ps in func; shift +868.8 ps | +95.9 ps; shift +884.0 ps |
| Hold, both modes, SS, TT and FF | >= 0 | +32.3 / +21.4 / +12.7 ps; TT +21.4 ps in both modes | +32.3 / +21.3 / +12.5 ps |
| Hold buffers per corner | < 10% of cell area | 4.39% placed (8,669 cells, 571.9 um2); 0.49 / 0.58 / 1.08% needed | 4.46% (8,599 cells); 0.50 / 0.59 / 1.12% needed |
| Core tree skew / insertion at SS, all sinks | 80 ps / 350 ps | **81.2 ps, missed** / 321.8 ps (67.4 / 61.5 ps skew at TT / FF) | 66.6 ps / 305.8 ps |
| Clock slew at TT | 60 ps | **70.0 ps, missed** (129 pins) | 49.8 ps |
| Macro clock pins against the mean register | none after it | all ahead, least lead 2.6 / 2.4 / 2.6 ps | least lead 1.8 / 1.8 / 2.1 ps |
| Ring tree skew | 80 ps | 17.5 ps | 17.5 ps |
| Port registers against the mean arrival | 62.5 ps | 23.9 ps | 23.1 ps |
| Release 1.1's ports, pins, pin order, outline, placement | unchanged | 0 changes (sign-off `frozen`) | |
| ECO cells added / removed / resized / moved, nets rerouted | figures | 4,216 / 1,777 / 12 / 4 (at most 0.81 um, listed), 9,940 | |
| SLVT share | <= 25% | 3.4% | 3.4% |
| Static IR drop per rail | <= 3% | 1.62% VDD, 1.53% VSS | 1.62%, 1.53% |
| Outline (box of the L) | <= 91,900 um2 | 91,898.1 um2 | 91,898.1 um2 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s | 25.6 GB/s |
| Fail record after the beat | <= 10 cycles | 10 cycles | 10 cycles |
| Synthesized cells (planned about 54,000) | ceiling 94,000 | 54,383 | 53,507 |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | 100% / 99.5% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 (survivors 16 and 93, cases C19 and C20) | 29 of 30 / 19 of 20 |
| Seeds 1 to 100 of the twelve runs | all pass | 1,200 of 1,200 with the bench of 0685d94 (1,199 with that of 67e8605) | 1,200 of 1,200 |
| Equivalence with the new synthesis, RTL match, gate simulation, crossings | pass | pass | pass |
| Routing, DRC, LVS | clean | 0 violations, 0 of 83,910 nets open, 0 shorts | clean |
| Scan shift through every chain, four-state reset | pass | 16 chains of 1,212 to 1,343 flops shift; no control output unknown | 1,212 to 1,213 flops |
| Views read back against flat timing | 5 ps or 3% | 6 of 6 pairs, worst 2.9 ps | worst 2.6 ps |
| Power at TT | figure | 99.4 mW (macros 82.0 mW) | 99.3 mW |

Sign-off also records `clock_skew_ns`, 105.9 ps in route-32 (94.2 ps in
route-30), which none of its limits judges. It is the spread of `scan_clk` in
`shift` at SS over the ring and core trees together, from
`u_config_sync.unsupported_count_ring[23]` at 248.8 ps to
`u_write_path.protocol_address[4]` at 354.7 ps. The requirements set no skew
for scan shift, and its hold is met. In `func` at SS the same table reads
65.1 ps on `core_clk`.

## Open items

- Release 1.2's clock slew (70.0 ps at TT) and core skew (81.2 ps at SS) miss
  their limits; the cause and the next step are in `signoff/pending` and the
  record of route-32. Release 1.2 is not signed off.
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
