=======================================
1.45 GHz grade, closure of the top
=======================================

1. Start
========

The grade's tile and top were synthesized at 689.7 ps from release 1.2's
sources and laid out with copies of release 1.2's stage scripts
(``flow/idr_tile_1450/``, ``flow/idr_top_1450/``) and the grade's
constraints. Synthesis gave the next figures, beside release 1.2's own
synthesis at 740.7 ps. Slack is the synthesis tool's estimate of the layout.

=========== ========================= ========================= ==============
Level       Release 1.2 (740.7 ps)    Grade (689.7 ps)          SLVT, grade
=========== ========================= ========================= ==============
Tile        19,302 cells, -21.9 ps    19,614 cells, -15.1 ps    10.4%
Top         72,432 cells, -78.8 ps    72,727 cells, -65.9 ps    4.6%
=========== ========================= ========================= ==============

The tile closed at its own level in every run below without a change to its
stage scripts (run 1: setup +23.8 ps at SS and hold +9.6 ps at FF after
routing). The work was at the top and flat, where the first trial
(``runs/first_trial_1450.rst``) had put the misses.

Each run was judged on the flow's own summaries and then on flat timing
through the hierarchy (``make check-flat-timing-1450``) and a listing of the
failing flat endpoints by path group (``scripts/period_trial.tcl`` on the
grade's views).

2. Runs
=======

The next table gives each run of the top, what it changed and its result.
Setup is at SS and hold at FF. Runs 1 to 3 were made with a tile of
58.32 um and a top 206.39 um wide, which the tile's floorplan script sized
from the grade's larger synthesis at 68% utilization. That outline is not
release 1.2's, so from run 4 on the grade's tile keeps 57.456 x 90.72 um
(69% at the start) and the grade's top floorplan stops on any outline but
204.66 x 412.56 um.

==== ================================================ ============= ============= ============ ============
Run  Change                                           Top setup     Flat setup    Flat hold    Flat skew
==== ================================================ ============= ============= ============ ============
1    none (release 1.2's scripts at 689.7 ps)         -5.4          -20.1 (44)    +6.0         68.7
2    one delay buffer at every tile's clock pin,      -72.8         -66.5 (1018)  n/a          n/a
     three at tiles 3 and 7
3    as 2, reset register fed early, SRAM clock       +16.6         +7.0          +5.2         142.8 FAIL
     targets 10 ps earlier at SS (6 ps at FF)
4    as 3, tile outline of release 1.2, reset feed    +7.7          -8.8 (2)      +8.9         120.9 FAIL
     chosen by driver arrival, ECO hold target
     9 ps, slew repair after the tile's timing repair
5    as 4, SRAM targets 30 ps earlier, tiles other    stopped       n/a           n/a          n/a
     than 3 and 7 not delayed                         after cts
6    as 4, budgets read on global routes              stopped       n/a           n/a          n/a
                                                      after route
7    as 4, reset feed target 345 ps, link inputs      -0.5          -11.3 (28)    n/a          100.5
     swapped to LVT in the ECO stage
8    as 7, 18 ps more setup uncertainty at the tiles' stopped       n/a           n/a          n/a
     clock pins                                       after route
9    as 4, with the ECO stage of 7 and one BUFx2      +7.7          +1.4          +8.9         103.0
     before the reset register's clock pin
10   as 9, two BUFx2 before the reset register's      +7.7          +1.4          +10.7        88.2
     clock pin
11   as 10, tile of 58.32 um (68% at the start),      +12.7         +4.1          +2.1         n/a
     top's centre channel 9.29 um
12   as 11, route hold margin 14 ps, reset register   +3.5          +2.5          +2.0         n/a
     clock delayed ahead of the ECO's hold repair
13   as 12, ECO buffers at the load pins of short     +3.4          +2.4          +8.3         167.7 FAIL
     hold ends
14   as 13, SRAM gates measured after each round,     stopped       n/a           n/a          n/a
     edges over 80 ps ranked last                     after cts
15   as 14, a gate that the second round moves        -7.8          -12.9 (19)    +6.6         n/a
     further from its targets keeps its first choice
16   as 15, edges over 100 ps ranked last             -12.9         -19.1 (310)   +8.3         86.6
17   as 15, gates chosen by arrival alone             +13.1         +6.2          +9.6         87.6
18   as 17, tile's scan enable tree slew repaired     +2.9          +2.7          +9.7         102.1
19   as 18, ECO stage opens with a slew and load      +3.0          n/a           n/a          n/a
     repair of every net at SS, scan_en free
20   as 19, the top's placement and tree-step         stopped       n/a           n/a          n/a
     repairs with 10% of each limit in hand           in ECO
21   as 19, the ECO repair held to the nets past      +2.9          +2.7          +9.7         102.1
     90% of their limit
==== ================================================ ============= ============= ============ ============

Run 1. Flat setup failed on 42 feeder endpoints (SRAM read into a tile's
slot register, worst -20.1 ps from the SRAM of ``g_sector[4].g_bank[1]`` to
``u_tile3``) and two paths inside the top. The feeder word left the SRAM at
637 ps (clock 397.5 ps behind an ICGx2, read 239.8 ps), crossed the die in
six BUFx12f repeaters (137 ps) and the feeder multiplexer (62 ps), and took
185 ps inside the tile to the slot register, where a 117 ps edge into eight
loads asked for 52.9 ps of setup. The tile's registers were clocked 15 to
30 ps before the top's latest, so a later tile clock was within reach of
the flat skew (68.7 ps against 120).

Run 2. The top's routing repair, which starts from about -180 ps on
placement wires at the enables of clock gates across the die, ended at
-90 ps and reported that a miss over 4% of the period is not closed at
higher cost. The reset register's paths across the die to every sector
(about 25 buffers from the southwest corner) missed by 66 ps, and the
feeder paths, repaired less, by 44 ps. The reset register was clocked at
397 ps, 10 ps after the mean, while its far loads were clocked at 334 ps.

Run 3. The reset register was fed from a net higher up its tree path, which
the clock-tree step chose by the arrival at the register after each move.
Flat setup and hold passed, but the flat skew was 142.8 ps: the register
was clocked at 286 ps on the routed top, while the step had read 345.9 ps.
The arrival at the register read stale right after its pin was moved (the
values read one move behind), so from run 4 on the feed is chosen by the
arrival at each net's driver, which the move leaves as it is. The flat hold
at FF was 5.2 ps at ``vtx6_last``, below the flow's 6 ps target, because
flat timing counts the port budgets from the mean of every register, the
delayed tiles' included, while the top alone counts from its own.

Run 4. The tile kept release 1.2's outline. Its route stage now repairs
slew again after the timing repair, because sign-off had read 332 ps
against the 320 ps limit on one net that the setup repair's new inverters
drove (``rebuffer218``, ten pins). Sign-off's slack and electrical checks
of the tile then passed (setup +25.2 ps, hold +10.9 ps). At the top, the ECO
stage's hold target went to 9 ps to keep 6 ps flat. Flat setup failed on
two link inputs (-8.8 ps, ``fit4_last`` to ``g_sector[4].u_stage1``), which
passed the input buffer, an AND2 and five hold buffers. On the top alone
the same path had +8.9 ps of setup and 55.3 ps of hold at FF, and flat
timing counts its budget from a reference 17.7 ps later. The flat skew was
120.9 ps, with the reset register at 319.8 ps and tile 7 at 440.7 ps.

Run 5. With every tile but 3 and 7 back on the mean and the SRAM targets
30 ps earlier, the link input registers of links 0 and 7 were clocked 59 to
62 ps after the port budgets' reference pin at FF behind the tree step (the
cause was not traced). Hold repair then ran out of room in the rows (3,069
buffers, -44.8 ps left at FF), and the run was stopped.

Run 6. The route stage read the constraints once the global routes were in,
so that the port budgets would count from the routed tree's arrivals. The
reference pin then sat 47 ps before the link input registers at FF, 573
endpoints missed hold, and hold repair ran out of room in the rows (2,465
buffers, -36.6 ps left at FF and -34.3 ps at SS). The run was stopped and
the change taken back.

Run 7. The reset feed moved one net down the tree (driver at 343 ps), which
kept the flat skew at 100.5 ps, and the ECO stage swapped the RVT cells of
every link input path with less than 25 ps of setup on the top alone to
LVT, which share footprint and pins, so no wire moved (15 cells). The link
inputs then kept +7.6 ps flat. With the reset register later, the tree step
started the routing repair from -77.6 ps instead of -56.7 ps, and the
routed top came out with 103,441 cells instead of 96,126 and a worse
feeder: flat setup missed by 11.3 ps on 28 feeder words into tile 3 from the
SRAMs of sector 4.

Run 8. The top alone reads a feeder word 18 ps more optimistic than flat
timing, because the tile's model carries no on-chip variation. With that
much more setup uncertainty at the tiles' clock pins in the grade's top
constraints, the top alone read the flat misses of run 7 (-13.8 ps on the
same bit in OpenSTA). The new constraints changed synthesis (72,263 cells)
and placement, the clock tree came out about 20 ps later with the SRAM pins
spread over 128 ps, and the link input registers of link 7 were clocked
98 ps after the reference, so the routed top missed hold by 60.8 ps at SS.
The run was stopped and the constraint taken back.

Run 9. Run 4's scripts up to routing, which repeat run 4 exactly (88,545
placed cells and -42.3 ps after placement, 96,126 cells and +1.4 ps after
routing), and an ECO stage that adds two steps before its setup repair on
the routed database: one BUFx2 between the reset register's clock pin and
its net, which clocks the register 18 ps later (flat skew 103.0 ps against
120.9 ps), and the LVT swap of run 7 (25 cells). One round of setup repair
followed. Every check of the flat block passed::

  func   ss     setup         1.4         0  ok   g_sector[0].u_reader.own_lag$_SDFF_PP0_/D
  func   ff     hold          8.9         0  ok   vtx0_data[14]
  CHECK flat_timing PASS 1.4 0
  func   ss       61761     337.7     440.7    103.0  ok
  CHECK clock_flat PASS 103.0/440.7 120/650

