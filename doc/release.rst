===================================================================
Indigobird-DR releases 1.3.1, 1.2.1, 1.3, 1.2, 1.1, 1.0.1 and 1.0
===================================================================

1. Releases 1.2.1 and 1.3.1
===========================

Releases 1.2.1 (1.35 GHz, period 740.7 ps) and 1.3.1 (1.45 GHz, period
689.7 ps) change both speed grades of Indigobird-DR in the same two ways,
with the outline, pins, pin order, ports and bump assumption of releases 1.2
and 1.3.

- A bank is free for the store decision in the cycle of its last read, and
  each receiver writes the SRAM one cycle after its decision from a gated
  write register, so that write never meets the read (*Indigobird-DR
  track-duplicate merger*, section 3.6, rule 1). An aligned train of events
  at own plus band candidates with one band candidate an event dropped every
  second event before, and the bench's run ``test=spacing`` now holds that
  train, which must stream at slot rate 1.0 without a drop (*Indigobird-DR
  design review*, DR-26).
- ``scan_en`` is data in the shift mode, timed at 5 ns against its input
  budgets (20% of the period at the top, 60% at the tile) at SS and FF, and
  the shift models carry its arcs (DR-27).

Both levels of both grades are laid out again. The 1.35 GHz product's tile
is release 1.2's tile flow at its outline of 57.456 x 90.72 um, and its top
(level ``idr_top_eco``) is the patched RTL copy synthesized at 740.7 ps and
laid out from the start with the grade's stage scripts, in place of release
1.1's routed top with the error flag clear as an ECO, which could not take
the changed RTL. The grade's ECO stage aims for 12 ps of setup at SS and
gives the cells of short feeder words, and the clock gates of the SRAMs that
launch them, their SLVT twins, so that flat timing meets (runs record *Bank
turnaround and scan enable timing*, runs 22 to 28).

Every figure of these releases comes from one ``make -j2 signoff
signoff-release12`` on a clean checkout of commit ``1beb2c2``, with an empty
home folder and the installed tools (the later commits change documents and
records only). It built both levels of both grades from RTL to GDS, ECOs
included, ran the sign-off command whole on all four levels with
``--record``, ran the view checks, power and project checks of both grades
on the same layouts, and compared the 1.35 GHz product's final DEF, netlist
and GDS with release 1.2.1's checksums (``runs/release121.sha1``): all six
were equal. Make ended with status 0 after 250 minutes (runs record
*Release sign-off*, section 1). The results per level are given in the next
table.

============== ============================================================
Level          Result of the sign-off command
============== ============================================================
idr_tile       ``SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top_eco    ``SIGNOFF PASS idr_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record``
idr_tile_1450  ``SIGNOFF PASS idr_tile_1450: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top_1450   ``SIGNOFF PASS idr_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, record``
============== ============================================================

The project's own checks on the same layouts, in the same run, gave the
results in the next table. ``make faults`` and the bank protocol models,
which read no layout, ran in a second clean checkout of the same commit.

================================= =============================================
Check                             Result
================================= =============================================
Project checks, 1.35 GHz          11 of 11 passed (floorplan of tile and
                                  top, stage fill, latency, SLVT, clones,
                                  flat timing +16.4 ps
                                  setup and +10.4 ps hold, flat clock, IR sum
                                  2.351%, bumps, untimed arcs)
Project checks, 1.45 GHz          11 of 11 passed, the floorplan check among
                                  them (flat timing +2.1 ps setup and +7.6 ps
                                  hold, IR sum 2.574% (VSS; VDD 2.328%))
View checks, both grades          six of six PASS each (Liberty worst 0.46
                                  and 0.44 ps tile, 1.43 and 1.18 ps
                                  top, 1.61 and 1.25 ps top shift)
Route check, both grades          PASS at both levels of each grade
Reset check, both grades          pass (four-state, patched RTL)
Scan shift simulation             pass, 62,345 and 62,337 flip-flops
Equivalence of the final          proved at both levels of both grades
netlists
Planted faults                    17 of 17 on the RTL (``make faults``), 17 of
                                  17 moved onto the patched copy
                                  (``make faults-1450``), 8 of 9 of the clear
                                  (``make eco-faults``, the listed miss
                                  ``clear_before_restart``), and 25 of 25 in
                                  the sign-off ``faults`` check of each top
Bank protocol models              ``make model`` passes all three runs,
                                  ``make model-selftest`` stops all ten planted
                                  faults
================================= =============================================

1.1 Power against release 1.3
-----------------------------

The block's power at TT on the workload, with the activity of the whole
sign-off runs, and at idle is given in the next table beside releases 1.2
and 1.3 (``make views-power``, ``views-power-idle`` and their ``-1450``
forms, ``build/views_checks/`` and ``build/views_checks_1450/``). The energy
per candidate is the workload power over eight candidates a cycle. SRAM
figures rest on the macro's one set of tables and are estimates.

