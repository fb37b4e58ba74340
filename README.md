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

The picture is drawn by `flow/image.py` from the final DEF of run route-40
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
without padding, and Vt by slack between the ECO rounds. Its power target of
70 mW is met (57.2 mW) and so is its setup target of +30 ps (+46.0 ps). Its
hold-buffer target of 2.0% is missed by 0.01 points, and its area target of
under 13,011 um2 by the repair's growth (13,685 um2).

The flow of this release repairs slew and setup on layer estimates and hold on
the extraction rules at global route, mends its own slew misses and router
markers after the last ECO route, and keeps cells off both sides of the inside
corner. Release 1.3's layout, run route-40 of commit 22bb61d, reads **SIGNOFF
OPEN**: 28 checks pass and `rtl` stands open on a `tool:` row, since the
sign-off's RTL reader cannot map the fail FIFO's gated storage (`make equiv`,
the RTL against the placed netlist, stands in and passes). Four of the five
own checks pass; the clock tree check fails on the macro clock pins of banks 4
and 5, which trail the mean register by up to 5.6 ps at SS, and the views'
read-back on `axi_wlast`, 14.5 ps off. Release 1.3 is therefore not signed
off. The sign-off reused the stage databases of route-40, whose flow,
constraints and RTL equal commit 22bb61d's; its make was stopped once by
mistake and its last two ECO steps were run by hand with the recipe's
commands (`runs/release_1_3_repairs.rst`).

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

The release 1.3 column comes from run route-40, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit 22bb61d with the stage
databases of route-40 (`runs/release_1_3_repairs.rst`, `runs/signoff.csv`);
it reads SIGNOFF OPEN, four of the five own checks pass, and the views' read-back fails. The release 1.2
column comes from run route-35, a clean `make signoff SIGNOFF_FLAGS=--record`
of commit 73ef531 (`runs/signoff_route35.rst`), the release 1.1 column from run
route-30 of commit c4d3ed4 (`runs/signoff_route30.rst`). Macro timing and power
rest on the macros' typical-only views and are estimates. Misses of release
1.3 stand in `signoff/pending`.