The top alone reads +7.7 ps of setup at SS and +11.1 ps of hold at FF, and
the routed tile +15.4 ps and +11.2 ps.
The slack gate of the flow lists five stage misses of run 9's top, after
placement and behind the tree with ideal or estimated wires and of hold at
SS after routing, which the ECO stage meets; they stand in
``signoff/pending``.

Run 10. The first release run's whole sign-off of the top (``make signoff``
of commit ``4d2ea21``) failed one item of ``clocks``::

  fail port_skew/func/SS/clk: 0.034676 ns (at most 0.034485), u_reset.reset_n$_DFF_P_/CLK at 0.3482, mean 0.3828; 1 of 1248 port registers over

The reset register takes ``rst_n`` and is a port register, which may stand
at most 5% of the period from the mean arrival. A second BUFx2 before its
clock pin moves it about 15 ps later. The ECO stage gave the same setup and
hold as run 9, flat hold at FF rose to +10.7 ps and the flat skew fell to
88.2 ps, with the top's earliest sink at 352.5 ps. Run 10 is the layout of
the release run of commit ``c9bebb4``, whose floorplan check of the grade's
tile failed (runs 11 to 17 below).

Runs 11 to 16 tried the tile of the specification's starting utilization.
Release 1.3's tile keeps release 1.2's outline of 57.456 x 90.72 um, where
the grade's synthesis (3,371.8 um2 of cells, flip-flops at their scan twins)
starts at 68.9% against the tiles' 68%, which the project's floorplan check
of the grade fails (``signoff/pending``, floorplan_tile_1450). Sized at 68%
as release 1.2's tile is, the tile is 58.32 x 90.72 um (5,290.8 um2, under
the locked 5,300 um2) and starts at 67.8%, and inside the fixed outline of
the top the centre channel narrows from 11.02 to 9.29 um. Runs 11 to 16
had the parts of run 17's scripts that the table names (run 16's stand in
``runs/grade_1450_tile68.patch`` as of commit ``3474f26``). Run 17's
scripts are commit ``59e2dac``, which the next commit takes back: run 17
met every flow target of the top and of flat timing, but the release run of
its commit failed the sign-off of the grade's tile. Run 18's scripts are
``runs/grade_1450_tile68.patch`` (against commit ``85ce1df``). Release 1.3
keeps run 10's layout.