=================== ============ ============= ============ =============
Figure at TT        Release 1.2  Release 1.2.1 Release 1.3  Release 1.3.1
=================== ============ ============= ============ =============
Workload, block     165.05 mW    168.99 mW     181.80 mW    182.73 mW
Workload, top       37.92 mW     40.41 mW      41.54 mW     42.46 mW
Workload, SRAMs     40.20 mW     40.63 mW      42.97 mW     43.43 mW
Workload, tiles     86.94 mW     87.96 mW      97.31 mW     96.87 mW
Leakage             2.57 mW      2.62 mW       2.85 mW      2.83 mW
Energy per          15.3 pJ      15.6 pJ       15.7 pJ      15.8 pJ
candidate
Idle, block         30.87 mW     31.06 mW      34.69 mW     33.94 mW
=================== ============ ============= ============ =============

The bank turnaround's write registers and busy flags (592 flip-flops more
than before, and eight clock gates) and the new layouts add 3.9 mW on the workload in the
1.35 GHz product and 0.9 mW in the grade. SS and FF power were not computed
for these releases.

1.2 Open items
--------------

The README lists the open items of both grades. ``signoff/pending`` holds
six rows, all of the flow's own slack gate before the ECO stage, which the
ECO stages of both tops meet.

1.3 Building an earlier release
-------------------------------

Release 1.3 builds from its commit with ``git checkout 1b365b9`` and ``make
signoff``, which also rebuilds release 1.2 there and compares it with its
checksums. Release 1.2 builds from its commit with ``git checkout 656838d``
and ``make signoff``.

2. Release 1.3
==============

Release 1.3 of Indigobird-DR is a speed grade of release 1.2 at 1.45 GHz
(period 689.7 ps). It has release 1.2's function, outline, pins, pin order,
ports and bump assumption, so that the chip can take either grade, and it is
implemented again from synthesis at the shorter period (*Indigobird-DR
track-duplicate merger*, section 12).

- The grade's levels are ``idr_tile_1450`` (module ``idr_tile``, from
  ``rtl/``) and ``idr_top_1450`` (module ``idr_top``, from the patched copy
  that make builds for release 1.2), with their own constraints, stage
  scripts and sign-off configurations. The grade's top names the grade's
  tile views and its whole run.
- The levers, each from a report of an earlier run (runs records *1.45 GHz
  grade, closure of the top* and *Release 1.2 at 689.7 ps, first trial*):
  synthesis at the period, the tile's slew repair after its timing repair,
  one delay buffer at every tile's clock pin and three at tiles 3 and 7,
  SRAM clock targets 10 ps earlier, the reset register fed early from its
  tree path, and an ECO stage on the routed top that holds 9 ps of hold,
  sets the reset register's clock two buffers later and swaps the RVT cells
  of the link inputs short of 25 ps to LVT.
- At release 1.3's commit, ``make signoff`` also rebuilds release 1.2 and
  compares its final DEF, netlist and GDS at both levels with the checksums
  of a rebuild of commit ``656838d`` (runs record *Release 1.2 rebuild
  checksums*).

- The grade's tile is sized at the specification's 68% start (58.32 x
  90.72 um, 5,290.8 um2, under the locked 5,300 um2), and the top's centre
  channel gives up the difference (9.29 um instead of 11.02 um) inside
  release 1.2's top outline, with its pins and pin order.
- Every net of both routed grade levels is repaired for slew and load in
  their ECO stages where it passes 90% of its limit, with the case analysis
  of ``scan_en`` lifted, and the flow's gate fails a routed level past 95%
  (*Indigobird-DR integration notes*, section 10.5).

Every figure of this release comes from one ``make signoff`` on a clean
checkout of commit ``1b365b9``, with the sign-off command 1.6d, unless it
says otherwise; the documents that state it are of later commits, which
change records, documents and ``signoff/pending`` only. The run built both
grade levels from RTL to GDS, ran the sign-off command whole on
``idr_tile_1450`` and ``idr_top_1450`` with ``--record``, checked the
grade's views, computed its power on the workload and at idle, ran the
project's checks on the grade, the route check, the reset check, the scan
shift simulation, equivalence and release 1.1's planted faults on the
patched copy, and rebuilt release 1.2 and compared it with its checksums.
It took 144 minutes at ``make -j2``, beside a CI trial of the same commit.
Its results per level are given in the next table.

============== ============================================================
Level          Result of the sign-off command
============== ============================================================
idr_tile_1450  ``SIGNOFF PASS idr_tile_1450: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top_1450   ``SIGNOFF PASS idr_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, record``
============== ============================================================

The same run gave the results in the next table for the project's own
checks. Excerpts of both sign-off reports are in the runs record *Release
sign-off*, and the figures in the README's target table and in
``runs/signoff.csv``.

================================= =============================================
Check                             Result
================================= =============================================
Project checks of the grade       11 of 11 passed, the floorplan check among
                                  them (the tile starts at 67.8% and places at
                                  71.2%)
View checks (LEF, Liberty of      six of six PASS (Liberty worst 0.43 ps tile,
both modes, both levels)          1.78 ps top, 1.81 ps top shift)
Block power at TT, workload       181.80 mW, all activity names found
Block power at TT, idle           34.69 mW, all activity names found
Route check, both levels          PASS at both levels
Reset check (four-state, patched  pass
RTL)
Scan shift simulation             pass, 4,973 and 61,745 flip-flops shifted
Equivalence of the final          proved at both levels (``make equiv-1450``)
netlists with the (patched) RTL
Release 1.1's planted faults on    16 of 16 caught (``make faults-1450``); the
the patched copy                  sign-off ``faults`` check of the top caught
                                  all 24 with the clear's 8
