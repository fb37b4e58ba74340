# Mocoa-RSB

Mocoa-RSB is the response scoreboard of one DDR5 subchannel in a memory tester
ASIC. It listens to the 256-bit AXI4 port between the pattern engine and the
subchannel's memory controller, keeps a 64 KB shadow of the window under test
in sixteen 256x128 SRAM macros, follows every open write in a 48-entry table,
and reports each returned byte that the memory could not legally have held.
Fail records leave on a 64-bit valid/ready stream and fill a two-clock log that
software reads over a 32-bit register ring. The block is one flat level,
`mocoa_rsb`, in ASAP7 at 800 MHz, with 21 SRAM macros and about 58,000 cells,
hardened once and placed eight times beside the subchannel controllers.

![Routed layout](doc/images/mocoa_rsb.png)

The picture is drawn by `flow/image.py` from the final DEF of run route-41
(release 1.3, in release 1.2's outline and pins): the L outline, the 21 macros
outlined and labelled by size, and the standard cells coloured by the
top-level unit they belong to, with routing hidden. The shadow bank row runs
along the south, the prior and strobe stores and the tracker stand in the
northwest, the log in the southwest, and the controller takes the notch in the
northeast.

## Releases

**Release 1.3** keeps release 1.2's place on the chip: the sign-off's `frozen`
check holds its ports, pins, pin order and outline to release 1.2's floorplan
(`make release-1.2-floorplan`). It repairs three defects of release 1.2's RTL:

- A `CONTROL` command written while `core_rst_n` was low could be applied
  when the reset ended. Commands are now lost from the fall of the pin until
  `CORE_READY` reads 1 again, at most 16 ring cycles after the pin rises,
  however short the reset (*Mocoa-RSB interface*, Register ring and Resets).
- `throttle` rose at the stated B bound when an AW came in the cycle of its
  first W beat. The W skid is now 16 deep with its threshold at 12, the AW
  queue 12 deep with its threshold at 8 and the B pool 16, so the block takes
  one beat a cycle with every B at twice the table depth, for every AW lead
  that the engine contract allows (case C10 of *Mocoa-RSB design review*).
- `READ_ERROR` records of FIXED and narrow reads carried wrong beat
  addresses. Each now carries its transfer's address as AXI4 gives it.

Each repair has a test of the testbench that fails on the RTL before it
(`make defect-cases`, in CI; run record `runs/release_1_3_repairs.rst`). The
repairs took synthesis from 52,867 to 57,862 cells, most of them the four new
W skid places.

Release 1.3 also carries the power and area work that began with it: a clock
gate at every macro clock pin and on the fail output's slots, hold repair
without padding, and Vt by slack between the ECO rounds. Its targets of
70 mW (56.97 mW), +30 ps of setup (+58.1 ps) and 2.0% of hold buffers (1.84%)
are met. Its area target of under 13,011 um2 is missed by the repair's growth
(13,682 um2).

Release 1.3 is commit b012048, laid out from scratch as run route-41. Its
sign-off from a clean checkout of that commit, beside the locked limits, reads
**SIGNOFF PASS** with 29 checks passed, `frozen` judged, all five own checks
and the views' read-back in both modes at SS, TT and FF
(`runs/signoff_route41.rst`). Release 1.3 is signed off. Three changes since
run route-40 of commit 22bb61d made it so:

- The fail FIFO's storage is a packed array, which the sign-off's RTL reader
  maps to registers, so its `rtl` check now runs and passes.
- Every input port has its buffer within 10 um of the pin. A slew buffer
  105 um of wire behind `axi_wlast` had put the views 14.5 ps off flat timing.
- The first ECO round moves a macro clock feed that still trails the mean
  register once its gate is in SLVT, and a feed stage after the ECO delays a
  macro clock pin that stays ahead of the earliest register with its gate in
  RVT. Route-40's banks 4 and 5 had trailed by up to 18.8 ps at FF.

The flow of this release repairs slew and setup on layer estimates and hold on
the extraction rules at global route, mends its own slew misses and router
markers after the last ECO route, and keeps cells off both sides of the inside
corner. Route-40, the first layout of the repaired RTL, read SIGNOFF OPEN on
the `rtl` check's `tool:` row, with the clock tree check and the views'
read-back failing (`runs/signoff_route40.rst`).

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
1.1 are kept, which the sign-off's `frozen` check judges. A leaf of the clock
tree that the new registers would load past the fullest leaf that the tree
builder made gets leaf buffers of its own for them.

Release 1.2's commit is 73ef531. Its sign-off run from a clean checkout,
route-35 (`runs/signoff_route35.rst`), reads **SIGNOFF PASS** with `frozen`
judged, all five own checks and the views' read-back in both modes at SS, TT
and FF. Release 1.2 is signed off. The three runs before it are recorded:
route-32 of 67e8605 missed clock slew (70.0 ps at TT) and core skew (81.2 ps
at SS), since the new registers loaded a leaf of the tree
(`runs/signoff_route32.rst`); route-33 of 2320e77, with the leaf buffers,
passed every item and failed only on the pending rows of those misses, which
were still in place (`runs/signoff_route33.rst`); route-34 of 73ef531 was
stopped after the sign-off's mutants check could not start its bench ("Text
file busy", `runs/signoff_route34.rst`), and route-35 ran the same commit
again.

**Release 1.1** is commit c4d3ed4 (run route-30). It is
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

The release 1.3 column comes from run route-41, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit b012048 beside the
locked limits, on the stage databases that the same flow had built from an
empty build folder (`runs/signoff_route41.rst`, `runs/signoff.csv`); it reads
SIGNOFF PASS, and all five own checks and the views' read-back pass. The release 1.2
column comes from run route-35, a clean `make signoff SIGNOFF_FLAGS=--record`
of commit 73ef531 (`runs/signoff_route35.rst`), the release 1.1 column from run
route-30 of commit c4d3ed4 (`runs/signoff_route30.rst`). Macro timing and power
rest on the macros' typical-only views and are estimates. Misses of release
1.3 stand in `signoff/pending`.

| Target | Limit | Release 1.3 (route-41) | Release 1.2 (route-35) | Release 1.1 (route-30) |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | +58.1 ps in func; shift +923.4 ps | +30.8 ps in func; shift +864.3 ps | +95.9 ps; shift +884.0 ps |
| Hold, both modes, SS, TT and FF | >= 0 | +28.2 / +16.5 / +4.1 ps; TT +16.5 ps func, +16.4 ps shift | +32.0 / +21.1 / +12.4 ps; TT +21.1 ps in both modes | +32.3 / +21.3 / +12.5 ps |
| Hold buffers per corner | < 10% of cell area (release 1.3: 2.0%) | 1.84% placed (3,635 cells, 252.0 um2); 0.53 / 0.55 / 0.94% needed | 4.38% placed (8,645 cells, 570.3 um2); 0.48 / 0.57 / 1.13% needed | 4.46% (8,599 cells); 0.50 / 0.59 / 1.12% needed |
| Core tree skew / insertion at SS, all sinks | 80 ps / 350 ps | 77.4 ps / 315.5 ps (66.1 / 64.4 ps skew at TT / FF) | 66.5 ps / 310.7 ps (56.9 / 54.2 ps skew at TT / FF) | 66.6 ps / 305.8 ps |
| Clock slew at TT | 60 ps | 44.9 ps | 49.988 ps (0 of 19,624 pins over) | 49.8 ps |
| Macro clock pins against the mean register | none after it | all ahead, least lead 10.5 / 8.4 / 4.3 ps | all ahead, least lead 2.7 / 2.5 / 2.6 ps | least lead 1.8 / 1.8 / 2.1 ps |
| Ring tree skew | 80 ps | 29.4 ps | 17.4 ps | 17.5 ps |
| Port registers against the mean arrival | 62.5 ps | 37.3 ps | 22.9 ps | 23.1 ps |
| The previous release's ports, pins, pin order, outline (release 1.2: placement too) | unchanged | release 1.2's ports, pins, pin order and outline: 0 changes (sign-off `frozen`); laid out afresh | 0 changes (sign-off `frozen`) |  |
| ECO cells added / removed / resized / moved, nets rerouted | figures | not an ECO | 4,193 / 1,777 / 8 / 7 (at most 1.08 um, listed), 10,022 |  |
| SLVT share | <= 25% | 3.0% (R 74,065, L 2,308, SL 2,393 cells) | 3.4% | 3.4% |
| Static IR drop per rail | <= 3% | 0.71% (5.0 mV), worst rail | 1.62% VDD, 1.53% VSS | 1.62%, 1.53% |
| Outline (box of the L) | <= 91,900 um2 | 91,898.1 um2 | 91,898.1 um2 | 91,898.1 um2 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s, and one beat a cycle at the B bound for every AW lead | 25.6 GB/s | 25.6 GB/s |
| Fail record after the beat | <= 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Synthesized cells (planned about 58,000) | ceiling 94,000 | 57,841 | 54,383 | 53,507 |
| Standard-cell area | release 1.3: under 13,011 um2 | **missed**: 13,682 um2 | not a target |  |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 (survivors 17, 30 and 93; cases C27, C26 and C20) | 29 of 30 / 19 of 20 (survivors 16 and 93, cases C19 and C20) | 29 of 30 / 19 of 20 |
| Seeds 1 to 100 of the twelve runs | all pass | 1,200 of 1,200 (`make regress` on the RTL and bench of commit e344942, which b012048 carries) | 1,200 of 1,200 with the bench of 0685d94, which 73ef531 carries (1,199 with that of 67e8605) | 1,200 of 1,200 |
| Equivalence with the new synthesis, RTL match, gate simulation, crossings | pass | pass | pass | pass |
| Routing, DRC, LVS | clean | 0 violations, 0 router markers | 0 violations, 0 of 83,887 nets open, 0 shorts | clean |
| Scan shift through every chain, four-state reset | pass | 16 chains of 1,320 to 1,321 flops shift; no control output unknown | 16 chains of 1,212 to 1,343 flops shift; no control output unknown | 1,212 to 1,213 flops |
| Views read back against flat timing | 5 ps or 3% | 6 of 6 pairs, worst 1.1 ps | 6 of 6 pairs, worst 1.7 ps | worst 2.6 ps |
| Power at TT | figure (release 1.3: 70 mW) | 56.97 mW (macros 40.15, clock 3.83, sequential 6.30, combinational 6.69, leakage 2.81 mW) | 99.4 mW (macros 82.0 mW) | 99.3 mW |

Sign-off also records `clock_skew_ns`, 56.2 ps in route-41, 70.1 ps in route-40, 94.4 ps in route-35 (94.2 ps in
route-30), which none of its limits judges. In route-35 it is the spread of `scan_clk` in
`shift` at SS over the ring and core trees together, from
`u_config_sync.unsupported_count_ring[23]` at 248.9 ps to
`g_bank[5].u_bank.row[202]` at 343.3 ps. The requirements set no skew for scan
shift, and its hold is met. In `func` at SS the same table reads 52.3 ps on
`core_clk` and 5.3 ps on `ring_clk`.

## Open items

Release 1.3 is signed off. What stands open:

- Release 1.3's standard-cell area is 13,682 um2 against its target of under
  13,011 um2, after the repair of the B bound added W skid, AW queue and B pool
  places (`signoff/pending`).
- Sign-off leaves mutant 17 (the core clock mux's scan clock input inverted)
  alive on route-41. It can change `throttle` when test mode is entered, and
  no test catches it yet (case C27 of *Mocoa-RSB design review*). Mutant 30,
  also left alive by sign-off, is caught by the directed bench's `pool_order`
  (case C26), and mutant 93 is case C20.
- The layout flow does not repeat exactly from the ECO on, and the first ECO
  round prices a moved macro feed's Vt twins on the old feed's edge, which put
  one pin 15 ps earlier than projected in route-41; the feed stage corrected it.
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
| `make ci` | The test command: the bench with assertions, the directed bench, bench, coverage and mutants, the flow through placement, equivalence, the early sign-off run, and the floorplan and scan check; then the bad cases, among them release 1.1's write path, where the directed bench's burst tests must fail, and the defect cases. `.ci/run` installs what is missing and calls it. |
| `make signoff` | From a clean checkout: every stage, views and picture, release 1.2's floorplan for the frozen check, the sign-off command with `signoff/mocoa_rsb.toml`, the own checks and the views' read-back; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make place`, `make cts route eco feed finish views` | The stages into `build/flow/` |
| `make power-units`, `make leakage CHECK_CORNER=SS` | Sign-off's power table by unit and group, and leakage by Vt at one corner |
| `make own-checks` | Scan shift through every chain, four-state reset, clock skew, insertion and macro clocks against the mean, SLVT share, hold budget and TT hold; `make own-check-cases` shows each failing on a bad input |
| `make directed` | The directed bench of the write path, write table and banks on the RTL in `DIRECTED_RTL`, with the tests expected to pass and to fail in `DIRECTED_PASS` and `DIRECTED_FAIL`; `make directed-cases` shows it failing on a bad RTL |
| `make regress` | The twelve tests over seeds 1 to 100, four runs side by side, outside sign-off; `make regress-cases` shows it failing on a bad RTL |
| `make defect-cases` | Patches a copy of the RTL back to each repaired defect (`tests/cases/bench_defect_*`) and requires the named test to fail on it; part of `make ci` |
| `make model` | The Murphi models of the messages and of the write and check pipeline (needs Debian's rumur) |

To rebuild release 1.1, check out commit c4d3ed4 and run `make signoff`.
To rebuild release 1.2, check out commit 73ef531 and run `make signoff`. `eco/` and
`signoff/mocoa_rsb_eco.toml` hold release 1.2's functional ECO of release 1.1's routed
database. The current layout is built from the sources and does not use them; they run
at commit 73ef531, whose Makefile includes `eco/eco.mk`. `build/` is a link to a
folder under `/var/cache` on the development machine. Every result is rebuilt
from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the ECO
- [doc/interface.rst](doc/interface.rst): ports, registers, records and every
  collision's outcome, complete enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and covering runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and the records of the runs that decided something
