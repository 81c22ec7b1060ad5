# Indigobird-DR

Indigobird-DR is the track-duplicate merger of a Level-1 track-trigger
processor. One block serves the eight azimuthal sectors of one detector half:
it stores each sector's candidates in ping-pong SRAMs, streams every sector
with its neighbour's overlap band to one of eight merger tiles, and sends each
candidate to the vertexing block with a flag that tells whether it survived
duplicate removal. It is built on ASAP7 as eight hardened tiles (`idr_tile`,
window depth 18; 57.456 x 90.72 um in release 1.2, 58.32 x 90.72 um in
release 1.3) under a top level (`idr_top`, 204.66 x
412.56 um, 2.02:1) with sixteen 256x64 SRAMs, in two speed grades with the
same function, outline and pins: 1.35 GHz (release 1.2) and 1.45 GHz
(release 1.3).

<img src="doc/images/idr_top_1450.png" alt="Routed top level of the 1.45 GHz grade: tiles in ring order, SRAM strips at both edges, signal routing on M6 and M7 over the tiles" width="220"> <img src="doc/images/idr_tile_1450.png" alt="Routed merger tile of the 1.45 GHz grade" width="220">

## Targets

Release 1.3 is a 1.45 GHz speed grade of release 1.2 (period 689.7 ps): the
same function (release 1.1's RTL with `eco/rtl.patch`, the locked testbench
with `eco/bench.patch`), implemented again from synthesis at the shorter
period as the levels `idr_tile_1450` and `idr_top_1450`
(`signoff/idr_tile_1450.toml`, `signoff/idr_top_1450.toml`), with release
1.2's top outline, pins and pin order, so that the chip can take either
grade. Its tile is sized at the specification's 68% start (58.32 x
90.72 um), and the top's centre channel is 9.29 um instead of 11.02 um. The
grade has its own constraints (`constraints/*_1450*.sdc`) and stage scripts
(`flow/idr_tile_1450/`, `flow/idr_top_1450/`), so release 1.2 keeps
building at the head with the final DEF, netlist and GDS checksums of its
commit `656838d` (`runs/release12_checksums.rst`, `make release12-check`).

The next table holds each target of the grade (*Indigobird-DR
track-duplicate merger*, section 12) against its measured figure. All
release 1.3 figures come from one `make signoff` on a clean checkout of
commit `1b365b9`, which built both grade levels from RTL to GDS, ran the
sign-off command whole on `idr_tile_1450` and `idr_top_1450`
(`build/signoff/idr_tile_1450`, `build/signoff/idr_top_1450`, recorded in
`runs/signoff.csv`), checked the grade's hand-off views, computed its power
on the workload and at idle, ran the project's checks on the grade, its
scan shift simulation, equivalence and planted faults, and rebuilt release
1.2 and compared it with its checksums (`runs/release.rst`,
`doc/release.rst`); SS and FF power were computed after it in its build.
Beside them stand the figures of the earlier build of commit `c9bebb4`
(run 10 of `runs/grade_1450_closure.rst`, with the tile at release 1.2's
outline; not declared) and of release 1.2 (the `make signoff` of commit
`656838d`).