Release 1.2 at the head           six of six files equal to the checksums of
                                  ``656838d`` (``make release12-check``)
================================= =============================================

The layouts of the release run equal those of run 21 of the runs record
*1.45 GHz grade, closure of the top*, on which the sign-off command's
``electrical``, ``slack`` and ``clocks`` checks had passed with ``--only``
and the project's checks of the grade had passed before the run was
started. The tile's and the top's slack, clocks and electrical figures are
in the README's target table; the top's worst slew at SS is 288.1 ps
against 320 ps and the tile's 241.2 ps.

2.1 Power and energy against release 1.2
----------------------------------------

The grade's power at TT on the workload, with the activity of both whole
sign-off runs, and at idle is given in the next table beside release 1.2's
(``make views-power-1450`` and ``views-power-idle-1450``,
``build/views_checks_1450/power.rpt`` and ``power_idle.rpt``). The energy per
candidate is the workload power over eight candidates a cycle. The grade
has no power target; the SLVT ceiling holds its leakage.

=================== ================= =================
Figure at TT        Release 1.2       Release 1.3
=================== ================= =================
Workload, block     165.05 mW         181.80 mW
Workload, top       37.92 mW          41.54 mW
Workload, SRAMs     40.20 mW          42.97 mW
Workload, tiles     86.94 mW          97.31 mW
Leakage             2.57 mW           2.85 mW
Energy per          15.3 pJ           15.7 pJ
candidate
Idle, block         30.87 mW          34.69 mW
=================== ================= =================

The idle run of the grade clocks at 688 ps, the nearest period that its
testbench takes (a multiple of 4 ps), so its figure reads about 0.25% high.

The build of commit ``c9bebb4`` read 180.98 mW on the workload (15.6 pJ per
candidate) and 35.14 mW at idle. The grade's power on the same workload at
SS and FF was computed after the release run in the same build (``make views-power-1450 POWER_CORNERS='ss
ff'``, ``build/views_power_corners_1450/power.rpt``). The SRAM macro's model
has one set of tables, so its 42.97 mW is the same at every corner and is an
estimate at SS and FF. Release 1.2's power at SS and FF was not computed;
the build of commit ``c9bebb4`` read 160.59 mW at SS and 221.96 mW at FF.

=================== ================= ================= =================
Figure, workload    SS                TT                FF
=================== ================= ================= =================
Block               161.69 mW         181.80 mW         222.98 mW
Top                 36.39 mW          41.54 mW          53.58 mW
SRAMs (estimate)    42.97 mW          42.97 mW          42.97 mW
Tiles               82.34 mW          97.31 mW          126.44 mW
Leakage             7.41 mW           2.85 mW           2.56 mW
Energy per          13.9 pJ           15.7 pJ           19.2 pJ
candidate
=================== ================= ================= =================


2.2 Hand-off views
------------------

``make handoff`` builds the views of both grades. Those of the 1.45 GHz grade
are in ``build/idr_top_1450/views/`` and ``build/idr_top_1450/final/``, with
the grade's tile views in ``build/idr_tile_1450/views/``. The chip sees the
grade as described in *Indigobird-DR integration notes*, section 10.

2.3 Open items
--------------

The README lists the open items of both grades. ``signoff/pending`` holds
three rows of the grade's top, all of the flow's own slack gate after
placement and behind the tree, which the route stage and the ECO stage
meet.

2.4 The earlier build of commit ``c9bebb4`` (not declared)
--------------------------------------------------------

The grade was first built with its tile at release 1.2's outline of
57.456 x 90.72 um. That build passed the sign-off command at both levels
and is kept as it was, but it was not declared, because its tile started at
68.9% against the specification's 68% and the grade's floorplan check
failed. Its record follows as it was written.

A first ``make signoff`` of the grade was run on a clean checkout of commit
``c9bebb4``, with the sign-off command 1.6d, unless it
says otherwise. The run built both grade levels from RTL to GDS, ran the
sign-off command whole on ``idr_tile_1450`` and ``idr_top_1450`` with
``--record``, checked the grade's views, computed its power on the workload
and at idle, ran the project's checks on the grade, and rebuilt release 1.2
and compared it with its checksums. It took 97 minutes at
``make -j2``. Its results per level are given in the next table.

============== ============================================================
Level          Result of the sign-off command
============== ============================================================
idr_tile_1450  ``SIGNOFF PASS idr_tile_1450: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top_1450   ``SIGNOFF PASS idr_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, record``
============== ============================================================

The same run gave the results in the next table for the project's own
checks. Excerpts of both sign-off reports are in the runs record *Release
sign-off*, and the figures in the README's target table and in
``runs/signoff.csv``.

================================= =============================================
Check                             Result
================================= =============================================
Project checks of the grade       10 passed, 1 failed: ``floorplan_tile``
                                  finds no starting utilization in the
                                  grade's tile script, which sets release
                                  1.2's outline (listed in ``signoff/pending``)
View checks (LEF, Liberty of      six of six PASS (Liberty worst 0.44 ps tile,
both modes, both levels)          1.25 ps top, 1.39 ps top shift)
Block power at TT, workload       180.98 mW, all activity names found
Block power at TT, idle           35.14 mW, all activity names found
Route check, both levels          PASS at both levels (after the run)
Reset check (four-state, patched  pass (after the run)
RTL)
Scan shift simulation             pass, 4,973 and 61,745 flip-flops shifted
                                  (after the run)
Equivalence of the final          proved at both levels (``make equiv-1450``,
netlists with the (patched) RTL   after the run)
Release 1.1's planted faults on    16 of 16 caught (``make faults-1450``, after
the patched copy                  the run); the sign-off ``faults`` check of
                                  the top caught all 24 with the clear's 8