Run 11. The tile at 58.32 um placed at 71.2% (72.2% at 57.456 um) and
routed with +23.8 ps of setup at SS and +9.6 ps of hold at FF, and the
project floorplan check of the grade passed on it (utilization setting 68%,
channels of 10.80 and 9.29 um). The top's placement read -32.4 ps (run 10:
-42.3 ps) and its tree -77.0 ps (-56.7 ps). After the ECO stage the top
alone read +12.7 ps of setup and +1.8 ps of hold at FF, flat timing +4.1 ps
and +2.1 ps. Two ends stood under the flow's 6 ps: the reset register's
``rst_n`` input, which lost 26 ps of hold at FF to the ECO's two clock
buffers after the hold repair had run, and a scan hop from
``g_sector[1].u_reader.band_map_copy[250]`` to
``g_sector[2].g_bank[0].u_bank.band_map[254]``, between two gated branches
36 ps apart, for which the hold repair found no free rows.

Run 12. The route stage's hold margin went from 8 to 14 ps and the reset
register's clock buffers ahead of the ECO's hold repair. The reset input
then met, but the route stage ended at +0.1 ps of hold at FF (run 11:
-0.3 ps): its repair also reported no free rows, and the scan hop stayed at
+3.9 ps at the top and +2.0 ps flat. Link inputs of sector 1 stood at +5.2
to +5.9 ps at the top alone (``out_data[14]`` behind two hold buffers where
run 10 had three), with 126 to 131 ps of setup to spare at SS.

