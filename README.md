# Indigobird-DR

Indigobird-DR is the track-duplicate merger of a Level-1 track-trigger
processor. One block serves the eight azimuthal sectors of one detector half:
it stores each sector's candidates in ping-pong SRAMs, streams every sector
with its neighbour's overlap band to one of eight merger tiles, and sends each
candidate to the vertexing block with a flag that tells whether it survived
duplicate removal. It is built on ASAP7 as eight hardened tiles (`idr_tile`,
57.456 x 90.72 um, window depth 18) under a top level (`idr_top`, 204.66 x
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
1.2's outline, pins and pin order, so that the chip can take either grade.
The grade has its own constraints (`constraints/*_1450*.sdc`) and stage
scripts (`flow/idr_tile_1450/`, `flow/idr_top_1450/`), so release 1.2 keeps
building at the head with the final DEF, netlist and GDS checksums of its
commit `656838d` (`runs/release12_checksums.rst`, `make release12-check`).

The next table holds each target of the grade (*Indigobird-DR
track-duplicate merger*, section 12) against its measured figure, with
release 1.2's figure beside it. All release 1.3 figures come from one `make
signoff` on a clean checkout of commit `c9bebb4`, which built both grade
levels from RTL to GDS, ran the sign-off command whole on `idr_tile_1450` and
`idr_top_1450` (`build/signoff/idr_tile_1450`, `build/signoff/idr_top_1450`,
recorded in `runs/signoff.csv`), checked the grade's hand-off views, computed
its power on the workload and at idle, ran the project's checks on the grade,
and rebuilt release 1.2 and compared it with its checksums (`runs/release.rst`,
`doc/release.rst`). Release 1.2's figures come from the `make signoff` of
commit `656838d`.

| Target | Limit | Tile | Top | Flat or block | Release 1.2 (tile, top, flat) | Source |
|---|---|---|---|---|---|---|
| Period in `func` | 689.7 ps (1.45 GHz) | 689.7 ps | 689.7 ps | | 740.7 ps | `signoff/*_1450.limits.toml` |
| Setup at SS, func, extracted | >= 0 ps | +25.2 ps | +9.6 ps | +1.4 ps | +27.7, +31.0, +13.1 ps | sign-off `slack`, `make check-flat-timing-1450` |
| Hold at FF, func, extracted | >= 0 ps (6 ps flow target) | +10.9 ps | +11.1 ps | +10.7 ps | +7.5, +8.2, +7.2 ps | sign-off `slack`, `make check-flat-timing-1450` |
| Setup and hold, shift, extracted | >= 0 ps | +1,800 / +10.9 ps | +3,080 / +11.1 ps | | +1,779 / +7.5, +3,075 / +8.2 ps | sign-off `slack` |
| Clock skew | <= 120 ps | 15.0 ps | 39.8 ps | 88.2 ps | 16.7, 43.6, 70.8 ps | sign-off `clocks`, `make check-clock-flat-1450` |
| Clock insertion | <= 650 ps | 198.3 ps | 382.8 ps | 440.7 ps | 191.7, 384.6, 429.3 ps | sign-off `clocks`, `make check-clock-flat-1450` |
| Port registers from the mean arrival | <= 5% of the period (34.5 ps) | 7.2 ps | 20.8 ps | | | sign-off `clocks` |
| Die area | tile <= 5,300 um2, top <= 84,500 um2 | 5,212 um2 (57.456 x 90.72 um) | 84,435 um2 (204.66 x 412.56 um) | | 5,212, 84,435 um2 | sign-off `goals` |
| Outline, pins, pin order | release 1.2's | same | same | | | `make check-floorplan-1450`, `doc/integration.rst` section 10.1 |
| SLVT share of cells, final netlists | <= 28% | 13.31% | 17.34% | 14.71% | 16.95% (placed top before the ECO) | `make check-slvt-share-1450` |
| Static IR drop | 0.75% tile, 2.25% top, 3% summed | 0.388% | 2.184% | 2.487 (VSS; VDD 2.358)% | 0.345%, 1.969%, 2.314% (1%, 2%, 3%) | sign-off `ir`, `make check-ir-sum-1450` |
| DRC beyond stock markers | 0 | 0 | 0 | | 0, 0 | sign-off `drc` |
| LVS, routing, antennas | clean | clean | clean | | clean | sign-off |
| SRAM read to output slot | <= 21 cycles | | | 17 cycles | 17 cycles | `make check-latency-1450` |
| Stage fill at SS, survivor stage exempt | >= 482.8 ps (70%) | 583.6 ps | | | 627.2 ps (>= 518 ps) | `make check-stage-fill-1450` |
| Sinks per broadcast clone, scan successor included | <= 24 | 24 | | | 24 | `make check-clone-fanout-1450` |
| Flip-flops shifted through the scan chains | all | 4,973 of 4,973 | 61,745 of 61,745 | | 4,974, 61,753 | `make scan-sim-1450` |
| Hand-off views against the layout | within 1.5 ps tile, 3 ps top | 0.44 ps, shift 0.44 ps | 1.25 ps, shift 1.39 ps | | 0.45 ps; 1.69 and 1.82 ps | `make views-checks-1450` |
| Equivalence with the (patched) RTL | proved | proved | proved | | proved | sign-off `equiv`, `make equiv-1450` |
| Stream slot rate | 1.0 | | | 1.0 | 1.0 | bench run `test=workload` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 100%, 100% | | 96.7% and 100%, 100% and 100% | sign-off `mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | | 100% | sign-off `coverage` |
| Planted faults caught by the patched bench | all | | 24 of 24 (release 1.1's 16 moved onto the patched copy, and the clear's 8) | | 8 of 8 of the clear | sign-off `faults`, `make faults-1450` |
| Block power at TT, workload | reported | | | 180.98 mW (2,143 mW/mm2), 15.6 pJ per candidate | 165.05 mW, 15.3 pJ per candidate | `make views-power-1450` |
| Block power at SS and FF, workload | reported | | | 160.59 mW (13.8 pJ), 221.96 mW (19.1 pJ); SRAMs at their one model (42.97 mW) | not computed | `make views-power-1450 POWER_CORNERS='ss ff'`, after the run in its build |
| Block power at TT, idle | reported | | | 35.14 mW | 30.87 mW | `make views-power-idle-1450` |
| Placed cells | reported | 22,420 | 96,104 | 275,464 block | 22,238, 95,281, 273,185 | sign-off `placement` |
| Release 1.2 at the head | checksums of `656838d` | | | 6 of 6 files equal | | `make release12-check` |

**Both levels of the 1.45 GHz grade pass the sign-off command.** It gave
SIGNOFF PASS for `idr_tile_1450` (27 passed) and for `idr_top_1450` (30
passed, among them `levels`, `equiv`, `clocks`, `goals` and `faults`) in that
run, and the grade's view checks, flat timing, flat clock, IR sum, SLVT
share, stage fill, latency, clone fan-out, bump and untimed-arc checks
passed. One project check failed: the floorplan check of the grade's tile
finds no starting utilization in its floorplan script, which sets release
1.2's outline instead, so that the grade stays a drop-in; the tile starts at
68.9% there against the specification's 68% (listed in `signoff/pending`).
A tile sized at 68% (58.32 x 90.72 um, within the locked 5,300 um2) inside
the fixed top outline was laid out in seven further runs (runs 11 to 17 of
`runs/grade_1450_closure.rst`). Runs 11 to 16 missed targets of the top or
of flat timing; run 17 (commit `59e2dac`) met them, with flat setup at
+6.2 ps, but the release run of that commit failed the sign-off of the
grade's tile on ten pins 12 ps over the slew limit at SS, and the commit was
taken back. Run 18 (`runs/grade_1450_tile68.patch`) adds the missing slew
repair, and its top and flat timing meet the flow's targets (flat +2.7 ps
setup, +9.7 ps hold); its release run gave SIGNOFF PASS for the tile but
failed the top's electrical check on one SRAM data pin 1.9 ps over the slew
limit at SS. The release keeps run 10's layout and the row stays. Make stopped at that check, so the route check, reset check, scan shift
simulation, equivalence and the grade's planted faults were run right after
in the same build, where they passed, as did `make release12-check`
(`doc/release.rst`). Release 1.3 is therefore not declared signed off while
that row stands. `make signoff` reached the failed check in 97 minutes at
`make -j2`, and its power at TT, already running, ended 11 minutes later.

## Open items

`signoff/pending` holds nine rows. Five are of the grade's top and four of
release 1.1's top, which release 1.2 keeps. All five of the grade and two of
release 1.1 are of the flow's own slack gate, which judges every stage: the
grade's top misses by 42.3 ps of setup and 7.1 ps of hold after placement
with ideal clocks, by 56.7 ps of setup behind the clock tree on estimated
wires (release 1.1: 5.0 ps of hold and 56.6 ps of setup), and by 1.9 ps of
hold at SS after routing, which its ECO stage repairs. The other two are
release 1.1 targets: 95,209 placed cells at its top against 92,000, and three
of sixteen SRAM clock pins more than 10 ps from their release 1.0.1 arrival
(`runs/top_cells.rst`, `runs/sram_clock.rst`).

Items of the grade noted and left open:

- The grade's tile starts at 68.9% of its core against the specification's
  68% (`signoff/pending`, floorplan_tile_1450). With the tile at 68%, run 17
  (commit `59e2dac`, taken back) met the top's and the flat timing targets
  once the ECO stage buffered hold ends at their load pins, the reset
  register's clock buffers went in ahead of the hold repair and the SRAM
  gate search was mended (below); its tile then failed the sign-off
  electrical check (ten rebuffer inputs at 332 ps against 320 ps at SS, on
  the scan enable's buffer tree, which the flow's timer gives no slew while
  `scan_en` is held by case analysis). Run 18 repairs that tree's slew with
  the case analysis lifted (`runs/grade_1450_tile68.patch`, against commit
  `85ce1df`); its top (+2.9 ps setup, +12.1 ps hold) and flat timing
  (+2.7 ps, +9.7 ps, skew 102.1 ps) meet the flow's targets. Its release
  run gave SIGNOFF PASS for `idr_tile_1450` and failed `idr_top_1450` on
  its electrical check alone (29 passed, among them slack, clocks, ir at
  2.198%, drc, lvs and faults): one INVx1 driving `wd_in[21]` of both SRAMs
  of sector 5 at 321.9 ps of slew at SS against 320 ps, which neither the
  top's route stage nor its ECO stage repairs. A slew repair in the top's ECO stage,
  then a release run, is the next step; the specification's 68% and the
  drop-in outline would then both be met.
- The SRAM clock gate search tries all gates at once on the same level of
  their tree paths, so a gate's reading there carries the load of the
  others: in run 13 one SRAM was clocked 100 ps before the rest although the
  search had read it on target. Release 1.3's search gave every SRAM within
  7.6 ps of its target at the tree step, and the flat clock check passes on
  it. Commit `59e2dac` and run 18's patch have the mend (each gate
  measured again after each round, and its first round's choice kept where
  the second moved it further off).

- Flat setup at SS keeps only +1.4 ps, on a receiver to reader path of
  sector 0. The top alone keeps +7.7 ps in the flow and +9.6 ps in
  sign-off.
- The top's routing repair turns small changes behind the clock tree into
  large ones: runs 4, 7 and 9 of `runs/grade_1450_closure.rst` share their
  synthesis and placement, and came out of routing with 96,126 and 103,441
  cells. The release layout is run 10's (run 9's routing, with a second
  buffer in the ECO stage), which repeats exactly from the committed
  scripts.
- The top alone reads a feeder word about 18 ps more optimistic than flat
  timing, because the tile's model carries no on-chip variation, and it
  counts the link budgets from a reference earlier than flat timing's. The
  grade meets both in flat timing (`make check-flat-timing-1450`), which is
  the project's own check, not the sign-off command's.
- The SRAM clock gates are chosen for arrival, not for edge. Their edges at
  SS are 44.5 to 80.7 ps (`doc/integration.rst`, section 10.2).
- The top's static drop is 2.184% on its worst rail against its 2.25% share.
- The tile's feeder budget of 280 ps stays release 1.2's. On the grade's top
  a feeder word reaches a far tile later than that budget assumes, which the
  tile's timing model and flat timing account for (`runs/first_trial_1450.rst`).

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
of both grades and the project's checks on release 1.2. A trial on a clean
clone of commit `0118720` (`.ci/run`, empty home, the default `CI_JOBS=8`,
beside a release run) passed 38 of 38 steps in about 80 minutes; a trial of
commit `bec2c62` took up to 19 GB of disk. The later commits change records and
documents only. The whole sign-off runs,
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