Release 1.2 at the head           six of six files equal to the checksums of
                                  ``656838d`` (``make release12-check``)
================================= =============================================

The floorplan check failed because the grade's tile keeps release 1.2's
outline of 57.456 x 90.72 um, as the grade must, and its script therefore
sets the outline and no starting utilization. The grade's synthesis fills
68.9% of that core at the start against the specification's 68%, and 72.2%
once placed (the check's range is 65% to 74%). ``make`` stopped at that
target (``make checks-1450``, ``build/checks_1450/``), so the route check,
the reset check, the scan shift simulation, equivalence and the grade's
planted faults, which follow it in ``signoff-checks-1450``, were run right
after with ``make -k`` in the same build of the same checkout, and
``make release12-check`` too. Their results are marked "after the run" in
the table. Release 1.3 is not declared signed off while the floorplan row
stands in ``signoff/pending``. A tile sized at 68% (58.32 x 90.72 um,
5,290.8 um2) inside the top's fixed outline, with the centre channel
narrowed to 9.29 um, was laid out in seven further runs after the release
run (runs 11 to 17 of ``runs/grade_1450_closure.rst``). In runs 11 to 16
flat hold at FF stayed under the flow's 6 ps, the flat clock check failed or
flat setup missed by up to 19.1 ps. Run 17 (commit ``59e2dac``) met the
top's and the flat timing targets (flat setup +6.2 ps, hold +9.6 ps, skew
87.6 ps), but a ``make -j2 signoff`` of that commit failed the whole
sign-off of ``idr_tile_1450`` on its electrical check (ten pins at 332 ps
of slew at SS against 320 ps; 26 checks passed), and the commit was taken
back. Run 18 adds a slew repair of the tile's scan enable tree
(``runs/grade_1450_tile68.patch``), and its top and flat timing meet the
flow's targets; a ``make -j2 signoff`` of it gave SIGNOFF PASS for
``idr_tile_1450`` and failed ``idr_top_1450`` on its electrical check (one
SRAM data pin at 321.9 ps of slew at SS against 320 ps). Release 1.3 keeps
the layout above.

An earlier ``make signoff`` of commit ``4d2ea21`` gave SIGNOFF PASS for
``idr_tile_1450`` and failed ``idr_top_1450`` on one item of ``clocks``: the
reset register, a port register of ``rst_n``, stood 34.7 ps before the mean
clock arrival at SS, against 5% of the period (34.5 ps), with one buffer
before its clock pin. Its other 29 checks passed. Commit ``c9bebb4`` put a
second buffer there, and the release run above was made on a new clean
checkout.


2.5 Building an earlier release
-------------------------------

Release 1.3 builds from its commit with ``git checkout 1b365b9`` and ``make
signoff``, which also rebuilds release 1.2 there and compares it with its
checksums. Release 1.2 builds from its commit with ``git checkout 656838d``
and ``make signoff``.

3. Release 1.2
==============

Release 1.2 of Indigobird-DR is release 1.1's hardened block with one change
of function: a configuration word on link k at address 0x07
(``error_clear``) clears ``err_overflow[k]`` with data bit 0 and
``err_repeat[k]`` with bit 1, so that slow control can clear a sector's
flags while the block runs, without the reset that drops every event in
flight (*Indigobird-DR interface*, section 6). ``err_stall`` stays high until
reset. The change is a functional ECO on release 1.1's final routed top.

- The RTL, testbench, constraints and flow scripts of release 1.1 are
  unchanged, so that ``make`` rebuilds release 1.1's final top. The change of
  function is the patch ``eco/rtl.patch`` (receiver decode and flag gates,
  no register), and the clear's cases in the bench are ``eco/bench.patch``.
  Make applies both to copies under ``build/idr_top_eco/src``.
- ``flow/idr_top_eco/eco.tcl`` opens release 1.1's final top, adds the
  clear's gates in free sites with every start cell locked, reroutes the
  changed nets, and judges setup at SS and hold at FF on the new paths
  (runs record *Error flag clear as an ECO*).
- The ECO'd top is signed off as the level ``idr_top_eco``, with the top's
  limits, a ``[frozen]`` start of release 1.1's final top (placement, clock
  tree, pins, pin order and outline kept) and its own goals of at most 250
  cells added and none moved. The tile is release 1.1's.