Run 13. The ECO stage put one RVT BUFx2 at the load pin of each of the 16
ends still short of 9 ps and let legalization find their sites. Hold at FF
rose to +8.2 ps at the top and +8.3 ps flat, with setup at +3.4 and
+2.4 ps. The flat clock check then failed: 167.7 ps of skew at SS, from the
SRAM of ``g_sector[2].g_bank[0]`` at 269.9 ps, about 100 ps ahead of the
other SRAMs, and eight SRAM pins had edges of 117.9 to 120.2 ps behind
ICGx2 gates. The tree step's report gave that SRAM 379.6 ps; a new session on the
same database read 284.7 ps.

Run 14 (tree step only). The gate search tries all 16 gates at once on the
same level of their tree paths. Measured again with every gate in place,
the second round had moved the gate of ``g_sector[6].g_bank[0]`` to a net
four levels from the root, which read on target with all gates hung high
and 94.8 ps early on its own. The first round's choice of that gate was
within 21.1 ps.

Run 15. A gate that the second round left further from its targets kept
its first round's choice (four gates), and choices with an SRAM edge over
80 ps ranked last. The worst measured error was 21.1 ps and every edge
under 64 ps, but 11 of the 16 gates were ICGx5 on nets six and seven levels
down, up to 21 ps after their targets. The route stage ended with 104,579
cells (run 12: 94,556) and -3.1 ps, the ECO stage at -7.8 ps, and flat setup
failed by 12.9 ps on 19 endpoints, the worst a feeder word into tile 7.

