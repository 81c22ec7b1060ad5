# Indigobird-DR

Indigobird-DR is the track-duplicate merger of a Level-1 track-trigger
processor. One block serves the eight azimuthal sectors of one detector half:
it stores each sector's candidates in ping-pong SRAMs, streams every sector
with its neighbour's overlap band to one of eight merger tiles, and sends each
candidate to the vertexing block with a flag that tells whether it survived
duplicate removal. It is built on ASAP7 at 1.35 GHz as eight hardened tiles
(`idr_tile`, 57.456 x 90.72 um, window depth 18) under a top level
(`idr_top`, 204.66 x 412.56 um, 2.02:1) with sixteen 256x64 SRAMs.

<img src="doc/images/idr_top.png" alt="Routed top level: tiles in ring order, SRAM strips at both edges, signal routing on M6 and M7 over the tiles" width="220">

## Targets

The next table holds each target of the block specification and of release
1.1 against its measured figure for release 1.1 (`doc/release.rst`), with
release 1.0.1's figure beside it. All release 1.1 figures come from one
`make signoff` on a clean checkout of commit `15edb48`, which built both
levels from RTL to GDS, ran the sign-off command whole on each level
(`build/signoff/idr_tile` and `build/signoff/idr_top`, recorded in
`runs/signoff.csv`), and then checked the hand-off views, computed the
block's power on the workload and at idle and ran the project's checks, all
on the same layout. The SRAM clock arrivals and the added cells were read
afterwards from the same build. The run and its excerpts are in
`runs/release.rst`. Release 1.0.1's figures come from the `make signoff` of
commit `ec6ea07`, its idle power and power by part from the same build
(`runs/power_parts.rst`). Of the later commits, `f2852b2` adds the
per-SRAM listing to the flat clock check, and the others change documents
only.