Every figure of this release comes from one ``make signoff`` on a clean
checkout of commit ``656838d``, with the sign-off command 1.6d, unless it
says otherwise. The run rebuilt both levels of release 1.1 from RTL to GDS,
ran the ECO stage on the rebuilt top, ran the sign-off command whole on
``idr_tile`` and ``idr_top_eco`` with ``--record``, checked the views,
computed the power on the workload and at idle, and ran the project's
checks. It took 101 minutes at ``make -j2``. Its results per level are
given in the next table.

=========== ============================================================
Level       Result of the sign-off command
=========== ============================================================
idr_tile    ``SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top_eco ``SIGNOFF PASS idr_top_eco: 31 passed; not applicable: antenna, rebuilt, record``
=========== ============================================================

The same run gave the results in the next table for the project's own
checks. Excerpts of both sign-off reports are in the runs record *Release
sign-off*, and the figures in the README's target table and in
``runs/signoff.csv``.

================================= =============================================
Check                             Result
================================= =============================================
Project checks (``make checks``)  11 passed, 0 failed
Route check, both levels          PASS at both levels
Reset check (four-state, patched  pass
RTL)
View checks (LEF, Liberty of      six of six PASS (Liberty worst 0.45 ps tile,
both modes, both levels)          1.69 ps top, 1.82 ps top shift)
Scan shift simulation             pass, 4,974 and 61,753 flip-flops shifted
Equivalence of the ECO'd netlist  proved (``make eco-equiv``)
with the patched RTL
Planted faults of the clear       8 caught, 1 listed miss (``make eco-faults``)
Block power at TT, workload       165.05 mW, all activity names found
Block power at TT, idle           30.87 mW, all activity names found
================================= =============================================

3.1 The ECO
-----------

The sign-off command's ``frozen`` check compared the ECO'd top with release
1.1's final top, rebuilt in the same run, and gave the figures in the next
table.

=============================== ==============================================
Figure                          Release 1.2
=============================== ==============================================
Cells added                     72 (48 decode gates, 8 buffers, 16 OR2)
Cells removed                   0
Cells resized                   0
Cells moved                     0
Nets rerouted                   200
Placement, clock tree, pins,    unchanged (``frozen``, 5 of 5 items)
pin order, outline
=============================== ==============================================

Hold at FF meets the ECO's 6 ps target at every level, as the next table
shows with setup at SS. The paths through the new cells keep 148.0 ps of
setup at SS and 56.2 ps of hold at FF (runs record *Error flag clear as an
ECO*).

=============== ============== ============== ==================
Level           Setup at SS    Hold at FF     Source
=============== ============== ============== ==================
Tile            +27.7 ps       +7.5 ps        sign-off ``slack``
Top (ECO)       +31.0 ps       +8.2 ps        sign-off ``slack``
Flat block      +13.1 ps       +7.2 ps        ``check-flat-timing``
=============== ============== ============== ==================

The sign-off mutant runs caught 29 of 30 mutants and 20 of 20 control
mutants in the tile, the survivor of release 1.1 (design review MU-3), and
30 of 30 and 20 of 20 in the patched top. No mutant of that draw lies in the
clear's logic, which the planted faults cover. Line and branch coverage are
100% at both levels. The sign-off command planted the eight faults of the
clear that ``signoff/idr_top_eco.toml`` lists and saw each fail the
patched bench.

3.2 Power and cells against release 1.1
---------------------------------------

The block's power at TT and its placed cells are given in the next table,
release 1.1 from its own ``make signoff``.

=============================== =============== ===============
Figure                          Release 1.1     Release 1.2
=============================== =============== ===============
Power, workload                 165.03 mW       165.05 mW
Power, idle                     30.87 mW        30.87 mW
Top placed cells                95,209          95,281
Block placed cells              273,113         273,185
=============================== =============== ===============

3.3 Hand-off views
------------------

``make`` builds the hand-off views of the ECO'd top into
``build/idr_top_eco/views/`` and its GDS into ``build/idr_top_eco/final/``,
with the same files as in release 1.1. The tile's views are release 1.1's.

3.4 Open items
--------------

The pending list holds release 1.1's four rows, which the ECO keeps: the
flow's slack gate after placement (hold, 5.0 ps) and behind the tree (setup,
56.6 ps), the top's placed cells against release 1.1's target of 92,000
(95,281 after the ECO), and three SRAM clock arrivals more than 10 ps from
release 1.0.1's. The items in the next list are open without a pending row.

- The planted fault ``clear_before_restart`` is not caught. Both flags that
  a clear acts on are still low from the reset until the link has
  restarted, so no run can show at the ports a clear honoured before the
  marker, and the bench may not look inside the design. ``equiv`` proves
  the netlist's restart qualifier against the patched RTL.
- The clears after the wait stalls in the stall run show nothing, because a
  wait at its limit sets ``err_stall`` in every cycle. The second-marker
  case in the same run catches a cleared ``err_stall``. No run clears after
  a stall from a wrapped lag count.
- The tile's mutant 5 survives, as in release 1.1 (design review MU-3).
- The power at SS and FF was not computed for release 1.2.

3.5 Building an earlier release
-------------------------------