Run 16. With the bound at 100 ps, ICGx3 gates took four SRAMs (edges 80.7
to 82.3 ps), and the rest stayed as in run 15. The route stage ended at
-25.6 ps and the ECO stage at -12.9 ps; flat setup failed by 19.1 ps on 310
endpoints, the worst a feeder word into tile 3, while the flat clock check passed (86.6 ps
of skew, 435.7 ps of insertion).

Run 17. The gates were chosen by arrival alone, as in run 10, with the
measurement after each round and the first round's choice kept where the
second moved a gate further off (six gates). Every SRAM came within 20.0 ps
of its targets at the tree step; eight gates are ICGx2 on leaf nets, with
edges of 101.9 to 120.0 ps at the SRAM pins at SS on placement wires. The
route stage ended at +13.7 ps of setup with 105,254 cells (run 10: 96,126):
its setup repair on global routes put in 8,152 buffers and its hold repair
3,511. The ECO stage's hold repair found no room for one end (the reset register's input, +1.3 ps
after its clock buffers), which the buffer at its load pin mended, and no
setup round was needed. The top alone reads +13.1 ps of setup at SS and
+10.1 ps of hold at FF, flat timing +6.2 ps (a link input of sector 1) and
+9.6 ps, and the flat clock 87.6 ps of skew and 436.3 ps of insertion at SS.
The project's checks of the grade passed on it in the working build:
floorplan (tile 67.8% at the start, 71.2% placed; channels 10.80 and
9.29 um), stage fill 580.8 ps, latency 17, SLVT 14.06% tile, 21.11% top and
16.67% flat, clone fan-out 24, bumps, untimed arcs, the slack gate (place,
tree and route misses of -32.4, -6.4 and -77.2 ps, as listed), and the view
checks (tile 0.43 ps, top 1.37 ps, top shift 1.50 ps).

A ``make -j2 signoff`` on a clean checkout of commit ``59e2dac`` then
failed the whole sign-off of ``idr_tile_1450`` on one check, after
26 passed::

  fail slew/func/SS: 10 pins over; worst rebuffer170/A 0.3322 ns (at most 0.32), rebuffer2091/A 0.3322 ns (at most 0.32)
  SIGNOFF FAIL idr_tile_1450 (not signed off): 26 passed; failed: electrical

Ten input pins of rebuffer cells that the tile's timing repair put in stand
at 332.2 ps at SS, 12 ps over the limit; the 57.456 um tile of release 1.3
passes the same check. They are on the scan enable's buffer tree: ``net218``
feeds ``rebuffer170`` and ``rebuffer2091``, which drive the SE pins of the
sort's second lane registers. The flow holds ``scan_en`` by case analysis
in both modes, and its timer then gives those pins no slew at all (0 ps on
the routed tile), so neither slew repair of the route stage sees them; with
the case analysis taken off, the same session reads 167.7 ps there on
placement wires. The tile's setup was +29.0 ps and hold +9.4 ps in that
run. Mending it changes the tile's views and so the top's run, and there was
no room in the session for that and a new release run, so commit
``59e2dac`` was taken back and release 1.3 keeps run 10's layout and the
pending floorplan row.

Run 18 (working build, not a release run). Run 17's scripts with one more
slew repair in the tile's route stage, on the scan enable's tree with its
case analysis lifted and then set again. That repair found one net over
its bound and put in one buffer; the sign-off command's ``electrical``
check of ``idr_tile_1450`` alone then passed (13 of 13 items), with the
tile at +23.8 ps of setup and +9.7 ps of hold at FF in the flow. The tile's
views changed by that buffer, and the top's run came out different again
(eight SRAM gates kept their first round's choice, the worst 16.0 ps from
its targets; 95,802 cells after routing): the top alone reads +2.9 ps of
setup at SS and +12.1 ps of hold at FF after the ECO stage, flat timing
+2.7 ps (a link input of sector 2) and +9.7 ps, and the flat clock
102.1 ps of skew and 455.5 ps of insertion at SS. The slack gate lists
-45.3 ps after placement, -6.4 ps of hold there and -57.7 ps behind the
tree, as in ``signoff/pending`` of the patch.

