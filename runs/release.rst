=================
Release sign-off
=================

1. Releases 1.2.1 and 1.3.1
===========================

``make -j2 signoff signoff-release12`` was run as one make call on a clean
checkout of commit ``1beb2c2``, with an empty home folder and the installed
tools. It built both levels of both grades from RTL to GDS, ECOs included,
ran the sign-off command whole with ``--record`` on ``idr_tile``,
``idr_tile_1450``, ``idr_top_eco`` and ``idr_top_1450`` in that order (one at
a time, under the lock), the view checks and idle power of both grades,
block power at TT, and the project checks, route checks, reset checks, scan
shift simulations, equivalence and planted faults of both grades, and
compared the 1.35 GHz product with ``runs/release121.sha1``. Every step
passed, and make ended with status 0 after 250 minutes (peak resident 13 GB
for one process). ``make faults`` and ``make model model-selftest``, which
read no layout, ran in a second clean checkout of the same commit (21
minutes): 17 of 17 faults caught, the three model runs passed, and all ten
planted model faults were stopped.

The run's final DEF, netlist and GDS of all four levels equal those of the
working build of commit ``55ee0b1`` file for file (``sha1sum``; for the
product, ``make release12-check``), and the four ``report.json`` files
differ from that build's only in run times, folder names, the order of the
``faults`` items and the count of locked files that the ``lock`` check found
(9 against 5, none missing or changed). ``runs/signoff.csv`` was rewritten by
``--record`` with the same content.

Sign-off command::

  SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idr_tile_1450: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS idr_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS idr_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, record

Timing figures of ``report.json`` (setup at SS / hold at FF, func)::

  idr_tile       +25.2 / +10.1 ps   skew 14.8 ps   IR 0.358%
  idr_top_eco    +28.8 / +13.2 ps   skew 46.0 ps   IR 1.993%
  idr_tile_1450  +24.9 / +10.7 ps   skew 15.8 ps   IR 0.380%
  idr_top_1450   +13.6 /  +7.4 ps   skew 48.1 ps   IR 2.193%

Project checks (``build/checks/``, ``build/checks_1450/``)::

  1.35 GHz  floorplan_tile, floorplan_top, stage_fill 627.2, latency 17,
            slvt_share 18.43, clone_fanout 24, flat_timing +16.4 / +10.4,
            clock_flat 92.5/435.5, ir_sum 2.351, bumps, untimed_arcs:
            checks: 11 passed, 0 failed
  1.45 GHz  floorplan_tile, floorplan_top, stage_fill 580.8, latency 17,
            slvt_share 16.86, clone_fanout 24, flat_timing +2.1 / +7.6,
            clock_flat 103.0/444.4, ir_sum 2.574, bumps, untimed_arcs:
            checks: 11 passed, 0 failed

Views and power at TT (``build/views_checks/summary.txt``,
``build/views_checks_1450/summary.txt``)::

  1.35 GHz  lef_tile, lef_top PASS; liberty_tile 0.46, shift 0.46 (1.5);
            liberty_top 1.43, shift 1.61 (3.0); power, power_idle PASS
            tt total 168.987 mW (2001 mW/mm2), idle 31.055 mW
  1.45 GHz  lef_tile, lef_top PASS; liberty_tile 0.44, shift 0.44 (1.5);
            liberty_top 1.18, shift 1.25 (3.0); power, power_idle PASS
            tt total 182.733 mW (2164 mW/mm2), idle 33.936 mW

Route, reset, scan, equivalence, faults and release 1.2.1, in the same run::

  CHECK route_check PASS 0 0          (four times, both levels of each grade)
  RESET CHECK PASS                    (both grades, patched RTL)
  SCAN PASS 4 chains, 4974 flip-flops, 1372 shift cycles
  SCAN PASS 40 chains, 62345 flip-flops, 2948 shift cycles
  SCAN PASS 4 chains, 4973 flip-flops, 1372 shift cycles
  SCAN PASS 40 chains, 62337 flip-flops, 2948 shift cycles
  equivalence: verdict equivalent, exit 0 (product top; grade tile and top)
  make eco-faults: 8 caught, clear_before_restart listed miss
  make faults-1450: 17 of 17 caught
  release12: 6 files equal to the checksums of release 1.2.1

