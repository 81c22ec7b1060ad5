# Indigobird-DR

Indigobird-DR is the track-duplicate merger of a Level-1 track-trigger
processor. One block serves the eight azimuthal sectors of one detector half:
it stores each sector's candidates in ping-pong SRAMs, streams every sector
with its neighbour's overlap band to one of eight merger tiles, and sends each
candidate to the vertexing block with a flag that tells whether it survived
duplicate removal. It is built on ASAP7 as eight hardened tiles (`idr_tile`,
window depth 18) under a top level (`idr_top`, 204.66 x 412.56 um, 2.02:1)
with sixteen 256x64 SRAMs, in two speed grades with the same function,
outline and pins: 1.35 GHz (release 1.2.1, tiles of 57.456 x 90.72 um) and
1.45 GHz (release 1.3.1, tiles of 58.32 x 90.72 um).

<img src="doc/images/idr_top_1450.png" alt="Routed top level of the 1.45 GHz grade: tiles in ring order, SRAM strips at both edges, signal routing on M6 and M7 over the tiles" width="220"> <img src="doc/images/idr_tile_1450.png" alt="Routed merger tile of the 1.45 GHz grade" width="220">

## Targets

Releases 1.2.1 and 1.3.1 change both speed grades in the same two ways. A
bank is free for the store decision in the cycle of its last read, and each
receiver writes the SRAM one cycle after its decision, so that an aligned
train at own plus band candidates with one band candidate an event no longer
drops every second event (*Indigobird-DR track-duplicate merger*, section
3.6, rule 1, and the bench run `test=spacing`). `scan_en` is timed as data in
the shift mode against its budgets, and the shift models carry its arcs.
Both levels of both grades were laid out again. The 1.35 GHz product's top
(level `idr_top_eco`) is now synthesized from the RTL with the error flag
clear and laid out from the start with the grade's stage scripts, instead of
release 1.1's routed top with the clear added as an ECO.

The next table holds each target of both grades (*Indigobird-DR
track-duplicate merger*, section 12, and the block requirements) against
its measured figure. Every figure of releases 1.2.1 and 1.3.1 comes from
one `make -j2 signoff signoff-release12` on a clean checkout of commit
`1beb2c2`, with an empty home folder (the later commits change documents and
records only). That run built both levels of both grades from RTL to GDS,
ECOs included, ran the sign-off command whole with `--record` on `idr_tile`,
`idr_top_eco`, `idr_tile_1450` and `idr_top_1450` (`build/signoff/<level>`,
recorded in `runs/signoff.csv`), ran the view checks, power and project
checks of both grades on the same layouts, and compared the 1.35 GHz product
with release 1.2.1's checksums (runs record *Release sign-off*, section 1).
Beside them stand the figures of release 1.3 (the `make signoff` of commit
`1b365b9`). Setup at SS and hold at FF of every path that starts or ends at
an SRAM rest on the macro's typical view (25 C, 0.7 V) with the constraints'
derate of 1.10 late and 0.90 early,
so those figures are estimates on that view, the feeder words from the SRAMs
into the tiles among them.

