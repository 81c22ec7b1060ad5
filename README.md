# Indigobird-DR

Indigobird-DR is the track-duplicate merger of a Level-1 track-trigger
processor. One block serves the eight azimuthal sectors of one detector half:
it stores each sector's candidates in ping-pong SRAMs, streams every sector
with its neighbour's overlap band to one of eight merger tiles, and sends each
candidate to the vertexing block with a flag that tells whether it survived
duplicate removal. It is built on ASAP7 at 1.35 GHz as eight hardened tiles
(`idr_tile`, 57.456 x 90.72 um, window depth 18) under a top level
(`idr_top`, 204.66 x 412.56 um, 2.02:1) with sixteen 256x64 SRAMs.

<img src="doc/images/idr_top.png" alt="Routed top level: tiles in ring order, SRAM strips at both edges, signal routing on M6 and M7 over the tiles" width="220"> <img src="doc/images/idr_top_eco_cells.png" alt="The error flag clear's cells and wires on the top: decode beside each receiver, enables across the die on M6 and M7 to the flags at the east edge" width="220">

## Targets

Release 1.2 adds a clear of the error flags by a configuration word
(address 0x07, `doc/interface.rst`, section 6) as a functional ECO on
release 1.1's routed top. The RTL, testbench, constraints and flow scripts
of release 1.1 stay as they are, so that `make` rebuilds release 1.1's final
top; the change is the patch `eco/rtl.patch` with its bench patch
`eco/bench.patch`, which make applies to copies under
`build/idr_top_eco/src`, and the script `flow/idr_top_eco/eco.tcl` on that
database. The ECO'd top is signed off as the level `idr_top_eco`
(`signoff/idr_top_eco.toml`), with the top's limits, a `[frozen]` start of
release 1.1's final top and its own goals. The tile is release 1.1's.

The next table holds each target of the block specification and of the ECO
against its measured figure for release 1.2 (`doc/release.rst`), with
release 1.1's figure beside it. All release 1.2 figures come from one
`make signoff` on a clean checkout of commit `656838d`, which rebuilt both
levels of release 1.1 from RTL to GDS, ran the ECO stage, ran the sign-off
command whole on `idr_tile` and `idr_top_eco` (`build/signoff/idr_tile`
and `build/signoff/idr_top_eco`, recorded in `runs/signoff.csv`), and then
checked the hand-off views, computed the block's power on the workload and
at idle and ran the project's checks, all on the same layout. The run and
its excerpts are in `runs/release.rst`. Release 1.1's figures come from the
`make signoff` of commit `15edb48`. The commits after `656838d` change
documents and run records only.