2. Release 1.3
==============

``make signoff`` was run on a clean checkout of commit ``1b365b9`` (release
1.3, the grade's tile at 68%), with an empty home folder and the installed
tools, as ``make -j2 signoff``, beside a CI trial of the same commit. It
built both levels of the 1.45 GHz grade from RTL to GDS, with their ECO
stages, ran the sign-off command whole on ``idr_tile_1450`` and
``idr_top_1450`` with ``--record``, checked the grade's hand-off views and
computed its idle power beside them, and then ran the grade's project
checks, its power on the workload at TT, the route check, the reset check,
the scan shift simulation, equivalence, release 1.1's planted faults on the
patched copy and release 1.2's rebuild. Every step passed, and make ended
with status 0 after 144 minutes. The final DEF of both grade levels equals
that of the working build of run 21 (runs record *1.45 GHz grade, closure of
the top*), whose ``electrical``, ``slack`` and ``clocks`` checks had passed
with ``--only`` before the run was started.

Tile::

  PASS  equiv        5 of 5 items passed, 309 s
  PASS  electrical   13 of 13 items passed, 434 s
  PASS  slack        30 of 30 items passed, 434 s
  PASS  clocks       10 of 10 items passed, 915 s
  PASS  ir           2 of 2 items passed, 1196 s
  PASS  drc          3 of 3 items passed, 1225 s
  PASS  mutants      2 of 2 items passed, 1274 s
  SIGNOFF PASS idr_tile_1450: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 381 s
  PASS  electrical   13 of 13 items passed, 1190 s
  PASS  slack        36 of 36 items passed, 1194 s
  PASS  ir           2 of 2 items passed, 2480 s
  PASS  clocks       10 of 10 items passed, 3757 s
  PASS  mutants      2 of 2 items passed, 4784 s
  PASS  drc          3 of 3 items passed, 4958 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       24 of 24 items passed, 780 s
  SIGNOFF PASS idr_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, record

The electrical items at SS of both levels (``report.json``)::

  idr_tile_1450  slew/func/SS         0 pins over; worst rebuffer230/A 0.2412 ns (at most 0.32)
  idr_tile_1450  capacitance/func/SS  0 pins over; worst _24492_/Y 4.091 fF (at most 23.04)
  idr_top_1450   slew/func/SS         0 pins over; worst _088627_/Y 0.2881 ns (at most 0.32)
  idr_top_1450   capacitance/func/SS  0 pins over; worst remap24896/Y 7.206 fF (at most 23.04)

Project checks of the grade (``build/checks_1450/``)::

  CHECK floorplan_tile PASS 0 0
  CHECK floorplan_top PASS 0 0
  CHECK stage_fill PASS 580.8 482.8
  CHECK latency PASS 17 21
  CHECK slvt_share PASS 17.45 28
  CHECK clone_fanout PASS 24 24
  CHECK flat_timing PASS 2.7 0
  CHECK clock_flat PASS 102.1/455.5 120/650
  CHECK ir_sum PASS 2.624 3
  CHECK bumps PASS 0 0
  CHECK untimed_arcs PASS 0 0
  checks: 11 passed, 0 failed

The floorplan check's utilization rules::

  ok    placed utilization 71.2% of 4974 um2 core (65% to 74%)
  ok    utilization settings found: 1
  ok    flow/idr_tile_1450/floorplan.tcl sets utilization 68.0% (68%)

Views and power at TT (``build/views_checks_1450/summary.txt``)::

  CHECK lef_tile PASS 0 0
  CHECK lef_top PASS 0 0
  CHECK liberty_tile PASS 0.43 1.5
  CHECK liberty_tile_shift PASS 0.43 1.5
  CHECK liberty_top PASS 1.78 3.0
  CHECK liberty_top_shift PASS 1.81 3.0
  CHECK power PASS 0.084435 none
  CHECK power_idle PASS 0.084435 none
  tt  total          internal   127.773  switching    51.172  leakage   2.852  total   181.797 mW    2153 mW/mm2
  idle  tt  total          internal    23.718  switching     7.917  leakage   3.051  total    34.685 mW     411 mW/mm2

Route, reset, scan, equivalence, faults and release 1.2, in the same run::

  CHECK route_check PASS 0 0
  CHECK route_check PASS 0 0
  RESET CHECK PASS
  SCAN PASS 4 chains, 4973 flip-flops, 1372 shift cycles
  SCAN PASS 40 chains, 61745 flip-flops, 2874 shift cycles
  release12: 6 files equal to the checksums of commit 656838d

``make faults-1450`` caught all 16 of release 1.1's planted faults on the
patched copy, each by its named run, and ``make equiv-1450`` proved both
final netlists equal to their RTL (verdict equivalent, exit 0, at both
levels).

Power on the workload at SS and FF, computed after the run in the same
build with ``make views-power-1450 POWER_CORNERS='ss ff'
VIEWS_1450_OUT=build/views_power_corners_1450``, from the same activity as
the TT run::

  ss  total          internal   114.603  switching    39.681  leakage   7.408  total   161.692 mW    1915 mW/mm2
  ff  total          internal   154.361  switching    66.058  leakage   2.563  total   222.982 mW    2641 mW/mm2
  CHECK power PASS 0.084435 none

2.1 Earlier build of commit ``c9bebb4`` (not declared)
------------------------------------------------------

``make signoff`` was run on a clean checkout of commit ``c9bebb4`` (release
1.3's first build, with the tile at release 1.2's outline), with an empty home folder and the installed tools, as ``make -j2
signoff``. It built both levels of the 1.45 GHz grade from RTL to GDS, with
their ECO stages, ran the sign-off command whole on ``idr_tile_1450`` and
``idr_top_1450`` with ``--record``, checked the grade's hand-off views and
computed its idle power beside them, and then ran the grade's project
checks, its power on the workload at TT and release 1.2's rebuild. The
project checks failed on the floorplan check of the grade's tile, so make
stopped the rest of ``signoff-checks-1450``; the route check, reset check,
scan shift simulation, equivalence and planted faults were run right after
in the same build with ``make -k``, and ``make release12-check`` too.
The layouts of both grade levels equal those of the working build of run 10
(runs record *1.45 GHz grade, closure of the top*): the tile's route at
+15.4 ps of setup, the top's ECO stage at +7.7 ps of setup at SS and
+11.1 ps of hold at FF.

Tile::

  PASS  slack        30 of 30 items passed, 267 s
  PASS  equiv        5 of 5 items passed, 568 s
  PASS  clocks       10 of 10 items passed, 758 s
  PASS  ir           2 of 2 items passed, 817 s
  PASS  drc          3 of 3 items passed, 867 s
  PASS  mutants      2 of 2 items passed, 898 s
  SIGNOFF PASS idr_tile_1450: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 320 s
  PASS  slack        36 of 36 items passed, 923 s
  PASS  ir           2 of 2 items passed, 1561 s
  PASS  clocks       10 of 10 items passed, 2381 s
  PASS  mutants      2 of 2 items passed, 3353 s
  PASS  drc          3 of 3 items passed, 3428 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       24 of 24 items passed, 526 s
  SIGNOFF PASS idr_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, record

Project checks of the grade (``build/checks_1450/``)::

  CHECK floorplan_tile FAIL 1 0
  CHECK floorplan_top PASS 0 0
  CHECK stage_fill PASS 583.6 482.8
  CHECK latency PASS 17 21
  CHECK slvt_share PASS 17.34 28
  CHECK clone_fanout PASS 24 24
  CHECK flat_timing PASS 1.4 0
  CHECK clock_flat PASS 88.2/440.7 120/650
  CHECK ir_sum PASS 2.487 3
  CHECK bumps PASS 0 0
  CHECK untimed_arcs PASS 0 0

The floorplan check's failing rule::

  ok    placed utilization 72.2% of 4897 um2 core (65% to 74%)
  FAIL  utilization settings found: 0

Views and idle power (``build/views_checks_1450/``)::

  CHECK lef_tile PASS 0 0
  CHECK lef_top PASS 0 0
  CHECK liberty_tile PASS 0.44 1.5
  CHECK liberty_tile_shift PASS 0.44 1.5
  CHECK liberty_top PASS 1.25 3.0
  CHECK liberty_top_shift PASS 1.39 3.0
  CHECK power_idle PASS 0.084435 none
  tt  total          internal    24.124  switching     7.993  leakage   3.027  total    35.144 mW     416 mW/mm2

Power at TT on the workload, which was running when make stopped and ended
11 minutes later in the same run::

  CHECK power PASS 0.084435 none
  tt  total          internal   127.990  switching    50.156  leakage   2.834  total   180.980 mW    2143 mW/mm2

After the run, in the same build::

  CHECK route_check PASS 0 0
  CHECK route_check PASS 0 0
  RESET CHECK PASS
  SCAN PASS 4 chains, 4973 flip-flops, 1372 shift cycles
  SCAN PASS 40 chains, 61745 flip-flops, 2874 shift cycles
  release12: 6 files equal to the checksums of commit 656838d

``make faults-1450`` caught all 16 of release 1.1's planted faults on the
patched copy, each by its named run.

``make equiv-1450`` proved both final netlists equal to their RTL (verdict
equivalent, exit 0, at both levels).

Power on the workload at SS and FF, computed later in the same build with
``make views-power-1450 POWER_CORNERS='ss ff'
VIEWS_1450_OUT=build/views_power_corners_1450`` (30 minutes), from the same
activity as the TT run::

  ss  total          internal   114.435  switching    38.854  leakage   7.301  total   160.590 mW    1902 mW/mm2
  ff  total          internal   154.572  switching    64.840  leakage   2.552  total   221.964 mW    2629 mW/mm2
  CHECK power PASS 0.084435 none

3. Release 1.2
==============

``make signoff`` was run once on a clean checkout of commit ``656838d``
(release 1.2), with an empty home folder and the installed tools, as ``make
-j2 signoff``. It rebuilt both levels of release 1.1 from RTL to GDS, copied
release 1.1's final top to ``build/idr_top_eco/start``, applied the ``eco/``
patches to copies of the RTL and bench and synthesized the patched RTL, ran
the ECO stage, and ran the sign-off command whole on ``idr_tile`` and
``idr_top_eco`` with ``--record``. Beside that it checked the hand-off views
and computed the idle power, and then it computed the block's power on the
workload at TT and ran the project's checks, the route check, the reset
check on the patched RTL, the scan shift simulation, ``make eco-equiv`` and
``make eco-faults``. It took 101 minutes. The rebuilt release 1.1 layouts
are those of release 1.1's run (the top's ECO again at +8.2 ps of hold at FF
and +32.1 ps of setup at SS), and the ECO stage gave the figures of its
trial (runs record *Error flag clear as an ECO*).