Release 1.1 stays buildable from its commit: ``git checkout 15edb48`` and
``make signoff`` rebuild it and its sign-off, as its section below gives.
On the current commit, ``make signoff-top`` still signs off release 1.1's
top, which is also the start of the ECO. Releases 1.0.1 and 1.0 are built
the same way from ``ec6ea07`` and ``fdfd82d``.

4. Release 1.1
==============

Release 1.1 of Indigobird-DR is the hardened block ``idr_top`` of commit
``15edb48``, with its eight ``idr_tile`` blocks and sixteen SRAMs. It keeps
the function, outline, pins, port budgets and targets of release 1.0.1, and
recovers power and cells in three ways.

- Each SRAM is clocked through a clock gate whose enable, a flip-flop beside
  the bank, is loaded with the bank's accesses of the next cycle
  (*Indigobird-DR track-duplicate merger*, section 3.1). The top's RTL
  changes in ``idr_top.sv``, ``idr_top_bank.sv``, ``idr_top_receiver.sv`` and
  ``idr_top_reader.sv``, for the reason recorded as PW-1 in *Indigobird-DR
  design review*. The tile's RTL is unchanged, and the testbench is the
  locked copy of release 1.0.1's.
- The tree step places each SRAM's gate where its clock buffer stood, on the
  tree net and at the size nearest the pin's release 1.0.1 arrival (runs
  record *SRAM clock gates*).
- The top's cells added beyond synthesis were counted by cause and cut:
  each scan chain is stitched again by clock leaf after the tree, setup is
  repaired on global routes only at placement and by sizing alone behind
  the tree, and the ECO swaps the launching flip-flops of the last short hold
  paths to RVT of the same footprint (runs record *Top cells added beyond
  synthesis*).

Every figure of this release comes from one ``make signoff`` on a clean
checkout of commit ``15edb48``, with the sign-off command 1.6d, unless it
says otherwise. The run built both levels from RTL to GDS, ran the sign-off
command whole on each level with ``--record``, checked the views, computed
the power on the workload and at idle, and ran the project's checks. It took
94 minutes at ``make -j2``. Its results per level are given in the next
table.

=========== ============================================================
Level       Result of the sign-off command
=========== ============================================================
idr_tile    ``SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top     ``SIGNOFF PASS idr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record``
=========== ============================================================

The same run gave the results in the next table for the project's own
checks. Excerpts of both sign-off reports are in the runs record *Release
sign-off*, and the figures in the README's target table and in
``runs/signoff.csv``.

================================= =============================================
Check                             Result
================================= =============================================
Project checks (``make checks``)  11 passed, 0 failed
Route check, both levels          PASS at both levels
Reset check (four-state)          pass
View checks (LEF, Liberty of      six of six PASS (Liberty worst 0.45 ps tile,
both modes, both levels)          1.69 ps top, 1.82 ps top shift)
Scan shift simulation             pass, 4,974 and 61,753 flip-flops shifted
Block power at TT, workload       165.03 mW, all activity names found
Block power at TT, idle           30.87 mW, all activity names found
================================= =============================================

Hold at FF meets the ECO's 6 ps target at every level, as the next table
shows with setup at SS.

=============== ============== ============== ==================
Level           Setup at SS    Hold at FF     Source
=============== ============== ============== ==================
Tile            +27.7 ps       +7.5 ps        sign-off ``slack``
Top             +32.4 ps       +8.2 ps        sign-off ``slack``
Flat block      +13.1 ps       +7.7 ps        ``check-flat-timing``
=============== ============== ============== ==================

The sign-off mutant runs caught 29 of 30 mutants and 20 of 20 control
mutants in the tile, the same survivor as in release 1.0.1 (design review
MU-3), and 30 of 30 and 20 of 20 in the top. Line and branch coverage are
100% at both levels. The sign-off command planted the sixteen RTL faults of
``tests/faults/``, four of them on the SRAM clock gate, and saw each fail
the bench. ``make gates`` shows every tile clock gate closed in each cycle
without a word.

4.1 Power and cells against release 1.0.1
-----------------------------------------

The block's power at TT and its placed cells are given in the next table,
release 1.0.1 from its own ``make signoff`` and the idle figure from the same
build (runs record *Block power by part, workload and idle*).

=============================== =============== =============== ============
Figure                          Release 1.0.1   Release 1.1     Target
=============================== =============== =============== ============
Power, workload                 185.36 mW       165.03 mW       172 mW
  SRAMs (est.)                  60.18 mW        40.20 mW
  Top's own cells               38.31 mW        37.90 mW
  Tiles                         86.90 mW        86.94 mW
Power, idle                     88.88 mW        30.87 mW        44.44 mW
  SRAMs (est.)                  60.17 mW        2.06 mW
Top placed cells                102,698         95,209          92,000
  Added beyond synthesis        30,437          22,854
  Hold cells                    11,964          5,782
Tile placed cells               22,238          22,238          22,238
Block placed cells              280,602         273,113
SRAM clock pins within 10 ps    (reference)     13 of 16        16 of 16
=============================== =============== =============== ============

4.2 Hand-off views
------------------

``make`` builds the hand-off views from the routed databases, with the same
files as in release 1.0.1 (section 3.1). The top's netlist now holds the
SRAM clock gates.

4.3 Open items
--------------