| Target | Limit | Release 1.3 (route-40) | Release 1.2 (route-35) | Release 1.1 (route-30) |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 40 ps uncertainty | WNS >= 0 | +46.0 ps in func; shift +980.8 ps | +30.8 ps in func; shift +864.3 ps | +95.9 ps; shift +884.0 ps |
| Hold, both modes, SS, TT and FF | >= 0 | +28.3 / +19.0 / +6.9 ps; TT +19.0 ps func, +18.6 ps shift | +32.0 / +21.1 / +12.4 ps; TT +21.1 ps in both modes | +32.3 / +21.3 / +12.5 ps |
| Hold buffers per corner | < 10% of cell area (release 1.3: 2.0%) | 2.01% placed (3,648 cells, 274.6 um2); 0.38 / 0.49 / 0.94% needed | 4.38% placed (8,645 cells, 570.3 um2); 0.48 / 0.57 / 1.13% needed | 4.46% (8,599 cells); 0.50 / 0.59 / 1.12% needed |
| Core tree skew / insertion at SS, all sinks | 80 ps / 350 ps | 74.0 ps / 321.6 ps (66.4 / 62.1 ps skew at TT / FF) | 66.5 ps / 310.7 ps (56.9 / 54.2 ps skew at TT / FF) | 66.6 ps / 305.8 ps |
| Clock slew at TT | 60 ps | 42.4 ps | 49.988 ps (0 of 19,624 pins over) | 49.8 ps |
| Macro clock pins against the mean register | none after it | **missed**: banks 4 and 5 trail by up to 5.6 / 13.4 / 18.8 ps at SS / TT / FF | all ahead, least lead 2.7 / 2.5 / 2.6 ps | least lead 1.8 / 1.8 / 2.1 ps |
| Ring tree skew | 80 ps | 31.1 ps | 17.4 ps | 17.5 ps |
| Port registers against the mean arrival | 62.5 ps | 26.7 ps | 22.9 ps | 23.1 ps |
| The previous release's ports, pins, pin order, outline (release 1.2: placement too) | unchanged | release 1.2's ports, pins, pin order and outline: 0 changes (sign-off `frozen`); laid out afresh | 0 changes (sign-off `frozen`) |  |
| ECO cells added / removed / resized / moved, nets rerouted | figures | not an ECO | 4,193 / 1,777 / 8 / 7 (at most 1.08 um, listed), 10,022 |  |
| SLVT share | <= 25% | 2.8% (R 75,744, L 1,870, SL 2,196 cells) | 3.4% | 3.4% |
| Static IR drop per rail | <= 3% | 0.85% (5.9 mV), worst rail | 1.62% VDD, 1.53% VSS | 1.62%, 1.53% |
| Outline (box of the L) | <= 91,900 um2 | 91,898.1 um2 | 91,898.1 um2 | 91,898.1 um2 |
| Throughput, stated conditions | 25.6 GB/s | 25.6 GB/s, and one beat a cycle at the B bound for every AW lead | 25.6 GB/s | 25.6 GB/s |
| Fail record after the beat | <= 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Synthesized cells (planned about 58,000) | ceiling 94,000 | 57,841 | 54,383 | 53,507 |
| Standard-cell area | release 1.3: under 13,011 um2 | **missed**: 13,685 um2 | not a target |  |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | 100% / 99.5% | 100% / 99.5% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 (survivors 17, 27, 93, 106, 107; cases C19, C20, C23 to C25) | 29 of 30 / 19 of 20 (survivors 16 and 93, cases C19 and C20) | 29 of 30 / 19 of 20 |
| Seeds 1 to 100 of the twelve runs | all pass | not run | 1,200 of 1,200 with the bench of 0685d94, which 73ef531 carries (1,199 with that of 67e8605) | 1,200 of 1,200 |
| Equivalence with the new synthesis, RTL match, gate simulation, crossings | pass | pass, but RTL match open (`tool:` row; `make equiv` stands in) | pass | pass |
| Routing, DRC, LVS | clean | 0 violations, 0 router markers | 0 violations, 0 of 83,887 nets open, 0 shorts | clean |
| Scan shift through every chain, four-state reset | pass | 16 chains of 1,320 to 1,321 flops shift; no control output unknown | 16 chains of 1,212 to 1,343 flops shift; no control output unknown | 1,212 to 1,213 flops |
| Views read back against flat timing | 5 ps or 3% | **missed**: 2 or 3 of 1,614 figures off in each of the 6 pairs, worst 14.5 ps (`axi_wlast` setup, func SS) | 6 of 6 pairs, worst 1.7 ps | worst 2.6 ps |
| Power at TT | figure (release 1.3: 70 mW) | 57.2 mW (macros 40.2, clock 3.9, sequential 6.3, combinational 6.8, leakage 2.8 mW) | 99.4 mW (macros 82.0 mW) | 99.3 mW |

Sign-off also records `clock_skew_ns`, 70.1 ps in route-40, 94.4 ps in route-35 (94.2 ps in
route-30), which none of its limits judges. In route-35 it is the spread of `scan_clk` in
`shift` at SS over the ring and core trees together, from
`u_config_sync.unsupported_count_ring[23]` at 248.9 ps to
`g_bank[5].u_bank.row[202]` at 343.3 ps. The requirements set no skew for scan
shift, and its hold is met. In `func` at SS the same table reads 52.3 ps on
`core_clk` and 5.3 ps on `ring_clk`.

## Open items

Each stands in `signoff/pending` with its figure.

- Release 1.3 is not signed off. Sign-off's `rtl` check stands open on a
  `tool:` row: its reader cannot map the fail FIFO's storage, written on eight
  gated clocks, and `make equiv` (the RTL against the placed netlist) stands
  in. Coding the storage as a packed array lets the reader take it, but
  renames its 512 registers and so needs a new layout.
- The own clock tree check fails: the macro clock pins of banks 4 and 5 trail
  the mean core register by up to 5.6 ps at SS (18.8 ps at FF). Hold is met.
- The views' read-back fails on `axi_wlast` (14.5 ps at func SS) and on two
  or three other figures of 1,614 in each pair.
- Release 1.3's hold buffers are 2.01% against 2.0%, and its standard-cell
  area 13,685 um2 against under 13,011 um2, after the B bound's repair.
- `make regress` has not been run on release 1.3's RTL and bench.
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
| `make place`, `make cts route eco finish views` | The stages into `build/flow/` |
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