| Target | Limit | Tile | Top | Flat or block | Build of `c9bebb4` (tile, top, flat) | Release 1.2 (tile, top, flat) | Source |
|---|---|---|---|---|---|---|---|
| Period in `func` | 689.7 ps (1.45 GHz) | 689.7 ps | 689.7 ps | | 689.7 ps | 740.7 ps | `signoff/*_1450.limits.toml` |
| Setup at SS, func, extracted | >= 0 ps | +29.1 ps | +3.2 ps | +2.7 ps | +25.2, +9.6, +1.4 ps | +27.7, +31.0, +13.1 ps | sign-off `slack`, `make check-flat-timing-1450` |
| Hold at FF, func, extracted | >= 0 ps (6 ps flow target) | +9.6 ps | +12.0 ps | +9.7 ps | +10.9, +11.1, +10.7 ps | +7.5, +8.2, +7.2 ps | sign-off `slack`, `make check-flat-timing-1450` |
| Setup and hold, shift, extracted | >= 0 ps | +1,767 / +9.6 ps | +3,104 / +12.0 ps | | +1,800 / +10.9, +3,080 / +11.1 ps | +1,779 / +7.5, +3,075 / +8.2 ps | sign-off `slack` |
| Clock skew | <= 120 ps | 16.5 ps | 59.1 ps | 102.1 ps | 15.0, 39.8, 88.2 ps | 16.7, 43.6, 70.8 ps | sign-off `clocks`, `make check-clock-flat-1450` |
| Clock insertion | <= 650 ps | 200.2 ps | 392.0 ps | 455.5 ps | 198.3, 382.8, 440.7 ps | 191.7, 384.6, 429.3 ps | sign-off `clocks`, `make check-clock-flat-1450` |
| Port registers from the mean arrival | <= 5% of the period (34.5 ps) | 7.5 ps | 32.6 ps | | 7.2, 20.8 ps | | sign-off `clocks` |
| Tile start at synthesis | 68% (specification) | 67.8% (71.2% placed) | | | 68.9% (72.2% placed) | 68% | `make check-floorplan-1450` |
| Die area | tile <= 5,300 um2, top <= 84,500 um2 | 5,290.8 um2 (58.32 x 90.72 um) | 84,435 um2 (204.66 x 412.56 um) | | 5,212, 84,435 um2 | 5,212, 84,435 um2 | sign-off `goals` |
| Top outline, pins, pin order | release 1.2's | | same; centre channel 9.29 um | | same; 11.02 um | | `make check-floorplan-1450`, `doc/integration.rst` section 10.1 |
| Worst slew at SS, both modes | <= 320 ps (flow: repair past 288 ps, gate at 304 ps) | 241.2 ps | 288.1 ps | | not kept | | sign-off `electrical`, `make slack-gate-1450` |
| Worst load at SS | each pin's limit | 4.09 of 23.04 fF | 7.21 of 23.04 fF | | not kept | | sign-off `electrical` |
| SLVT share of cells, final netlists | <= 28% | 14.06% | 17.45% | 15.25% | 13.31%, 17.34%, 14.71% | 16.95% (placed top before the ECO) | `make check-slvt-share-1450` |
| Static IR drop | 0.75% tile, 2.25% top, 3% summed | 0.426% | 2.198% | 2.624% (VSS; VDD 2.393%) | 0.388%, 2.184%, 2.487% | 0.345%, 1.969%, 2.314% (1%, 2%, 3%) | sign-off `ir`, `make check-ir-sum-1450` |
| DRC beyond stock markers | 0 | 0 | 0 | | 0, 0 | 0, 0 | sign-off `drc` |
| LVS, routing, antennas | clean | clean | clean | | clean | clean | sign-off |
| SRAM read to output slot | <= 21 cycles | | | 17 cycles | 17 cycles | 17 cycles | `make check-latency-1450` |
| Stage fill at SS, survivor stage exempt | >= 482.8 ps (70%) | 580.8 ps | | | 583.6 ps | 627.2 ps (>= 518 ps) | `make check-stage-fill-1450` |
| Sinks per broadcast clone, scan successor included | <= 24 | 24 | | | 24 | 24 | `make check-clone-fanout-1450` |
| Flip-flops shifted through the scan chains | all | 4,973 of 4,973 | 61,745 of 61,745 | | 4,973, 61,745 | 4,974, 61,753 | `make scan-sim-1450` |
| Hand-off views against the layout | within 1.5 ps tile, 3 ps top | 0.43 ps, shift 0.43 ps | 1.78 ps, shift 1.81 ps | | 0.44; 1.25 and 1.39 ps | 0.45; 1.69 and 1.82 ps | `make views-checks-1450` |
| Equivalence with the (patched) RTL | proved | proved | proved | | proved | proved | sign-off `equiv`, `make equiv-1450` |
| Stream slot rate | 1.0 | | | 1.0 | 1.0 | 1.0 | bench run `test=workload` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 100%, 100% | | the same | 96.7% and 100%, 100% and 100% | sign-off `mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | | the same | 100% | sign-off `coverage` |
| Planted faults caught by the patched bench | all | | 24 of 24 (release 1.1's 16 moved onto the patched copy, and the clear's 8) | | 24 of 24 | 8 of 8 of the clear | sign-off `faults`, `make faults-1450` |
| Block power at TT, workload | reported | | | 181.80 mW (2,153 mW/mm2), 15.7 pJ per candidate | 180.98 mW, 15.6 pJ | 165.05 mW, 15.3 pJ per candidate | `make views-power-1450` |
| Block power at SS and FF, workload | reported | | | 161.69 mW (13.9 pJ), 222.98 mW (19.2 pJ); SRAMs at their one model (42.97 mW) | 160.59 mW (13.8 pJ), 221.96 mW (19.1 pJ) | not computed | `make views-power-1450 POWER_CORNERS='ss ff'`, after the run in its build |
| Block power at TT, idle | reported | | | 34.69 mW | 35.14 mW | 30.87 mW | `make views-power-idle-1450` |
| Placed cells | reported | 22,434 | 96,776 | 276,248 block | 22,420, 96,104, 275,464 | 22,238, 95,281, 273,185 | sign-off `placement` |
| Release 1.2 at the head | checksums of `656838d` | | | 6 of 6 files equal | 6 of 6 | | `make release12-check` |

**Release 1.3 is signed off.** The sign-off command gave SIGNOFF PASS for
`idr_tile_1450` (27 passed) and for `idr_top_1450` (30 passed, among them
`electrical`, `slack`, `clocks`, `ir`, `levels`, `equiv`, `goals` and
`faults`) in that run, and every project check of the grade passed (11 of
11, the floorplan check among them), as did the view checks, the route
check of both levels, the reset check, the scan shift simulation,
equivalence of both final netlists, release 1.1's sixteen planted faults on
the patched copy and `make release12-check`. The run took 144
minutes at `make -j2`. The earlier build of commit `c9bebb4` also passed the
sign-off command at both levels, but its tile started at 68.9% against the
specification's 68% and its floorplan check failed; it stays the
undeclared build that it was.

Figures within 5% of their limit, and what holds each there:

- Setup at SS: the top +3.2 ps and flat +2.7 ps (0.5% and 0.4% of the
  period), the tile +29.1 ps (4.2%). The top's worst path is a reader's
  word select to its tail flag in sector 6, the flat one a link input of
  sector 2 (`fit2_cfg` into `g_sector[2].u_stage1`), whose budget counts
  from the mean arrival of every register, the delayed tiles' included.
  The period is what limits them: the grade closes 51 ps shorter than
  release 1.2 with its RTL and pipeline fixed.
- Hold at FF: the tile +9.6 ps, the top +12.0 ps and flat +9.7 ps (a scan
  hop inside tile 5), within 5% of the period above 0 and 3.6 to 6.0 ps
  above the flow's 6 ps target. The hold repairs aim at those figures (the
  tile pads to 12 ps behind the tree, the top's ECO stage to 9 ps), since
  each ps more costs buffers in rows that are already full.
- The top's port registers stand 32.6 ps from the mean arrival at SS against
  34.5 ps (94%): a link register of sector 4 (`g_sector[4].u_stage1.out_cfg`)
  is clocked late by the top's tree, which spends skew on purpose on the
  tiles and the reset register (`doc/integration.rst`, section 10.2).
- The top's static drop is 2.198% on VSS against its 2.25% share (97.7%),
  at tile 3's south edge, with every SRAM at 4.3 mW (*Indigobird-DR
  track-duplicate merger*, section 12.2); the grid is release 1.2's.
- The tile's die is 5,290.8 um2 against 5,300 um2 (99.8%) and the top's
  84,435 um2 against 84,500 um2 (99.9%): the tile is sized at 68% and the top
  keeps release 1.2's outline, as the grade must.
- The clone fan-out is 24 of 24 sinks, by design of the clone stage.
- The top's worst slew, 288.1 ps, is 90% of the limit: the ECO repair
  takes a net to the flow's 90% target and no further.

## Open items

`signoff/pending` holds seven rows. Three are of the grade's top and four of
release 1.1's top, which release 1.2 keeps. The three of the grade and two
of release 1.1 are of the flow's own slack gate, which judges every stage:
the grade's top misses by 45.3 ps of setup and 6.4 ps of hold after
placement with ideal clocks, and by 57.7 ps of setup behind the clock tree
on estimated wires (release 1.1: 5.0 ps of hold and 56.6 ps of setup); its
route stage and ECO stage meet them. The other two are release 1.1 targets:
95,209 placed cells at its top against 92,000, and three of sixteen SRAM
clock pins more than 10 ps from their release 1.0.1 arrival
(`runs/top_cells.rst`, `runs/sram_clock.rst`).

Items of the grade noted and left open:

- The SRAM write-data pattern is mended after routing, not where it is
  made. Synthesis puts an INVx1 behind each write-data register, and that
  inverter drives both banks of its sector (499 of the 512 write-data nets
  on the routed top); the top's placement and tree-step repairs keep no
  margin on slew and load, so six of those nets came out of routing at 288
  to 322 ps. The ECO stage's repair of the nets past 90% mends them
  (six inverters resized, six buffers). A margin of 10% at placement and
  behind the tree (run 20 of `runs/grade_1450_closure.rst`) moved the whole
  top and left it 60 ps short of hold after routing, so the flow's targets
  inside the sign-off limits hold at the routed levels only.
- The top's routing repair turns small changes behind the clock tree into
  large ones (runs 17 and 18 of `runs/grade_1450_closure.rst`: one buffer in
  the tile moved the routed top from 105,254 to 95,802 cells). The release
  layout repeats exactly from the committed scripts (run 21 and its release
  run gave the same final DEF at both levels).
- The top alone reads a feeder word about 18 ps more optimistic than flat
  timing, because the tile's model carries no on-chip variation, and it
  counts the link budgets from a reference earlier than flat timing's. The
  grade meets both in flat timing (`make check-flat-timing-1450`), which is
  the project's own check, not the sign-off command's.
- The SRAM clock gates are chosen for arrival, not for edge. Their edges at
  SS are 44.7 to 103.9 ps (`doc/integration.rst`, section 10.2), against
  118 to 120 ps behind release 1.1's ICGx2 gates.
- The written split of the flat skew (`doc/integration.rst`, section 10.2)
  is exceeded in one part: the six undelayed tiles span 29.1 ps at SS
  against their 25 ps share, and the SRAM pins reach 1.2 ps before the
  registers' range at FF against 0 ps; the reset register's part (30.4 of
  45 ps) leaves the flat skew at 102.1 ps of its 120 ps.
- The tile's feeder budget of 280 ps stays release 1.2's. On the grade's top
  a feeder word reaches a far tile later than that budget assumes, which the
  tile's timing model and flat timing account for (`runs/first_trial_1450.rst`).
- The SRAM clock gate search's fault (all gates tried at once on one level
  of their tree paths) stays in release 1.2's flow, where it gave every
  SRAM within 12.3 ps of its target; mending it there would change release
  1.2's checksummed layout. The grade's flow has the mend.
- The ECO's slew and load figure is the worst over both modes' scenes, as
  one figure; the sign-off command reports each mode and gives the same
  worst pin in both.

Items of release 1.2, which the grade shares:

- The planted fault `clear_before_restart` (a clear honoured before the
  link's restart marker) is not caught: both flags that a clear acts on are
  still low from the reset until the link has restarted, so no run can show
  it at the ports, and the bench may not look inside the design. It stays
  in `tests/faults/eco/` and `make eco-faults` runs it as a listed miss; the
  sign-off `faults` checks list the eight faults of the clear that the bench
  can catch. The netlist's restart qualifier is proved by `equiv` against the
  patched RTL.
- The clears after the wait stalls in run `test=stall` show nothing, since a
  wait that has reached its limit sets `err_stall` again in every cycle; the
  second-marker case in the same run is the one that catches a cleared
  `err_stall`. No run clears after a stall from a wrapped lag count.
- No mutant of the sign-off draw falls in the clear's logic; the planted
  faults stand for it.
- Release 1.2's ECO repair of new paths cannot buffer a start net
  (`runs/error_clear_eco.rst`).
- The tile's mutant 5 (`u_azimuth.local_reset` stuck at 0) survives at both
  grades. It leaves four control flags of the azimuth stage without reset,
  which the product stage drops because the shortest allowed reset lasts
  three cycles, so no allowed input shows it (`doc/design_review.rst`, MU-3).
- Release 1.2's top tree stays SLVT: an LVT tree missed hold by 74.1 ps at SS
  (`runs/sram_clock.rst`).
- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes (`doc/protocol_model.rst`).
- The sign-off power of a top is the load of its IR analysis, not a workload
  figure (`runs/power.rst`).
- The DRC deck samples windows (a share of the die each run).
- Twelve counters in each tile are never reset and run at idle, which the
  idle run starts from a random state (`runs/power_parts.rst`).

## Use

| Command | Does |
|---|---|
| `make synth` | synthesis of both levels |
| `make` | the hand-off views of the block (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make place` | tile and top through placement, with scan and cloning |
| `make route` | tile and top through detailed routing |
| `make signoff` | release 1.3: both levels of the 1.45 GHz grade from RTL to GDS, the sign-off command on `idr_tile_1450` and `idr_top_1450` with `--record`, the grade's view checks, its block power at TT, its scan shift simulation, equivalence and project checks, and release 1.2 rebuilt and compared with its checksums (`make release12-check`) |
| `make signoff-release12` | release 1.2 signed off again at the head, as its release run did (`idr_tile` and `idr_top_eco`) |
| `make tile-1450-views`, `make top-1450-eco`, `make top-1450-views` | the grade's tile and top through their ECO stages and views, in `build/idr_tile_1450/` and `build/idr_top_1450/` |
| `make checks-1450`, `make views-checks-1450`, `make views-power-1450`, `make scan-sim-1450`, `make equiv-1450` | the project's checks, view checks, power, scan simulation and equivalence on the grade (`flow/checks_1450.mk`) |
| `make faults-1450` | release 1.1's sixteen planted faults moved onto the patched copy, each of which one run of the patched bench must fail |
| `make period-trial` | final views timed at `TRIAL_PERIOD` (689.7 ps) by path group, release 1.2's by default |
| `make early-1450` | the sign-off command's early checks on both grade levels |
| `make equiv` | equivalence of release 1.1's tile and top netlists against the RTL |
| `make eco` | the error flag clear ECO on release 1.1's routed top: stage, GDS, views and pictures in `build/idr_top_eco/` |
| `make eco-src` | copies of `rtl/`, `tb/` and `model/` with the `eco/` patches, in `build/idr_top_eco/src` |
| `make eco-bench` | the patched bench on the patched RTL, twelve runs |
| `make eco-equiv` | equivalence of the ECO'd netlist against the patched RTL |
| `make eco-faults` | the nine planted faults of the clear, eight of which one run of the patched bench must fail (one listed miss) |
| `make eco-room` | free sites on release 1.1's final top near the flags, the receivers and between them |
| `make bench` | the testbench, twelve runs |
| `make checks` | the project's own checks (floorplan, stage fill, latency, SLVT, clones, flat timing, flat clock, IR sum, bump list, untimed arcs) |
| `make views-checks` | the hand-off views against the layout (LEF against DEF, Liberty of both modes against flat timing) |
| `make views-power` | the block's power by level, part, corner and threshold flavour, from the activity of the whole sign-off runs |
| `make views-power-idle` | the block's power at idle (reset, restarted, configured, no word on any link), from a gate-level run of both final netlists |
| `make report-added-cells` | the top's cells added beyond synthesis, by cause and stage, and its hold cells by the pins they delay |
| `make scan-sim` | scan shift simulation of both routed netlists with the kit's cell models, counting every flip-flop |
| `make faults` | release 1.1's sixteen planted RTL faults, each of which one run of its bench must fail |
| `make gates` | the tile's clock gates against the words they clock, on the RTL (and `make gates-selftest`) |
| `make reset-check` | the four-state reset simulation |
| `make model` | the bank protocol models (needs the Debian package `rumur`; not in CI) |
| `make early` | the sign-off command's early checks on the tile, the top and the ECO'd top |
| `make ci` | the integration run; this is the project's test command |