The pending list holds four rows. Two are of the flow's own slack gate: the
top misses by 5.0 ps of hold after placement with ideal clocks and by
56.6 ps of setup behind the clock tree on estimated wires, at the enables of
clock gates across the die, and the routed top meets both. Two are release
1.1 targets: the top's 95,209 placed cells against 92,000, and three of the
sixteen SRAM clock pins more than 10 ps from their release 1.0.1 arrival
(+15.6 and +13.9 ps at SS, -12.4 ps at FF). The items in the next list are
open without a pending row.

- The top's tree stays SLVT. An LVT tree met the insertion budget but
  clocked the registers 47 ps later at SS, and the routed top then missed
  hold by 74.1 ps at SS (55.7 ps at FF), worst on the link 1 ports into
  their first input stage. Release 1.1's notes first gave this as a hold
  miss of the SRAM inputs, which that run's report does not show.
- The tile's mutant 5 survives, as in release 1.0.1 (design review MU-3).
- The top's ``VSS`` drop is 1.969% against its 2% share, with the SRAMs at
  their view's power plus 4 mW.
- The bank protocol models run on a ring of two sectors.
- Twelve counters in each tile are never reset and run at idle.
- The DRC deck samples windows of the die in each run.

4.4 Building an earlier release
-------------------------------

Release 1.0.1 stays buildable from its commit: ``git checkout ec6ea07``
and ``make signoff`` rebuild it and its sign-off. Its flow pins every
thread count, and repeated runs of one commit gave identical layouts (runs
record *Release sign-off*). Release 1.0 is built the same way from
``fdfd82d``.

5. Release 1.0.1
================

Release 1.0.1 of Indigobird-DR is the hardened block ``idr_top`` of commit
``ec6ea07``, with its eight ``idr_tile`` blocks and sixteen SRAMs. The RTL
is that of commit ``9c38022`` (frozen), and the outline is that of release
1.0: a tile of 57.456 x 90.72 um and a top of 204.66 x 412.56 um. It
differs from release 1.0 in four ways.

- The broadcast register's 110 copies are flip-flops of their own on the
  scan chains (runs record *Broadcast clones on the scan chains*).
- The top's ECO repairs hold at FF and setup at SS, one corner a session, on
  OpenRCX parasitics, as the sign-off timing does (runs record *ECO hold at
  FF against the sign-off*).
- Both levels hand off Liberty models of the shift mode at SS and FF.
- ``make signoff`` also checks the hand-off views, reports the block's power
  at TT and runs the scan shift simulation, all on the layout that it signs
  off, and fails when one of them fails.

Every figure of this release comes from one ``make signoff`` on a clean
checkout of commit ``ec6ea07``, with the sign-off command 1.6d, unless it
says otherwise. The run built both levels from RTL to GDS, ran the sign-off
command whole on each level with ``--record``, checked the views, computed
the power and ran the project's checks. Its results per level are given in
the next table.

=========== ============================================================
Level       Result of the sign-off command
=========== ============================================================
idr_tile    ``SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top     ``SIGNOFF PASS idr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record``
=========== ============================================================

The same run gave the results in the next table for the project's own
checks. Excerpts of both sign-off reports are in the runs record *Release
sign-off*, and the figures in the README's target table and in
``runs/signoff.csv``.

================================= =============================================
Check                             Result
================================= =============================================
Project checks (``make checks``)  11 passed, 0 failed
Route check, both levels          PASS at both levels
Reset check (four-state)          pass
View checks (LEF, Liberty of      six of six PASS (Liberty worst 0.45 ps tile,
both modes, both levels)          1.71 ps top, 1.84 ps top shift)
Scan shift simulation             pass, 4,974 and 61,737 flip-flops shifted
Block power at TT                 185.36 mW, all activity names found
================================= =============================================

Hold at FF meets the ECO's 6 ps target at every level, as the next table
shows with setup at SS.

=============== ============== ============== ==================
Level           Setup at SS    Hold at FF     Source
=============== ============== ============== ==================
Tile            +27.7 ps       +7.5 ps        sign-off ``slack``
Top             +18.8 ps       +8.9 ps        sign-off ``slack``
Flat block      +12.1 ps       +8.3 ps        ``check-flat-timing``
=============== ============== ============== ==================

The sign-off mutant runs caught 29 of 30 mutants and 20 of 20 control
mutants in the tile, and 30 of 30 and 20 of 20 in the top. The tile's one
survivor changes no output under any input that the specification allows
(*Indigobird-DR design review*, MU-3). Line and branch coverage are 100% at
both levels, and the sign-off command planted the twelve RTL faults of
``tests/faults/`` and saw each fail the bench.

5.1 Hand-off views
------------------

``make`` builds the hand-off views from the routed databases. They are
written to ``build/idr_top/views/`` and ``build/idr_top/final/`` and are
listed in the next table.