| Target | Limit | Tile | Top (ECO) | Flat or block | Release 1.1 (tile, top, flat) | Source |
|---|---|---|---|---|---|---|
| Cells added by the ECO | <= 250 (estimate 100 to 200) | | 72 (48 decode, 8 buffers, 16 OR2) | | | sign-off `goals`, `frozen` |
| Start cells moved, removed | moved 0, removed only in the flags' D cone and listed | | 0 moved, 0 removed (0 resized) | | | sign-off `frozen`, `goals` |
| Clock tree, pins, pin order, outline | unchanged | | unchanged | | | sign-off `frozen` |
| Setup at SS, func, extracted | >= 0 ps | +27.7 ps | +31.0 ps | +13.1 ps | +27.7, +32.4, +13.1 ps | sign-off `slack`, `make check-flat-timing` |
| Hold at FF, func, extracted | >= 0 ps (6 ps flow target) | +7.5 ps | +8.2 ps | +7.2 ps | +7.5, +8.2, +7.7 ps | sign-off `slack`, `make check-flat-timing` |
| Setup and hold, shift, extracted | >= 0 ps | +1,779 / +7.5 ps | +3,075 / +8.2 ps | | +1,779 / +7.5, +3,075 / +8.2 ps | sign-off `slack` |
| Clock skew | <= 120 ps | 16.7 ps | 43.6 ps | 70.8 ps | 16.7, 43.6, 70.8 ps | sign-off `clocks`, `make check-clock-flat` |
| Clock insertion | <= 650 ps | 191.7 ps | 384.6 ps | 429.3 ps | 191.7, 384.5, 429.3 ps | sign-off `clocks`, `make check-clock-flat` |
| Die area | tile <= 5,300 um2, top <= 88,000 um2 | 5,212 um2 | 84,435 um2 (2.02:1) | | same | sign-off `goals` |
| SLVT share of cells | <= 28% | | | 16.95% (placed top before the ECO, which adds RVT cells only) | 16.95% | `make check-slvt-share` |
| Static IR drop | 1% tile, 2% top, 3% summed | 0.345% | 1.969% | 2.314% | 0.345%, 1.969%, 2.314% | sign-off `ir`, `make check-ir-sum` |
| DRC beyond stock markers | 0 | 0 | 0 | | 0, 0 | sign-off `drc` |
| LVS, routing, antennas | clean | clean | clean | | clean | sign-off |
| SRAM read to output slot | <= 21 cycles | | | 17 cycles | 17 cycles | `make check-latency` |
| Stage fill at SS, survivor stage exempt | >= 518 ps | 627.2 ps | | | 627.2 ps | `make check-stage-fill` |
| Sinks per broadcast clone, scan successor included | <= 24 | 24 | | | 24 | `make check-clone-fanout` |
| Flip-flops shifted through the scan chains | all | 4,974 of 4,974 | 61,753 of 61,753 | | 4,974, 61,753 | `make scan-sim` |
| Hand-off views against the layout | within 1.5 ps tile, 3 ps top | 0.45 ps, shift 0.45 ps | 1.69 ps, shift 1.82 ps | | 0.45, 1.69 and 1.82 ps | `make views-checks` |
| Equivalence with the (patched) RTL | proved | proved | proved against the patched RTL | | proved | sign-off `equiv`, `make eco-equiv` |
| Stream slot rate | 1.0 | | | 1.0 | 1.0 | bench run `test=workload` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 100%, 100% | | 96.7% and 100%, 100% and 100% | sign-off `mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | | 100% | sign-off `coverage` |
| Planted faults of the clear caught by the patched bench | all | | 8 of 8 listed; 8 of 9 planted (one listed miss) | | (16 of 16 of release 1.1) | sign-off `faults`, `make eco-faults` |
| Block power at TT, workload | reported | | | 165.05 mW (1,955 mW/mm2) | 165.03 mW | `make views-power` |
| Block power at TT, idle | reported | | | 30.87 mW | 30.87 mW | `make views-power-idle` |
| Placed cells | tile <= 22,238, top <= 92,000 (release 1.1) | 22,238 | 95,281 (release 1.1 plus 72) | 273,185 block | 22,238, 95,209, 273,113 | sign-off `placement` |

**Both levels of release 1.2 are signed off.** The sign-off command gave
SIGNOFF PASS for `idr_tile` (27 passed) and for `idr_top_eco` (31 passed,
among them `frozen`, `equiv`, `goals` and `faults`) in that run, and every
view check and project check passed, as did the scan shift simulation, the
reset check on the patched RTL, `make eco-equiv` and `make eco-faults` (eight
faults caught, one listed miss below) (`doc/release.rst`). The release 1.1
targets for the top's placed cells and three SRAM clock arrivals stay
missed, as listed below. `make signoff` took 101 minutes at `make -j2`.

## Open items

`signoff/pending` holds four rows, all of release 1.1's top, which the ECO
keeps. Two are of the flow's own slack gate, which judges every stage: the
top misses by 5.0 ps of hold after placement with ideal clocks, and by
56.6 ps of setup behind the clock tree on estimated wires, at the enables of
clock gates across the die. The routed top meets both. The other two are
release 1.1 targets:

- The top has 95,209 placed cells against 92,000 before the ECO, which adds
  72. Thirteen runs cut the cells added beyond synthesis from 30,437 to
  22,854; the rest is slew and long-wire repair across the array and hold of
  the logic-free link input chain (`runs/top_cells.rst`).
- Three of the sixteen SRAM clock pins arrive more than 10 ps from their
  release 1.0.1 arrival (+15.6 and +13.9 ps at SS, -12.4 ps at FF), because
  the tree step tunes each gate's feed and size on placement wires
  (`runs/sram_clock.rst`). The ECO does not touch the clock tree.

Further items noted and left open:

- The planted fault `clear_before_restart` (a clear honoured before the
  link's restart marker) is not caught: both flags that a clear acts on are
  still low from the reset until the link has restarted, so no run can show
  it at the ports, and the bench may not look inside the design. It stays
  in `tests/faults/eco/` and `make eco-faults` runs it as a listed miss; the
  sign-off `faults` check lists the eight faults that the bench can catch.
  The netlist's restart qualifier is proved by `equiv` against the patched
  RTL.
- The clears after the wait stalls in run `test=stall` show nothing, since a
  wait that has reached its limit sets `err_stall` again in every cycle; the
  second-marker case in the same run is the one that catches a cleared
  `err_stall`. No run clears after a stall from a wrapped lag count.
- No mutant of the sign-off draw falls in the clear's logic; the planted
  faults stand for it.
- The ECO's repair of new paths cannot buffer a start net: a hold miss on a
  flag's own feedback through its new OR gate would stop the stage with an
  error (`runs/error_clear_eco.rst`).
- The tile's mutant 5 (`u_azimuth.local_reset` stuck at 0) survives. It
  leaves four control flags of the azimuth stage without reset, which the
  product stage drops because the shortest allowed reset lasts three cycles,
  so no allowed input shows it (`doc/design_review.rst`, MU-3).
- The top's tree stays SLVT: an LVT tree met its insertion budget but
  clocked the registers 47 ps later at SS, and the routed top then missed
  hold by 74.1 ps at SS (55.7 ps at FF), worst from the link 1 ports into
  their first input stage, which repair could not pad (`runs/sram_clock.rst`).
  The run's FF paths were not read again.
- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes (`doc/protocol_model.rst`).
- The sign-off power of the top (232.2 mW) is the load of its IR
  analysis, not a workload figure: it adds 4 mW to each SRAM on top of the
  SRAM's own view (`runs/power.rst`).
- The DRC deck samples windows (a share of the die each run).
- Twelve counters in each tile are never reset and run at idle, which the
  idle run starts from a random state (`runs/power_parts.rst`).

The RTL of release 1.2 is release 1.1's with `eco/rtl.patch`. The tile's RTL
is that of commit `9c38022`, and the testbench is the locked copy of release
1.0.1's with `eco/bench.patch`.

## Use

| Command | Does |
|---|---|
| `make synth` | synthesis of both levels |
| `make` | the hand-off views of the block (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make place` | tile and top through placement, with scan and cloning |
| `make route` | tile and top through detailed routing |
| `make signoff` | every level from RTL to GDS with ECOs and the error flag clear, the sign-off command on `idr_tile` and `idr_top_eco` with `--record`, the view checks, the block power at TT, the scan shift simulation and the project checks, all on one layout (`make signoff-top` still signs off release 1.1's top) |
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
1.1's top and on the ECO level with the patched copies, both sets of planted
faults, the flow of both levels through routing and their ECO stages, the
error flag clear's ECO stage and views, equivalence of the three final
netlists, the early checks of all three levels and the project's checks. The
whole sign-off runs, power and the view checks stay in `make signoff`.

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
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level stages, driven by make |
| `tools/` | tool commands, synthesis script and equivalence job |
| `scripts/` | project checks and the integration run |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models, release |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
| `tests/faults/` | planted RTL faults, each of which a bench run must fail (`make faults`, and the sign-off `faults` check), and in `tests/faults/eco/` those of the clear |