| Target | Limit | Tile | Top | Flat or block | Release 1.0.1 (tile, top, flat) | Source |
|---|---|---|---|---|---|---|
| Setup at SS, func, extracted | >= 0 ps | +27.7 ps | +32.4 ps | +13.1 ps | +27.7, +18.8, +12.1 ps | sign-off `slack`, `make check-flat-timing` |
| Hold at FF, func, extracted | >= 0 ps (6 ps flow target) | +7.5 ps | +8.2 ps | +7.7 ps | +7.5, +8.9, +8.3 ps | sign-off `slack`, `make check-flat-timing` |
| Setup and hold, shift, extracted | >= 0 ps | +1,779 / +7.5 ps | +3,075 / +8.2 ps | | +1,779 / +7.5, +3,076 / +8.9 ps | sign-off `slack` |
| Clock skew | <= 120 ps | 16.7 ps | 43.6 ps | 70.8 ps | 16.7, 32.1, 71.7 ps | sign-off `clocks`, `make check-clock-flat` |
| Clock insertion | <= 650 ps | 191.7 ps | 384.5 ps | 429.3 ps | 191.7, 378.4, 421.1 ps | sign-off `clocks`, `make check-clock-flat` |
| SRAM clock pins within 10 ps of release 1.0.1's arrival, SS and FF | 16 of 16 | | 13 of 16 (worst +15.6 ps SS, -12.4 ps FF) | | (reference) | `make check-clock-flat` on both builds |
| SRAM clock pin edge | <= 227 ps (SRAM view) | | 120.2 ps | | 39.1 ps | `make check-clock-flat`, sign-off `electrical` |
| Die area | tile <= 5,300 um2, top <= 88,000 um2 | 5,212 um2 | 84,435 um2 (2.02:1) | | same | sign-off `goals` |
| Channels between tiles | <= 12 um | | 10.80 and 11.02 um | | same | `make check-floorplan` |
| SLVT share of cells | <= 28% | | | 16.95% | 13.56% | `make check-slvt-share` |
| Static IR drop | 1% tile, 2% top, 3% summed | 0.345% | 1.969% | 2.314% | 0.345%, 1.973%, 2.318% | sign-off `ir`, `make check-ir-sum` |
| DRC beyond stock markers | 0 | 0 | 0 | | 0, 0 | sign-off `drc` |
| LVS, routing, antennas | clean | clean | clean | | clean | sign-off |
| SRAM read to output slot | <= 21 cycles | | | 17 cycles | 17 cycles | `make check-latency` |
| Stage fill at SS, survivor stage exempt | >= 518 ps | 627.2 ps | | | 627.2 ps | `make check-stage-fill` |
| Sinks per broadcast clone, scan successor included | <= 24 | 24 | | | 24 | `make check-clone-fanout` |
| Flip-flops shifted through the scan chains | all | 4,974 of 4,974 | 61,753 of 61,753 | | 4,974, 61,737 | `make scan-sim` |
| Hand-off views against the layout | within 1.5 ps tile, 3 ps top | 0.45 ps, shift 0.45 ps | 1.69 ps, shift 1.82 ps | | 0.45, 1.71 and 1.84 ps | `make views-checks` |
| Equivalence of the ECO netlists | proved | proved | proved | | proved | sign-off `equiv` |
| Stream slot rate | 1.0 | | | 1.0 | 1.0 | bench run `test=workload` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 100%, 100% | | 96.7% and 100%, 100% and 100% | sign-off `mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | | 100% | sign-off `coverage` |
| Planted RTL faults caught by the bench | all | | 16 of 16 | | 12 of 12 | sign-off `faults` |
| Tile clock gates closed without a word | all 27 | 27 of 27 | | | not checked | `make gates` |
| Block power at TT, workload | <= 172 mW | | | 165.0 mW (1,955 mW/mm2) | 185.4 mW | `make views-power` |
| Block power at TT, idle | <= half of 1.0.1's (44.4 mW) | | | 30.9 mW | 88.9 mW | `make views-power-idle` |
| Placed cells | tile <= 22,238, top <= 92,000 | 22,238 | 95,209 | 273,113 block | 22,238, 102,698, 280,602 | sign-off `placement` |

**Both levels are signed off.** The sign-off command gave SIGNOFF PASS for
`idr_tile` and for `idr_top` in that run, and every view check and project
check passed (`doc/release.rst`). Two targets of release 1.1 are missed and
listed below: the top's placed cells and three SRAM clock arrivals.

## Open items

`signoff/pending` holds four rows. Two are of the flow's own slack gate,
which judges every stage: the top misses by 5.0 ps of hold after placement
with ideal clocks, and by 56.6 ps of setup behind the clock tree on
estimated wires, at the enables of clock gates across the die. The routed
top meets both. The other two are release 1.1 targets:

- The top has 95,209 placed cells against 92,000. Thirteen runs cut the
  cells added beyond synthesis from 30,437 to 22,854; the rest is slew and
  long-wire repair across the array and hold of the logic-free link input
  chain (`runs/top_cells.rst`).
- Three of the sixteen SRAM clock pins arrive more than 10 ps from their
  release 1.0.1 arrival (+15.6 and +13.9 ps at SS, -12.4 ps at FF), because
  the tree step tunes each gate's feed and size on placement wires
  (`runs/sram_clock.rst`).

Further items noted and left open:

- The tile's mutant 5 (`u_azimuth.local_reset` stuck at 0) survives. It
  leaves four control flags of the azimuth stage without reset, which the
  product stage drops because the shortest allowed reset lasts three cycles,
  so no allowed input shows it (`doc/design_review.rst`, MU-3).
- The top's tree stays SLVT: an LVT tree met its insertion budget, but with
  the SRAM pins at their release 1.0.1 arrival the SRAM inputs then missed
  hold by 74 ps at SS (`runs/sram_clock.rst`).
- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes (`doc/protocol_model.rst`).
- The sign-off power of the top (232.2 mW) is the load of its IR
  analysis, not a workload figure: it adds 4 mW to each SRAM on top of the
  SRAM's own view (`runs/power.rst`).
- The DRC deck samples windows (a share of the die each run).
- Twelve counters in each tile are never reset and run at idle, which the
  idle run starts from a random state (`runs/power_parts.rst`).

The RTL of the top changed in release 1.1 for the SRAM clock gates, for the
reason recorded as PW-1 in `doc/design_review.rst`. The tile's RTL is that of
commit `9c38022`, and the testbench is the locked copy of release 1.0.1's.

## Use

| Command | Does |
|---|---|
| `make synth` | synthesis of both levels |
| `make` | the hand-off views of the block (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make place` | tile and top through placement, with scan and cloning |
| `make route` | tile and top through detailed routing |
| `make signoff` | every level from RTL to GDS with ECOs, the sign-off command on each level with `--record`, the view checks, the block power at TT, the scan shift simulation and the project checks, all on one layout |
| `make equiv` | equivalence of the tile and top netlists against the RTL |
| `make bench` | the testbench, twelve runs |
| `make checks` | the project's own checks (floorplan, stage fill, latency, SLVT, clones, flat timing, flat clock, IR sum, bump list, untimed arcs) |
| `make views-checks` | the hand-off views against the layout (LEF against DEF, Liberty of both modes against flat timing) |
| `make views-power` | the block's power by level, part, corner and threshold flavour, from the activity of the whole sign-off runs |
| `make views-power-idle` | the block's power at idle (reset, restarted, configured, no word on any link), from a gate-level run of both final netlists |
| `make report-added-cells` | the top's cells added beyond synthesis, by cause and stage, and its hold cells by the pins they delay |
| `make scan-sim` | scan shift simulation of both routed netlists with the kit's cell models, counting every flip-flop |
| `make faults` | the sixteen planted RTL faults, each of which one bench run must fail |
| `make gates` | the tile's clock gates against the words they clock, on the RTL (and `make gates-selftest`) |
| `make reset-check` | the four-state reset simulation |
| `make model` | the bank protocol models (needs the Debian package `rumur`; not in CI) |
| `make early` | the sign-off command's early checks on both levels |
| `make ci` | the integration run; this is the project's test command |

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
| `model/` | simulation models of the SRAM macro and the clock gate cell, and the bank protocol models (`model/protocol/`) |
| `tb/` | reference model, self-checking testbench, scan shift simulation, tile clock gate check, idle run |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level stages, driven by make |
| `tools/` | tool commands, synthesis script and equivalence job |
| `scripts/` | project checks and the integration run |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models, release |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
| `tests/faults/` | planted RTL faults, each of which a bench run must fail (`make faults`, and the sign-off `faults` check) |