| Target | Limit (1.45 / 1.35 GHz) | 1.3.1 tile | 1.3.1 top | 1.3.1 flat | 1.2.1 tile | 1.2.1 top | 1.2.1 flat | Release 1.3 (tile, top, flat) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Period in `func` | 689.7 / 740.7 ps | 689.7 ps | 689.7 ps | | 740.7 ps | 740.7 ps | | 689.7 ps | `signoff/*.limits.toml` |
| Setup at SS, func, extracted | >= 0 ps | +24.9 ps | +13.6 ps | +2.1 ps | +25.2 ps | +28.8 ps | +16.4 ps | +29.1, +3.2, +2.7 ps | sign-off `slack`, `make check-flat-timing(-1450)` |
| Hold at FF, func, extracted | >= 0 ps (6 ps flow target) | +10.7 ps | +7.4 ps | +7.6 ps | +10.1 ps | +13.2 ps | +10.4 ps | +9.6, +12.0, +9.7 ps | sign-off `slack`, `make check-flat-timing(-1450)` |
| Setup and hold, shift, extracted | >= 0 ps | +1,357 / +10.7 ps | +2,245 / +7.4 ps | | +1,286 / +10.1 ps | +2,140 / +13.2 ps | | +1,767 / +9.6, +3,104 / +12.0 ps | sign-off `slack` |
| `scan_en` in the shift mode, setup at SS / hold at FF | >= 0 ps against 60% (tile) and 20% (top) of 5 ns | +1,395 / +30.8 ps | +2,299 / +74.8 ps (flat block) | | +1,320 / +31.6 ps | +2,211 / +59.7 ps (flat block) | | not timed | `make views-checks(-1450)`, column flat slack of the shift models |
| Clock skew | <= 120 ps | 15.8 ps | 48.1 ps | 103.0 ps | 14.8 ps | 46.0 ps | 92.5 ps | 16.5, 59.1, 102.1 ps | sign-off `clocks`, `make check-clock-flat(-1450)` |
| Clock insertion | <= 650 ps | 198.4 ps | 373.7 ps | 444.4 ps | 191.9 ps | 380.2 ps | 435.5 ps | 200.2, 392.0, 455.5 ps | sign-off `clocks`, `make check-clock-flat(-1450)` |
| Port registers from the mean arrival | <= 5% of the period (34.5 / 37.0 ps) | 8.0 ps | 28.9 ps | | 7.9 ps | 23.5 ps | | 7.5, 32.6 ps | sign-off `clocks` |
| Tile start at synthesis | 68% (specification) | 67.8% (71.2% placed) | | | 68.0% (71.6% placed) | | | 67.8% (71.2% placed) | `make check-floorplan(-1450)` |
| Die area | tile <= 5,300 um2, top <= 84,500 / 88,000 um2 | 5,290.8 um2 | 84,435 um2 | | 5,212.4 um2 | 84,435 um2 | | 5,290.8, 84,435 um2 | sign-off `goals` |
| Top outline, pins, pin order | release 1.2's | | same; centre channel 9.29 um | | | same; centre channel 11.02 um | | same | `make check-floorplan(-1450)`, `doc/integration.rst` |
| Worst slew at SS, both modes | <= 320 ps (flow: repair past 288 ps, gate at 304 ps) | 196.7 ps | 287.9 ps | | 180.6 ps | 288.1 ps | | 241.2, 288.1 ps | sign-off `electrical`, `make slack-gate(-1450)` |
| Worst load at SS | each pin's limit | 5.25 of 23.04 fF | 6.14 of 23.04 fF | | 7.34 of 23.04 fF | 9.31 of 23.04 fF | | 4.09, 7.21 fF | sign-off `electrical` |
| SLVT share of cells | <= 28% | 13.55% final | 16.86% final | 14.73% | 7.10% placed | 18.43% placed | | 14.06%, 17.45%, 15.25% | `make check-slvt-share(-1450)` |
| Static IR drop | 0.75% / 1% tile, 2.25% / 2% top, 3% summed | 0.380% | 2.193% | 2.574% (VSS; VDD 2.328%) | 0.358% | 1.993% | 2.351% (VSS; VDD 2.121%) | 0.426%, 2.198%, 2.624% | sign-off `ir`, `make check-ir-sum(-1450)` |
| DRC beyond stock markers | 0 | 0 | 0 | | 0 | 0 | | 0, 0 | sign-off `drc` |
| LVS and routing | clean | clean | clean | | clean | clean | | clean | sign-off `lvs`, `routing` |
| Antennas | not checked: the kit's technology LEF holds no antenna rules, so the sign-off `antenna` check has nothing to judge (N/A) | | | | | | | | sign-off `antenna` |
| SRAM read to output slot | <= 21 cycles | | | 17 cycles | | | 17 cycles | 17 cycles | `make check-latency(-1450)` |
| Stage fill at SS, survivor stage exempt | >= 482.8 / 518.5 ps (70%) | 580.8 ps | | | 627.2 ps | | | 580.8 ps | `make check-stage-fill(-1450)` |
| Sinks per broadcast clone, scan successor included | <= 24 | 24 | | | 24 | | | 24 | `make check-clone-fanout(-1450)` |
| Flip-flops shifted through the scan chains | all | 4,973 of 4,973 | 62,337 of 62,337 | | 4,974 of 4,974 | 62,345 of 62,345 | | 4,973, 61,745 | `make scan-sim(-1450)` |
| Hand-off views against the layout | within 1.5 ps tile, 3 ps top | 0.44 ps, shift 0.44 ps | 1.18 ps, shift 1.25 ps | | 0.46 ps, shift 0.46 ps | 1.43 ps, shift 1.61 ps | | 0.43; 1.78 and 1.81 ps | `make views-checks(-1450)` |
| Equivalence with the (patched) RTL | proved | proved | proved | | proved | proved | | proved | sign-off `equiv`, `make equiv-1450`, `make eco-equiv` |
| Stream slot rate, workload and the one-band train | 1.0 | | | 1.0 and 1.0 | | | 1.0 and 1.0 | 1.0 (workload; the train not run) | bench runs `test=workload` and `test=spacing` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 100%, 100% | | 96.7%, 100% | 100%, 100% | | 96.7%, 100%; 100%, 100% | sign-off `mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | | 100%, 100% | 100%, 100% | | 100% | sign-off `coverage` |
| Planted faults caught by the patched bench | all | | 25 of 25 (as the product's) | | | 25 of 25 (17 bank, protocol, SRAM gate and tile faults moved onto the patched copy, two of them at the new bank boundary, and the clear's 8) | | 24 of 24 | sign-off `faults`, `make faults-1450` |
| Block power at TT, workload | reported | | | 182.73 mW (2,164 mW/mm2), 15.8 pJ per candidate | | | 168.99 mW (2,001 mW/mm2), 15.6 pJ per candidate | 181.80 mW, 15.7 pJ per candidate | `make views-power(-1450)` |
| Block power at TT, idle | reported | | | 33.9 mW | | | 31.1 mW | 34.69 mW | `make views-power-idle(-1450)` |
| Placed cells | reported | 22,331 | 99,314 | 277,962 block | 22,296 | 101,704 | 280,072 block | 22,434, 96,776, 276,248 | sign-off `placement` |
| 1.35 GHz product at the head | checksums of release 1.2.1 | | | | | | 6 of 6 files equal | (release 1.2's, 6 of 6) | `make release12-check` |

**Releases 1.2.1 and 1.3.1 are signed off.** In the one `make -j2 signoff
signoff-release12` on a clean checkout of commit `1beb2c2`, the sign-off
command gave SIGNOFF PASS for `idr_tile` (27 passed), `idr_top_eco` (30
passed), `idr_tile_1450` (27 passed) and `idr_top_1450` (30 passed), among
them `slack`, `clocks`, `electrical`, `ir`, `levels`, `equiv`, `goals` and
`faults`; the project checks, view checks, route checks, reset checks, scan
shift simulations and equivalence of both grades passed on the same layouts,
`make faults-1450` caught 17 of 17 faults and `make eco-faults` 8 of 9 with
its one listed miss, the 1.35 GHz product's six final files equalled release
1.2.1's checksums (`make release12-check`), and make ended with status 0
after 250 minutes. The layouts equal those of the working build of commit
`55ee0b1`, from which the checksums were taken, file for file. The setup
and hold figures of paths through the SRAMs are estimates on the
macro's typical view with its 10% derate (above). Antennas are not checked,
because the kit has no antenna rules.

Figures within 5% of their limit, and what holds each there:

- Setup at SS: the grade's top +13.6 ps and flat +2.1 ps (2.0% and 0.3% of
  the period), its tile +24.9 ps (3.6%), the product's top +28.8 ps (3.9%),
  flat +16.4 ps (2.2%) and tile +25.2 ps (3.4%). The grade's ECO stage aims
  12 ps above 0, because flat timing reads the top's feeder words and a
  reader path about 7 to 18 ps worse than the top's own timing; the flat
  path is a reader's word select to its tail flag in sector 3.
- Hold at FF: every level and flat between +7.4 and +13.2 ps, 1.1% to 1.8%
  of the period above 0 and 1.4 to 7.2 ps above the flow's 6 ps target.
  The grade's setup repair behind its hold repair took its top from 9.8 to
  7.4 ps.
- The product's top drops 1.993% on `VSS` against its 2% share (99.6%), at
  tile 3's south edge, with every SRAM at 4 mW; the grid is release 1.2's.
  The grade's top drops 2.193% on `VSS` against its 2.25% share (97.5%), with every SRAM at 4.3 mW.
- The dies are at their locked areas: the grade's tile 5,290.8 of
  5,300 um2, the grade's top 84,435 of 84,500 um2.
- The clone fan-out is 24 of 24 sinks, by design of the clone stage.
- The worst slew of each top is 90% of the limit: the ECO repair takes a
  net to the flow's 90% target and no further.

## Open items

`signoff/pending` holds six rows, all of the flow's own slack gate before
the ECO stage: the 1.35 GHz product's top misses by 4.6 ps of hold after
placement with ideal clocks and by 30.6 ps of setup behind the clock tree
on estimated wires, and the grade's top by 59.4 ps of setup and 4.7 ps of
hold after placement, 65.5 ps of setup behind the tree and 9.7 ps of setup
after routing. The ECO stages of both tops meet them.

Noted and left open:

- Release 1.1's top flow (`flow/top.mk`, `flow/idr_top/`) and the error
  flag clear's functional ECO on its routed top (`flow/idr_top_eco/`,
  `make eco-room`) are no longer part of the build, the release targets or
  CI. They stay in the tree and run as part of the build at commit
  `b003f7d`. On the changed RTL, release 1.1's flow left 693 link input ends
  short of hold with no free rows for hold cells, and the clear's ECO then
  left 36 new paths at -147.2 ps (runs record *Bank turnaround and scan
  enable timing*, run 22).
- The two top levels share the grade's stage scripts; the grade alone sets
  the ECO stage's setup aim (12 ps) and feeder margin (25 ps), so the
  product's ECO gives the same layout with or without those steps.
- Flat timing of the grade reads the top's feeder words and one reader path
  7 to 18 ps worse than the top's own timing, which the top's margin
  absorbs. The cause of the reader path's part (the views' parasitics
  against the ECO stage's extraction) was not traced.
- The written split of the flat skew is exceeded in one part at both
  grades: the six undelayed tiles span 30.4 ps at SS in the grade and
  26.0 ps in the product against their 25 ps share (`doc/integration.rst`,
  sections 3 and 10.2). The flat skew stays within its 120 ps.
- SRAM clock edges reach 119.7 ps at SS behind the ICGx2 gates that the
  gate search chooses by arrival.
- The functional Liberty models carry the `scan_en` arcs of the mode-less
  constraints, which miss the 20% budget at the functional period, so the
  chip must hold `scan_en` at 0 when it times the functional mode
  (`doc/integration.rst`, section 4).
- The testbench's `last_read_starts` case pins the fates of its two
  events, so a wrong drop rule in the reference model would not show there;
  the model keeps open bounds for parts without a candidate, so no run
  places a first word exactly against such a release; the new train has no
  kills (all windows are zero); the bench prints the first 40 failures only,
  and a scenario that the model rejects ends the run script without a result
  row (it still exits 1).
- The bank protocol's message model keeps an abstract band pending flag,
  and neither model holds the SRAM clock gate (`doc/protocol_model.rst`).
- The planted fault `clear_before_restart` (a clear honoured before the
  link's restart marker) is not caught: both flags that a clear acts on are
  still low from the reset until the link has restarted, so no run can show
  it at the ports. It stays in `tests/faults/eco/` and `make eco-faults`
  runs it as a listed miss.
- The clears after the wait stalls in run `test=stall` show nothing, since a
  wait that has reached its limit sets `err_stall` again in every cycle; no
  run clears after a stall from a wrapped lag count.
- No mutant of the sign-off draw falls in the clear's logic; the planted
  faults stand for it.
- The tile's mutant 5 (`u_azimuth.local_reset` stuck at 0) survives at both
  grades (`doc/design_review.rst`, MU-3).
- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes (`doc/protocol_model.rst`).
- The sign-off power of a top is the load of its IR analysis, not a workload
  figure (`runs/power.rst`).
- The DRC deck samples windows (a share of the die each run).
- Twelve counters in each tile are never reset and run at idle, which the
  idle run starts from a random state (`runs/power_parts.rst`).
- SS and FF power, OpenSTA's reading of the views and the views' planted bad
  inputs were not run on these layouts.

## Use

| Command | Does |
|---|---|
| `make synth` | synthesis of the 1.35 GHz product's tile and top (the top from the patched copy) |
| `make` | the hand-off views of both grades (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make place`, `make route` | the 1.35 GHz product's tile and top through placement, or through detailed routing |
| `make signoff` | release 1.3.1: both levels of the 1.45 GHz grade from RTL to GDS, the sign-off command on `idr_tile_1450` and `idr_top_1450` with `--record`, the grade's view checks, block power at TT, scan shift simulation, equivalence and project checks, and the 1.35 GHz product rebuilt and compared with release 1.2.1's checksums (`make release12-check`) |
| `make signoff-release12` | release 1.2.1: the sign-off command on `idr_tile` and `idr_top_eco` with `--record`, with the product's view checks, power and project checks |
| `make tile-1450-views`, `make top-1450-eco`, `make top-1450-views` | the grade's tile and top through their ECO stages and views, in `build/idr_tile_1450/` and `build/idr_top_1450/` |
| `make checks-1450`, `make views-checks-1450`, `make views-power-1450`, `make scan-sim-1450`, `make equiv-1450` | the project's checks, view checks, power, scan simulation and equivalence on the grade (`flow/checks_1450.mk`) |
| `make faults-1450` | release 1.1's planted faults and those of the bank turnaround, moved onto the patched copy, each of which one run of the patched bench must fail |
| `make period-trial` | final views timed at `TRIAL_PERIOD` (689.7 ps) by path group |
| `make early`, `make early-1450` | the sign-off command's early checks on both levels of each grade |
| `make equiv` | equivalence of the 1.35 GHz product's final tile and top netlists against the (patched) RTL |
| `make eco` | the 1.35 GHz product's top through its ECO stage, GDS, views and picture, in `build/idr_top_eco/` |
| `make eco-src` | copies of `rtl/`, `tb/` and `model/` with the `eco/` patches, in `build/idr_top_eco/src` |
| `make eco-bench` | the patched bench on the patched RTL, twelve runs |
| `make eco-equiv` | equivalence of the product's final top netlist against the patched RTL |
| `make eco-faults` | the nine planted faults of the clear, eight of which one run of the patched bench must fail (one listed miss) |
| `make bench` | the testbench, twelve runs |
| `make checks` | the project's own checks on the 1.35 GHz product (floorplan, stage fill, latency, SLVT, clones, flat timing, flat clock, IR sum, bump list, untimed arcs) |
| `make views-checks` | the hand-off views against the layout (LEF against DEF, Liberty of both modes against flat timing) |
| `make views-power` | the block's power by level, part, corner and threshold flavour, from the activity of the whole sign-off runs |
| `make views-power-idle` | the block's power at idle (reset, restarted, configured, no word on any link), from a gate-level run of both final netlists |
| `make report-added-cells` | the top's cells added beyond synthesis, by cause and stage, and its hold cells by the pins they delay |
| `make scan-sim` | scan shift simulation of both routed netlists with the kit's cell models, counting every flip-flop |
| `make faults` | the seventeen planted RTL faults, each of which one run of its bench must fail |
| `make gates` | the tile's clock gates against the words they clock, on the RTL (and `make gates-selftest`) |
| `make reset-check` | the four-state reset simulation |
| `make model` | the bank protocol models (needs the Debian package `rumur`; not in CI) |
| `make ci` | the integration run; this is the project's test command |