ECO stage::

  eco: setup at ss, setup 30.7 ps, hold 16.8 ps, 32 new paths, worst 148.0 ps
  eco: hold at ff, setup 217.9 ps, hold 8.2 ps, 32 new paths, worst 56.2 ps
  eco: check at ss, setup 30.7 ps, hold 16.8 ps, 32 new paths, worst 148.0 ps
  cells added 72, nets rerouted 192, router violations 0

Tile::

  PASS  lvs          7 of 7 items passed, 72 s
  PASS  equiv        5 of 5 items passed, 192 s
  PASS  slack        30 of 30 items passed, 255 s
  PASS  ir           2 of 2 items passed, 836 s
  PASS  drc          3 of 3 items passed, 901 s
  PASS  mutants      2 of 2 items passed, 942 s
  SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top after the ECO::

  PASS  frozen       5 of 5 items passed, 370 s
  PASS  equiv        6 of 6 items passed, 484 s
  PASS  rtl          6 of 6 items passed, 486 s
  PASS  lvs          7 of 7 items passed, 650 s
  PASS  slack        36 of 36 items passed, 753 s
  PASS  power        3 of 3 items passed, 1969 s
  PASS  ir           2 of 2 items passed, 2277 s
  PASS  clocks       10 of 10 items passed, 2398 s
  PASS  mutants      2 of 2 items passed, 3618 s
  PASS  drc          3 of 3 items passed, 3817 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 276 s
  figures: cells_added=72 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=200
  SIGNOFF PASS idr_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Views, power and project checks (``build/views_checks/summary.txt`` and the
run's log)::

  CHECK lef_tile PASS 0 0
  CHECK lef_top PASS 0 0
  CHECK liberty_tile PASS 0.45 1.5
  CHECK liberty_tile_shift PASS 0.45 1.5
  CHECK liberty_top PASS 1.69 3.0
  CHECK liberty_top_shift PASS 1.82 3.0
  CHECK idle_activity PASS 100.00 99.0
  CHECK power_idle PASS 0.084435 none
  CHECK power PASS 0.084435 none
  tt  total          internal   116.314  switching    46.164  leakage   2.571  total   165.048 mW
  idle  tt  total    internal    21.064  switching     7.108  leakage   2.693  total    30.866 mW
  CHECK floorplan_tile PASS 0 0
  CHECK floorplan_top PASS 0 0
  CHECK stage_fill PASS 627.2 518
  CHECK latency PASS 17 21
  CHECK slvt_share PASS 16.95 28
  CHECK clone_fanout PASS 24 24
  CHECK flat_timing PASS 7.2 0
  CHECK clock_flat PASS 70.8/429.3 120/650
  CHECK ir_sum PASS 2.314 3
  CHECK bumps PASS 0 0
  CHECK bumps PASS 0 0
  CHECK untimed_arcs PASS 0 0
  checks: 11 passed, 0 failed
  CHECK route_check PASS 0 0
  CHECK route_check PASS 0 0
  RESET CHECK PASS
  SCAN PASS 40 chains, 61753 flip-flops, 2874 shift cycles
  Verdict: EQUIVALENT (exit 0)
  fault clear_before_restart   missed by restart   listed miss

The bump check runs once for each of the two top configurations. The SLVT
check reads the placed top before the ECO, which adds only RVT cells.

Two earlier attempts of the same run from commits ``6fc0a1c`` and
``e187fbf`` were stopped: the first at the idle power, whose split by part
failed on the ECO's buffers (``error_clear_*``, a name of no known cause),
and the second after two minutes, when the IR sum, tried on the trial's
sign-off run, found a level's run by the report's top module, which the
ECO's level shares with release 1.1's top. Both scripts were mended and the
run started again from a clean checkout.

4. Release 1.1
==============

``make signoff`` was run once on a clean checkout of commit ``15edb48``
(release 1.1), with an empty home folder and the installed tools, as ``make
-j2 signoff``. It built both levels from RTL to GDS, ran the sign-off
command whole on each level with ``--record``, checked the hand-off views
and computed the idle power beside the top's run, and then computed the
block's power on the workload at TT and ran the project's checks, the route
check, the reset check and the scan shift simulation. It took 94 minutes.
The tile's layout and figures are those of release 1.0.1, since its RTL and
flow did not change. The top's layout is the same as that of the last
development run of the same flow (95,233 cells in the flow's count, ECO hold
+8.2 ps at FF and setup +32.1 ps at SS).

Tile::

  PASS  lvs          7 of 7 items passed, 72 s
  PASS  slack        30 of 30 items passed, 266 s
  PASS  equiv        5 of 5 items passed, 552 s
  PASS  clocks       10 of 10 items passed, 654 s
  PASS  ir           2 of 2 items passed, 712 s
  PASS  drc          3 of 3 items passed, 847 s
  PASS  mutants      2 of 2 items passed, 875 s
  SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top::

  PASS  equiv        6 of 6 items passed, 258 s
  PASS  lvs          7 of 7 items passed, 428 s
  PASS  electrical   13 of 13 items passed, 639 s
  PASS  slack        36 of 36 items passed, 643 s
  PASS  power        3 of 3 items passed, 1649 s
  PASS  ir           2 of 2 items passed, 1930 s
  PASS  clocks       10 of 10 items passed, 2230 s
  PASS  mutants      2 of 2 items passed, 3316 s
  PASS  drc          3 of 3 items passed, 3426 s
  PASS  faults       16 of 16 items passed, 400 s
  SIGNOFF PASS idr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Views, power and project checks (``build/views_checks/summary.txt`` and the
run's log)::

  CHECK lef_tile PASS 0 0
  CHECK lef_top PASS 0 0
  CHECK liberty_tile PASS 0.45 1.5
  CHECK liberty_tile_shift PASS 0.45 1.5
  CHECK liberty_top PASS 1.69 3.0
  CHECK liberty_top_shift PASS 1.82 3.0
  CHECK idle_activity PASS 100.00 99.0
  CHECK power_idle PASS 0.084435 none
  CHECK power PASS 0.084435 none
  tt  total          internal   116.312  switching    46.149  leakage   2.571  total   165.032 mW
  idle  tt  total    internal    21.064  switching     7.107  leakage   2.693  total    30.865 mW
  CHECK floorplan_tile PASS 0 0
  CHECK floorplan_top PASS 0 0
  CHECK stage_fill PASS 627.2 518
  CHECK latency PASS 17 21
  CHECK slvt_share PASS 16.95 28
  CHECK clone_fanout PASS 24 24
  CHECK flat_timing PASS 7.7 0
  CHECK clock_flat PASS 70.8/429.3 120/650
  CHECK ir_sum PASS 2.314 3
  CHECK bumps PASS 0 0
  CHECK untimed_arcs PASS 0 0
  checks: 11 passed, 0 failed
  CHECK route_check PASS 0 0
  CHECK route_check PASS 0 0
  SCAN PASS 40 chains, 61753 flip-flops, 2874 shift cycles
  reset-check: pass

After the run, ``make check-clock-flat`` with the per-SRAM listing of commit
``f2852b2`` and ``make report-added-cells`` were run on the same build, and
the flat clock check on the release 1.0.1 build. They gave the SRAM clock
arrivals of the runs record *SRAM clock gates* and the cell counts of the
runs record *Top cells added beyond synthesis*.

5. Release 1.0.1
================

5.1 Run
-------

``make signoff`` was run once on a clean checkout of commit ``ec6ea07``
(release 1.0.1), with an empty home folder and the installed tools, as
``make -j2 signoff``. It built both levels from RTL to GDS, ran the sign-off
command whole on each level with ``--record``, checked the hand-off views
beside the top's run, and then computed the block's power at TT and ran the
project's checks, the route check, the reset check and the scan shift
simulation. The tile's run took 878 s and the top's about 3,700 s at four threads.
The layout is identical to that of the run on commit ``709dc37`` before it
(the same DEF and netlist of each level, by checksum), which differed only
in the testbench and the make targets.

5.2 Tile
--------

::

  PASS  lvs          7 of 7 items passed, 65 s
  PASS  slack        30 of 30 items passed, 301 s
  PASS  equiv        5 of 5 items passed, 486 s
  PASS  ir           2 of 2 items passed, 539 s
  PASS  clocks       10 of 10 items passed, 551 s
  PASS  drc          3 of 3 items passed, 848 s
  PASS  mutants      2 of 2 items passed, 878 s
  SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

5.3 Top
-------

::

  PASS  equiv        6 of 6 items passed, 116 s
  PASS  lvs          7 of 7 items passed, 438 s
  PASS  slack        36 of 36 items passed, 863 s
  PASS  ir           2 of 2 items passed, 1262 s
  PASS  clocks       10 of 10 items passed, 2457 s
  PASS  mutants      2 of 2 items passed, 3311 s
  PASS  drc          3 of 3 items passed, 3410 s
  PASS  faults       12 of 12 items passed, 294 s
  SIGNOFF PASS idr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

5.4 Views, power and project checks
-----------------------------------

::

  CHECK lef_tile PASS 0 0
  CHECK lef_top PASS 0 0
  CHECK liberty_tile PASS 0.45 1.5
  CHECK liberty_tile_shift PASS 0.45 1.5
  CHECK liberty_top PASS 1.71 3.0
  CHECK liberty_top_shift PASS 1.84 3.0
  CHECK floorplan_tile PASS 0 0
  CHECK floorplan_top PASS 0 0
  CHECK stage_fill PASS 627.2 518
  CHECK latency PASS 17 21
  CHECK slvt_share PASS 13.56 28
  CHECK clone_fanout PASS 24 24
  CHECK flat_timing PASS 8.3 0
  CHECK clock_flat PASS 71.7/421.1 120/650
  CHECK ir_sum PASS 2.318 3
  CHECK bumps PASS 0 0
  CHECK untimed_arcs PASS 0 0
  checks: 11 passed, 0 failed
  CHECK route_check PASS 0 0
  CHECK route_check PASS 0 0
  reset-check: pass
  SCAN PASS 4 chains, 4974 flip-flops, 1372 shift cycles
  SCAN PASS 40 chains, 61737 flip-flops, 2872 shift cycles
  CHECK power PASS 0.084435 none
    tt  total          internal   136.503  switching    46.298  leakage   2.558  total   185.359 mW    2195 mW/mm2
    tt  level top     102698 internal    23.955  switching    14.025  leakage   0.332  total    38.312 mW
    tt  level sram        16 internal    58.117  switching     0.000  leakage   2.062  total    60.179 mW
    tt  level tiles   177904 internal    54.450  switching    32.275  leakage   0.171  total    86.895 mW

5.5 Afterwards on the same build
--------------------------------

The power at SS and FF was computed after the run from its build, by
``make views-power POWER_CORNERS=ss`` and ``POWER_CORNERS=ff`` each with a
folder of its own, and ``make views-selftest`` checked the view checks on
planted bad views of this layout (5 passed, 0 failed, each planted view
failing its check). The power figures are in the runs record *Block power*
and in the integration notes.

6. Release 1.0 run
==================

6.1 Run
-------

``make signoff`` was run once on a clean checkout of commit
``fdfd82d``, with an empty home folder and the installed tools. It built
both levels from RTL to GDS, ran the sign-off command whole on each level
with ``--record``, and then the project's checks. The tile's run took
837 s and the top's 3346 s at four threads.

6.2 Tile
--------

::

  PASS  lvs          7 of 7 items passed, 56 s
  PASS  equiv        5 of 5 items passed, 84 s
  PASS  slack        30 of 30 items passed, 420 s
  PASS  ir           2 of 2 items passed, 568 s
  PASS  clocks       10 of 10 items passed, 644 s
  PASS  drc          3 of 3 items passed, 778 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

6.3 Top
-------

::

  PASS  equiv        6 of 6 items passed, 342 s
  PASS  lvs          7 of 7 items passed, 385 s
  PASS  slack        36 of 36 items passed, 816 s
  PASS  ir           2 of 2 items passed, 2067 s
  PASS  clocks       10 of 10 items passed, 2317 s
  PASS  drc          3 of 3 items passed, 3346 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS idr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

6.4 Project checks
------------------

::

  CHECK floorplan_tile PASS 0 0
  CHECK route_check PASS 0 0
  CHECK route_check PASS 0 0
  CHECK floorplan_top PASS 0 0
  CHECK stage_fill PASS 613.7 518
  CHECK latency PASS 17 21
  CHECK slvt_share PASS 13.27 28
  CHECK clone_fanout PASS 24 24
  CHECK flat_timing PASS 2.9 0
  CHECK clock_flat PASS 68.6/417.9 120/650
  CHECK scan_shift PASS 40 40
  CHECK ir_sum PASS 2.471 3
  CHECK bumps PASS 0 0
  CHECK untimed_arcs PASS 0 0
  checks: 12 passed, 0 failed

6.5 Earlier run
---------------

The run before it, on commit ``5b411c5`` with five rows of cuts in the top's
supply stacks, gave SIGNOFF PASS for the tile and SIGNOFF FAIL for the top on
static drop alone (``VSS`` 2.039% against 2%), with every project check
passing. That run is described in the runs record *2:1 outline and closure
runs*, section 5.