CI (`make ci`, `scripts/ci.sh`) runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks on the tile, on release
1.1's top and on the ECO level with the patched copies, and `lock`, `design`
and `bench` on both grade levels. The grade's bench runs again, although its
sources equal the ECO level's, because the sign-off command times each run
at its level's period. CI also runs both sets of planted faults and the
grade's moved copies of release 1.1's, the flow of release 1.2's levels and
of both grade levels through routing and their ECO stages, the error flag
clear's ECO stage and views, equivalence of the final netlists of both
grades, the early checks of all five levels, the route check and slack gate
of both grades (the gate with the worst slew and load of each routed grade
level) and the project's checks on release 1.2. A trial on a clean clone of
commit `1b365b9` (`.ci/run`, empty home, the default `CI_JOBS=8`, beside
the release run) passed 38 of 38 steps in 96 minutes, with its build
folder at most 18.8 GB. The later commits change records, documents and
`signoff/pending` only. The whole sign-off runs,
power, the view checks and the grade's project checks stay in `make signoff`.

The sign-off command `signoff` (version 1.6d) is required; every sign-off
configuration stands in `signoff/`, and only its SIGNOFF PASS signs a level
off. The EDA tools, their versions and which one runs each step are listed in
`tools/README.rst`. The other tools are OpenROAD, OpenSTA, Verilator, KLayout
and the Murphi model checker `rumur` as installed, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of tile and top, one module per file (release 1.1) |
| `eco/` | release 1.2's change as patches of `rtl/` and `tb/` |
| `model/` | simulation models of the SRAM macro and the clock gate cell, and the bank protocol models (`model/protocol/`) |
| `tb/` | reference model, self-checking testbench, scan shift simulation, tile clock gate check, idle run |
| `constraints/` | SDC by level and mode, the grade's with `_1450` |
| `flow/` | Tcl flow library and per-level stages, driven by make; `idr_tile_1450/` and `idr_top_1450/` hold the 1.45 GHz grade's |
| `tools/` | tool commands, synthesis script and equivalence job |
| `scripts/` | project checks and the integration run |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models, release |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
| `tests/faults/` | planted RTL faults, each of which a bench run must fail (`make faults`, and the sign-off `faults` check), in `tests/faults/eco/` those of the clear, and in `tests/faults/grade/` the make rules that move release 1.1's onto the patched copy for the grade |