CI (`make ci`, `scripts/ci.sh`) runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks on the tile, on release
1.1's top level (the unpatched RTL and bench) and on the product's top with
the patched copies, and `lock`, `design` and `bench` on both grade levels.
The grade's bench runs again, although its sources equal the product's,
because the sign-off command times each run at its level's period. CI also
runs every set of planted faults, the flow of both levels of both grades
through routing and their ECO stages, equivalence of the final netlists, the
early checks of all four levels, the route check and slack gate of both
grades (the gate with the worst slew and load of each routed level) and the
project's checks on the 1.35 GHz product. A trial on a clean clone of commit `55ee0b1` (`.ci/run`, empty home, `CI_JOBS=4`, beside the sign-off runs) passed 37 of 37 steps in 73 minutes, with a build folder of 16 GB at its end; a trial of the earlier commit `cc3a926` failed three steps that commits `6acd980` and `326190d` mend (runs record *Bank turnaround and scan enable timing*). The later commits change documents, records and make's aggregate targets only. The whole sign-off
runs, power, the view checks and the grade's project checks stay in `make
signoff` and `make signoff-release12`.

The sign-off command `signoff` (version 1.6d) is required; every sign-off
configuration stands in `signoff/`, and only its SIGNOFF PASS signs a level
off. The EDA tools, their versions and which one runs each step are listed in
`tools/README.rst`. The other tools are OpenROAD, OpenSTA, Verilator, KLayout
and the Murphi model checker `rumur` as installed, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog of tile and top, one module per file |
| `eco/` | the error flag clear as patches of `rtl/` and `tb/` |
| `model/` | simulation models of the SRAM macro and the clock gate cell, and the bank protocol models (`model/protocol/`) |
| `tb/` | reference model, self-checking testbench, scan shift simulation, tile clock gate check, idle run |
| `constraints/` | SDC by level and mode, the grade's with `_1450` |
| `flow/` | Tcl flow library and per-level stages, driven by make; `idr_tile/` is the 1.35 GHz tile's, `idr_tile_1450/` the grade's tile's, and `idr_top_1450/` serves the tops of both grades; `idr_top/` and `idr_top_eco/` hold release 1.1's top flow and the clear's ECO, outside the build |
| `tools/` | tool commands, synthesis script and equivalence job |
| `scripts/` | project checks and the integration run |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models, release |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
| `tests/faults/` | planted RTL faults, each of which a bench run must fail (`make faults`, and the sign-off `faults` check), in `tests/faults/eco/` those of the clear, and in `tests/faults/grade/` the make rules that move release 1.1's onto the patched copy for the grade |
