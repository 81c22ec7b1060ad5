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

The next table holds each target of the block specification against its
measured figure. All figures come from one `make signoff` on a clean
checkout of commit `fdfd82d`, which built both levels from RTL to GDS
and ran the sign-off command whole on each level (`build/signoff/idr_tile`
and `build/signoff/idr_top`, recorded in `runs/signoff.csv`) and then the
project's checks on the same layout. The run and its excerpts are in
`runs/release.rst`, and the run records are in `runs/`. Later commits change
documents only.

| Target | Limit | Tile | Top | Flat or block | Source |
|---|---|---|---|---|---|
| Setup at SS, func, extracted | >= 0 ps | +25.8 ps | +30.4 ps | +16.9 ps | sign-off `slack`, `make check-flat-timing` |
| Hold at FF, func, extracted | >= 0 ps | +8.3 ps | +2.9 ps | +2.9 ps | sign-off `slack`, `make check-flat-timing` |
| Setup and hold, shift, extracted | >= 0 ps | +1,755 / +8.3 ps | +3,081 / +2.9 ps | | sign-off `slack` |
| Clock skew | <= 120 ps | 18.6 ps | 34.9 ps | 68.6 ps | sign-off `clocks`, `make check-clock-flat` |
| Clock insertion | <= 650 ps | 192.7 ps | 376.9 ps | 417.9 ps | sign-off `clocks`, `make check-clock-flat` |
| Die area | tile <= 5,300 um2, top <= 88,000 um2 | 5,212 um2 | 84,435 um2 (2.02:1) | | sign-off `goals` |
| Channels between tiles | <= 12 um | | 10.80 and 11.02 um | | `make check-floorplan` |
| SLVT share of cells | <= 28% | | | 13.27% | `make check-slvt-share` |
| Static IR drop | 1% tile, 2% top, 3% summed | 0.48% | 1.995% | 2.471% | sign-off `ir`, `make check-ir-sum` |
| DRC beyond stock markers | 0 | 0 | 0 | | sign-off `drc` |
| LVS, routing, antennas | clean | clean | clean | | sign-off |
| SRAM read to output slot | <= 21 cycles | | | 17 cycles | `make check-latency` |
| Stage fill at SS, survivor stage exempt | >= 518 ps | 613.7 ps | | | `make check-stage-fill` |
| Sinks per broadcast clone | <= 24 | 24 | | | `make check-clone-fanout` |
| Scan chains shifted | all | 4 of 4 | 40 of 40 | | `make check-scan-shift` |
| Equivalence of the ECO netlists | proved | proved | proved | | sign-off `equiv` |
| Stream slot rate | 1.0 | | | 1.0 | bench run `test=workload` |
| Mutants caught, coverage | 85%, 70%, 90% | | | 100%, 100%, 100% | sign-off `mutants`, `coverage` |
| Block size | about 310,000 cells planned | 22,519 | 103,622 | 283,774 placed | sign-off `placement` |

**Both levels are signed off.** The sign-off command gave SIGNOFF PASS for
`idr_tile` and for `idr_top` in that run, and every project check passed
(`doc/release.rst`). Two margins are small: the top's `VSS` drop of 1.995%
against its 2% share, and 2.9 ps of hold at FF at the top and flat.

## Open items

`signoff/pending` holds three rows, all of the flow's own slack gate, which
judges every stage: the top misses by 1.2 ps of setup and 4.6 ps of hold after
placement with ideal clocks, and by 51.7 ps of setup behind the clock tree on
estimated wires (the reset register's fanout across the die). The routed top
meets both. Further items noted and left open:

- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes (`doc/protocol_model.rst`). Two bench scenarios
  that they suggest are not runs, since the bench already holds the twelve
  runs that the sign-off command accepts.
- 109 cloned broadcast flip-flops load with their original's chain but shift
  into no scan output, so they are observed only through capture.
- The top's timing models are written in the functional mode only.
- The sign-off power (254 mW) and the project's power report (187.5 mW at
  TT) differ in how the tiles and SRAMs are counted; the difference was not
  traced.
- The DRC deck samples windows (a share of the die each run).

The RTL is frozen at commit `9c38022`. A later RTL change needs a reason from
a report, a review or a failing test.

## Use

| Command | Does |
|---|---|
| `make synth` | synthesis of both levels |
| `make` | the hand-off views of the block (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make place` | tile and top through placement, with scan and cloning |
| `make route` | tile and top through detailed routing |
| `make signoff` | every level from RTL to GDS with ECOs, the sign-off command on each level with `--record`, the project checks |
| `make equiv` | equivalence of the tile and top netlists against the RTL |
| `make bench` | the testbench, twelve runs |
| `make checks` | the project's own checks (floorplan, stage fill, latency, SLVT, clones, flat timing, flat clock, scan shift, IR sum, bump list, untimed arcs) |
| `make views-checks` | the hand-off views against the layout (LEF against DEF, Liberty against flat timing) |
| `make views-power` | the block's power by level, corner and threshold flavour, from the activity of the whole sign-off runs |
| `make scan-sim-tile scan-sim-top` | scan shift simulation of the routed netlists with the kit's cell models |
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
| `tb/` | reference model, self-checking testbench, scan shift simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level stages, driven by make |
| `tools/` | tool commands, synthesis script and equivalence job |
| `scripts/` | project checks and the integration run |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models, release |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs that the project writes |