A ``make -j2 signoff`` of run 18 on a clean checkout (commit ``78db783`` on
a side branch, that is ``85ce1df`` with the patch applied) gave SIGNOFF
PASS for ``idr_tile_1450`` (27 passed) and failed the whole sign-off of
``idr_top_1450`` on its electrical check::

  fail slew/func/SS: 1 pins over; worst _073986_/Y 0.3219 ns (at most 0.32)

The top's run ended with ``SIGNOFF FAIL idr_top_1450 (not signed off): 29
passed; failed: electrical``; among the 29 are ``slack`` (+3.2 ps of setup
at SS, +12.0 ps of hold at FF), ``clocks`` (59.1 ps of skew, 392.0 ps of
insertion, port registers 32.6 ps from the mean against 34.5 ps), ``ir``
(2.198% against 2.25%), ``drc``, ``lvs``, ``mutants``, ``levels``, ``goals``
and ``faults`` (24 of 24). ``_073986_`` is an INVx1 that drives
``wd_in[21]`` of both SRAMs of sector 5 across the band. The top's route stage runs no design repair (on
global routes it buffered some 10,000 nets), nor does its ECO stage, and
release 1.3's top has no such net. A slew repair of the nets over the limit
in the ECO stage is the next step for run 18; release 1.3 keeps run 10's
layout.

Why an INVx1 drove two SRAM pins. Synthesis maps each register of a
sector's write-data word (``u_stage2.out_data``) to a DFFHQNx1 and puts
the smallest inverter, an INVx1, on its QN output; the RTL gives both banks
of a sector the same word, so that inverter drives ``wd_in`` of both SRAMs,
which stand one above the other with the driver between them, about 45 um
of wire and 10 fF of pins. In run 18's routed top 499 of the 512 write-data
nets are driven so (279 RVT, 158 LVT and 62 SLVT INVx1); the rest were
sized or buffered by the placement repair. That repair keeps no margin, and
on routed wires five such nets read 288 to 304 ps at SS and one 321.7 ps
in the flow (321.9 ps in sign-off), all six write-data nets of sectors 0,
5 and 7. No stage of the top repaired slew after the tree, so the pattern
is mended after routing, where the wires are known (runs 19 to 21).

Run 19 (working build). The top's ECO stage opened with a session at SS
that repaired slew and load of every net with 10% of each limit in hand
and ``scan_en``'s case analysis lifted. On the routed wires the repair
also buffered nets into and over the tiles for sharper edges than any
limit asks: 14 slew misses, 106 long wires and 473 nets into or over the
tiles, for 429 resized cells and 508 buffers in 441 nets. Worst slew fell
from 100.5% to 44.9% of the limit, but setup at SS fell from +18.7 to
-115.2 ps; the setup session's one round took it back to +3.0 ps, hold at
FF ended at +12.1 ps. The result was not taken, because hundreds of cells
changed on a routed top that was stable as it was.

Run 20 (working build, beside run 19). The top's placement and tree-step
repairs kept 10% of each limit in hand, to mend the write-data nets where
they are made. The whole top came out different: placement -70.6 ps of
setup at SS (run 18: -45.3), hold -63.0 ps at SS behind the tree, and
-60.5 ps at SS and -40.4 ps at FF after routing (run 18: +19.9 and
+4.1 ps); the ECO stage's hold rounds stopped at -38.0 ps and legalization
failed after 100 hold ends were buffered at their load pins. Stopped.