=========================== ================================================
View                        File
=========================== ================================================
Merged GDS                  ``build/idr_top/final/idr_top.gds``
LEF abstract                ``build/idr_top/views/idr_top.lef``
Liberty, functional         ``build/idr_top/views/idr_top_{ss,tt,ff}.lib``
Liberty, shift              ``build/idr_top/views/idr_top_shift_{ss,ff}.lib``
Netlist with scan           ``build/idr_top/views/idr_top.v``
SPEF per corner             ``build/idr_top/views/idr_top_{ss,tt,ff}.spef``
SDC per mode                ``build/idr_top/views/idr_top_{func,shift}.sdc``
Tile views                  ``build/idr_tile/views/``
=========================== ================================================

The integration notes (*Indigobird-DR integration*) give the figures that
the chip needs, all from this run.

5.2 Open items
--------------

The pending list of the sign-off configurations holds three rows, all of the
flow's own slack gate, which judges every stage of the flow: the top misses
by 21.3 ps of setup and 2.9 ps of hold after placement with ideal clocks,
and by 60.4 ps of setup behind the clock tree on estimated wires, on the
reset register's fanout to the bank clock gates. The routed top meets both.
The items in the next list are open without a pending row.

- The top's ``VSS`` drop is 1.973% against its 2% share. The analysis draws
  each SRAM at its view's power plus 4 mW, so the figure is conservative.
- The tile's mutant 5 (``u_azimuth.local_reset`` stuck at 0) survives,
  because no allowed input shows it (design review MU-3).
- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes.
- The sign-off power of the top (252.20 mW) exceeds the block's power at
  TT (185.36 mW), mostly by the 4 mW that the limits add to each SRAM on top
  of its own view. The parts are in the runs record *Block power*, and 2.8 mW
  of the difference were not traced.
- The top's own eight chains are 2,743 and 2,744 flip-flops long against
  1,244 in the tiles, so the shift length is set by the top.
- The DRC deck samples windows of the die in each run.

6. Release 1.0
==============

Release 1.0 of Indigobird-DR is the hardened block ``idr_top`` of commit
``fdfd82d``, with its eight ``idr_tile`` blocks and sixteen SRAMs. The
RTL is that of commit ``9c38022`` (frozen), and the layout is the 2:1
outline: a tile of 57.456 x 90.72 um and a top of 204.66 x 412.56 um.

Every figure of this release comes from one ``make signoff`` on a clean
checkout of that commit, with the sign-off command 1.6d. The run built both
levels from RTL to GDS, ran the sign-off command whole on each level with
``--record``, and then ran the project's checks, the route check and the
four-state reset check. Its results per level are given in the next table.

=========== ============================================================
Level       Result of the sign-off command
=========== ============================================================
idr_tile    ``SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
idr_top     ``SIGNOFF PASS idr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
=========== ============================================================

The project's checks of the same run (``make checks``, ``make check-route``
and ``make reset-check``) gave: 12 passed, 0 failed among the project checks, the route check PASS at 2 of 2 levels, and the reset check passed. The figures of the run stand in
the README's target table and in ``runs/signoff.csv``, and excerpts of both
reports in the runs record *Release sign-off*.

6.1 Hand-off views
------------------

``make`` builds the hand-off views from the routed databases. They are
written to ``build/idr_top/views/`` and ``build/idr_top/final/`` and are
listed in the next table.

=========================== ================================================
View                        File
=========================== ================================================
Merged GDS                  ``build/idr_top/final/idr_top.gds``
LEF abstract                ``build/idr_top/views/idr_top.lef``
Liberty, SS, TT and FF      ``build/idr_top/views/idr_top_{ss,tt,ff}.lib``
Netlist with scan           ``build/idr_top/views/idr_top.v``
SPEF per corner             ``build/idr_top/views/idr_top_{ss,tt,ff}.spef``
SDC per mode                ``build/idr_top/views/idr_top_{func,shift}.sdc``
Tile views                  ``build/idr_tile/views/``
=========================== ================================================

The abstract carries the signal pins at their floorplan positions,
obstructions on M1 to M7 over the whole die, and the supply straps of M8 and
M9 as pins. The Liberty models are written one corner a session, from
constraints without driving cells and derates. ``make views-checks``
compares each abstract with its routed DEF and each model with flat timing of
the same paths. The integration notes (*Indigobird-DR integration*) give the
figures that the chip needs.

6.2 Open items
--------------

The pending list of the sign-off configurations holds three rows, all of the
flow's own slack gate, which judges every stage of the flow: the top misses by
1.2 ps of setup and 4.6 ps of hold after placement with ideal clocks, and by
51.7 ps of setup behind the clock tree on estimated wires, on the reset
register's fanout across the die. The routed top meets both. The items in
the next list are open without a pending row.

- The top's ``VSS`` drop is 1.995% against its 2% share, and hold at FF
  has 2.9 ps of margin at the top and flat, against 10.4 ps and 8.5 ps on
  the previous layout.
- The bank protocol models run on a ring of two sectors, because three did
  not finish in five minutes. Two bench scenarios that they suggest are not
  runs, since the bench already holds the twelve runs that the sign-off
  command accepts.
- 109 cloned broadcast flip-flops load with their original's chain but shift
  into no scan output, so they are observed only through capture.
- The top's timing models are written in the functional mode only.
- The sign-off power (254 mW) and the project's power report (187.5 mW at
  TT) count the tiles and SRAMs differently, and the difference was not
  traced.
- The DRC deck samples windows of the die in each run.