Run 21 (working build, commit ``5c749a2``). Run 18's scripts with run 19's
ECO session, whose repair is open only to the nets past 90% of their slew
limit (every other net held as it is), and the stop of the ECO's repair
rounds once a round gains nothing. The tile and the top's stages up to
routing came out as run 18's (the tile's final DEF equal in both builds,
95,802 cells after routing). The repair found the six write-data nets at
288 to 322 ps, resized six inverters and put in six buffers: worst slew
100.5% to 90.0% of the limit, and setup at SS (+2.9 ps) and hold at FF
(+12.1 ps) as in run 18. The tile's ECO stage found nothing to repair
(worst slew 76.9%, load 21.7%).

=============== ================================ ================================
Level           Worst slew at SS, before         After (run 21)
=============== ================================ ================================
``idr_tile_1450`` 246.2 ps, flow; 241.2 ps sign-off 246.2 ps flow, 241.2 ps sign-off
``idr_top_1450``  321.7 ps flow; 321.9 ps sign-off  288.0 ps flow, 288.1 ps sign-off
=============== ================================ ================================

Before is run 18 (its sign-off from its release run, the tile's from this
build, which is the same tile). Nets within 10% of the limit (288 ps and
over) before, in the top, all INVx1 on write data: ``_073986_``
(sector 5, bit 21, 321.7 ps), ``_082739_`` (sector 7, bit 33, 304.2 ps),
``_073760_`` (sector 0, bit 9, 293.4 ps), ``_090595_`` (sector 5, bit 20,
289.7 ps), ``_073762_`` (sector 0, bit 11, 289.5 ps) and ``_076778_``
(sector 7, bit 25, 288.5 ps); none in the tile. After: none in either level
(the top's worst, ``_088627_``, at 288.0 ps in the flow and 288.131 ps in
sign-off, 90.04% of the limit). Worst load: tile 21.7%, top 31.3% of the
limits (sign-off: ``remap24896`` at 7.21 of 23.04 fF).

On run 21's layouts the sign-off command's ``electrical``, ``slack`` and
``clocks`` checks, each run with ``--only`` and its own ``--out``, passed:
``idr_tile_1450`` 3 of 3 (setup +29.1 ps, hold +9.6 ps), and
``idr_top_1450`` 3 of 3 (setup +3.2 ps at SS, hold +12.0 ps at FF,
worst slew 288.1 ps at SS against 320 ps, worst load 7.21 of 23.04 fF,
port registers 32.6 ps from the mean arrival against 34.5 ps); the top's
``clocks`` check took 47 minutes. The project's checks of the grade passed in
the same build: floorplan (tile and top), stage fill 580.8 ps, latency 17,
SLVT 14.06% tile, 17.45% top and 15.25% flat, clone fan-out 24, flat timing
(+2.7 ps setup at SS, +9.7 ps hold at FF), flat clock (102.1 ps of skew,
455.5 ps of insertion), bumps, untimed arcs, the route check and the slack
gate; the IR sum needs whole sign-off runs and was left to the release
run. The grade's view checks passed as well (tile 0.43 ps, shift 0.43 ps;
top 1.78 ps, shift 1.81 ps). The release run was started on commit
``1b365b9`` once these had passed. It gave SIGNOFF PASS for both grade
levels (27 and 30 checks passed), every project check of the grade passed
with the floorplan check among them, and its final DEF of both levels
equals run 21's (``runs/release.rst``).

The search's fault (all gates at once on one level) stays in the flows of
release 1.2 and of release 1.3, where it gave every SRAM within 12.3 and
7.6 ps of its target at the tree step. Commit ``59e2dac`` and run 18's
patch have the mend (the measurement after each round, and the fallback to
the first round's choice).

3. Not run
==========

The runs were judged with the router's timer and the project's flat checks.
Sign-off's timing was run on run 4's tile (slack and electrical) before the
release run. Flat hold and skew were not measured on runs 2, 5, 6 and 8.
Each run's top started from the same synthesis except run 8's, so the
differences between runs 4, 7 and 9 after the tree step come from the tree
step's changes alone, but the routing repair turns small differences there
into large ones (runs 4 and 7).
