===============================
Indigobird-DR integration notes
===============================

1. Block
========

Indigobird-DR is delivered as one hardened block, ``idr_top``, with eight
hardened tiles and sixteen SRAM macros inside. It runs on one clock at
1.35 GHz (740.7 ps) and is timed and signed off with the tiles' own views.
The ports and their behaviour are given in *Indigobird-DR interface*, and
the floorplan in *Indigobird-DR track-duplicate merger*, section 9.

Release 1.2.1 is the 1.35 GHz product. Its top is synthesized from the RTL
with the error flag clear (section 6.2) and laid out from the start with the
stage scripts of the 1.45 GHz grade, in release 1.2's outline with its pins
and pin order, and is signed off as the level ``idr_top_eco``, beside
release 1.2's tile (``idr_tile``). Release 1.2's layout was release 1.1's
routed top with the clear added as an ECO. Both speed grades free a bank for
the store decision in the cycle of its last read (*Indigobird-DR
track-duplicate merger*, section 3.6), and both time ``scan_en`` in the shift
mode (section 4).

Release 1.3.1 is the speed grade of the same block at 1.45 GHz (689.7 ps),
signed off as the levels ``idr_tile_1450`` and ``idr_top_1450``. Sections 2
to 9 describe the 1.35 GHz product, and section 10 gives what differs for
the chip in the grade.

Figures in these notes name the run that made them, as a make target and
the report it writes under ``build/``. Every figure of sections 2 to 9 was
measured on the layouts of release 1.2.1 that its whole sign-off runs
``build/signoff/idr_tile`` and ``build/signoff/idr_top_eco`` judged in the
release run, one ``make -j2 signoff signoff-release12`` on a clean checkout
of commit ``1beb2c2`` (*Indigobird-DR releases*, section 1). Figures of
earlier releases are named as such.

2. Outline and pins
===================

The die is 204.660 um wide and 412.560 um tall (2.02:1), and the abstract
has the same size (``make views-lef-top``, ``build/views_checks/lef_top.log``).
The abstract obstructs M1 to M9 over the whole die, so the chip routes
nothing across the block.

The signal pins stand on the edges in the next table. Every signal pin of
the abstract was found with the same layer and rectangle as in the routed
DEF, and at its floorplan position (same run).

=========================================== ======= ======= =======
Pins                                        Count   Edge    Layer
=========================================== ======= ======= =======
``fit<k>_*`` link inputs                    600     west    M6
``scan_in[39:0]``, ``scan_en``              41      west    M6
``vtx<k>_*`` link outputs                   608     east    M6
``err_*`` error flags                       24      east    M6
``scan_out[39:0]``                          40      east    M6
``clk``, ``rst_n``                          2       south   M5
=========================================== ======= ======= =======

Links k and 7-k share the pin row of tile k, and ``clk`` and ``rst_n`` enter
beside the southwest corner, at x = 20.892 and 22.908 um on M5.

3. Clock
========

``clk`` is driven by the chip's clock spine, which ends in a clock buffer at
the pin (BUFx4_ASAP7_75t_R in the constraints). Insertion delay and skew
were measured flat through the hierarchy, from ``clk`` to every register and
SRAM clock pin, and are given in the next table. The chip balances the block
with its neighbours by this insertion delay. The limits are 650 ps of
insertion and 120 ps of skew.

======= ============ ============ ============
Corner  Least (ps)   Most (ps)    Skew (ps)
======= ============ ============ ============
SS      343.0        435.5        92.5
TT      274.1        335.6        61.5
FF      227.4        282.3        54.9
======= ============ ============ ============

``make check-clock-flat``, ``build/checks/clock_flat.log``. The shift mode
gives the same figures. The top's tree spends skew on purpose in three
places, as the grade's does (section 10.2): every tile's clock pin carries
one more buffer than the tree gives it, tiles 3 and 7 carry three for their
band reads across the die, and the reset register is fed from its tree path
ahead of the mean, because its paths cross the die to every sector. The
earliest sink is the reset register and the latest a register of tile 3 or
7. The 120 ps are shared out as the next table gives (same run).

=============================================== ======== ========== ==========
Part                                            Budget   SS         FF
=============================================== ======== ========== ==========
Six other tiles' registers (top tree at their   25 ps    26.0 ps    23.2 ps
pins and their own trees)
Delayed clocks of tiles 3 and 7 beyond them     50 ps    41.2 ps    26.3 ps
Reset register ahead of the six tiles           45 ps    25.3 ps    5.4 ps
SRAM gates, beyond the registers' range         0 ps     0 ps       0 ps
Flat skew                                       120 ps   92.5 ps    54.9 ps
=============================================== ======== ========== ==========

The six undelayed tiles span 26.0 ps at SS (tile 1 earliest at 368.3 ps,
tile 4 latest at 394.3 ps), 1.0 ps over their written share, while the flat
skew, which the specification limits, keeps 27.5 ps of its 120 ps. The top's
registers lie between 343.0 and 389.4 ps at SS and 227.4 and
265.3 ps at FF, and the SRAM clock pins between 361.6 and 381.7 ps and 234.4
and 250.3 ps, inside that range. Each SRAM's clock gate is chosen by size,
flavour and feed for an arrival 10 ps before release 1.0.1's at SS (6 ps at
FF), as in the grade.

4. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers. The
chip must meet the budgets in the next table, with the driver and load that
the block was timed with.

================== ============== ========== =============================
Ports              Max            Min        Driver and load
================== ============== ========== =============================
``fit*`` in        330 ps         0 ps       BUFx2_ASAP7_75t_R
``rst_n`` in       330 ps         0 ps       BUFx2_ASAP7_75t_R
``vtx*`` out       300 ps         0 ps       5 fF
``err_*`` out      300 ps         0 ps       5 fF
``scan_in`` in     30% of period  0 ps       BUFx2_ASAP7_75t_R
``scan_out`` out   30% of period  0 ps       5 fF
``scan_en`` in     20% of period  0 ps       BUFx2_ASAP7_75t_R
================== ============== ========== =============================

The margin left inside the block against these budgets is given in the next
table, as the worst slack of each port group, setup at SS and hold at FF in
the functional mode, and for ``scan_en`` in the shift mode, where it is
timed as data. It comes from the flat block with every tile as its routed
netlist, timed with the constraints of the timing models, that is without
the driving cells and the 5% derates.

================== =============== ===============
Ports              Setup at SS     Hold at FF
================== =============== ===============
``fit*`` in        +106.6 ps       +44.4 ps
``rst_n`` in       +124.2 ps       +77.9 ps
``vtx*`` out       +167.9 ps       +44.7 ps
``err_*`` out      +187.7 ps       +54.0 ps
``scan_in`` in     +154.6 ps       +59.8 ps
``scan_out`` out   +142.7 ps       +48.6 ps
``scan_en`` in     +2,211.5 ps     +59.7 ps
================== =============== ===============

``make views-liberty-top`` and ``views-liberty-top-shift``,
``build/views_checks/liberty_top.log`` and ``liberty_top_shift.log``
(column flat slack). ``scan_en`` reaches every scan flip-flop's enable and
every clock gate's test enable through the top's buffers and each tile's
tree in 1,381 ps at SS and 171 ps at FF (the arcs of the shift models), so
its 20% budget of the 5 ns shift period leaves the margin in the table. The
chip holds ``scan_en`` low in the functional mode. The functional models
carry the same ``scan_en`` arcs, which at 740.7 ps would miss the 20%
budget, so the chip must time the functional mode with ``scan_en`` held at
0. In the shift mode the least hold margin of the other groups is at most
8.1 ps below the table's, the least being +36.6 ps on ``vtx*``, and setup
has over 3 ns.

The block has Liberty models of both modes, the functional one at SS, TT and
FF and the shift one at SS and FF. At SS and FF each agrees with flat timing
of the same paths in its mode within 3 ps, the tolerance derived in the
check: the functional models within 1.43 ps on 5,256 arcs and the shift
models within 1.61 ps on 5,256 arcs (``make views-liberty-top`` and
``views-liberty-top-shift``). The shift models contain the tiles' shift
models and carry the setup and hold arcs of ``scan_en``.

5. Reset
========

``rst_n`` is synchronous and active low. It is registered once in the top
beside the southwest corner and once more at each tile's input, and must be
held low for at least three consecutive rising edges of ``clk``. From the
second rising edge that samples it low, every ``vtx<k>_slot``,
``vtx<k>_valid`` and ``vtx<k>_last`` and every error flag is low. SRAM
contents are not reset. After reset each link is ignored until the fitter
sends its restart marker, and the event after the marker is event 0
(*Indigobird-DR interface*, section 8).

6. Error flags and recovery
===========================

6.1 Flags
---------

The error flags are listed in the next table, with the data bit of the
``error_clear`` word that clears each (section 6.2). Each flag bit belongs to
one sector and rises within four cycles of the word that causes it. The
overflow and repeat flags stay high until reset or until slow control clears
them, and the stall flag stays high until reset.

=================== ====================================== ================= ===========
Flag                Cause                                  Recovery          Cleared by
=================== ====================================== ================= ===========
``err_overflow[k]`` An event finds its bank busy and is    None needed, the  Data bit 0
                    dropped whole                          sectors stay
                                                           aligned
``err_repeat[k]``   A track ID repeats within one event    None needed       Data bit 1
``err_stall[k]``    A reader waits 4,096 cycles on sector  Reset and restart Reset only
                    k, a second restart marker, or sector
                    k runs 2,048 events ahead
=================== ====================================== ================= ===========

A stall spreads round the ring of sectors, so several ``err_stall`` bits
can follow the first one (*Indigobird-DR interface*, sections 6 and 10).

6.2 Clearing a flag while the block runs
----------------------------------------

Slow control can clear ``err_overflow[k]`` and ``err_repeat[k]`` without a
reset, which would drop every event in flight. The clear is the function that
the patch of release 1.2 adds. The fitter of sector k sends an
``error_clear`` word on link k at any time after the link's restart marker.
It is a configuration word (``fit<k>_valid`` and ``fit<k>_cfg`` high) with
``fit<k>_id`` = 0x07, and ``fit<k>_data`` bit 0 high clears the overflow
flag, bit 1 high the repeat flag, and both bits high clear both. The word may stand
between events or between the candidates of an event. It changes no
configuration and no other sector's flags.

The flag is read after the clear. A cause whose word arrives within the edges
that *Indigobird-DR interface*, section 6, gives before the clear word, or
any time after it, leaves the flag high. A flag that reads high again is
therefore taken as a further error of that sector and cleared with another
word.

``err_stall[k]`` is not cleared by any word. It needs a reset and a restart
of every link (section 5), because a sector that stalled or ran out of step
stays out of step after its cause has ended.

7. Supply and power
===================

7.1 Supply pins
---------------

The block's supply pins are its M8 and M9 straps, 1.6 um wide, with the
straps of each rail every 5.4 um: 76 M8 shapes and 37 M9 shapes of ``VDD``,
and 76 M8 shapes and 38 M9 shapes of ``VSS`` (``make views-lef-top``,
``build/views_checks/lef_top.log``). M9 runs the full height and M8 the full
width. The tile's own supply pins are ten M5 straps a rail, which the top
reaches by via stacks of six rows of cuts.

7.2 Bumps and IR drop
---------------------

The static IR figures assume bumps on a 50 um square grid for each rail,
``VDD`` at (12.5 + 50 i, 12.5 + 50 j) um and ``VSS`` offset by 25 um in x and
y. Every bump has a 16 um pad that feeds each M9 strap of its rail under it
at five points 4 um apart. These feed points are the power sources of the
top's sign-off configuration.

The specification takes each SRAM at 4 mW, its power when read every cycle.
The sign-off's IR analysis draws each SRAM at the power of its own Liberty
view on the workload (2.4 to 2.7 mW, with the SRAM clock gates) plus the
limits' 4 mW, so at about 6.6 mW, and each tile at the power of the tile's own sign-off run. The top's
drop figures are therefore conservative by roughly the SRAMs' own view
power, about 41 mW of the 236.2 mW that the analysis draws.

The block's 3% static drop limit is shared as 1% inside a tile and 2% at the
top. The measured drops are given in the next table.

======= =========== =========== ===========
Rail    Tile        Top         Sum
======= =========== =========== ===========
VDD     0.324%      1.797%      2.121%
VSS     0.358%      1.993%      2.351%
======= =========== =========== ===========

The figures come from the whole sign-off runs ``build/signoff/idr_tile`` and
``build/signoff/idr_top_eco`` (``make check-ir-sum``,
``build/checks/ir_sum.log``). Both rails are within the block's 3% and each
level within its share, the top's ``VSS`` with 0.007% of margin. The worst
point of each rail is the node where the check draws a tile's whole current
(``u_tile1`` on ``VDD``, ``u_tile3`` on ``VSS``). The top's own standard
cells, which are all instances but the tiles, the SRAMs and the filler and
tap cells, see at most 1.36% (9.5 mV) on ``VDD``, at the southeast corner,
and 0.98% (6.9 mV) on ``VSS``, at the southwest corner, in the per-instance
voltages of ``build/signoff/idr_top_eco`` (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``).

7.3 Power
---------

The block's power on the workload test at TT, with the activity of its
gate-level runs, is given in the next table. SRAM figures rest on the
macro's typical-only view and are estimates.

================================== ===============
Figure                             Value at TT
================================== ===============
Dynamic (internal and switching)   166.4 mW
Leakage                            2.62 mW
Total                              169.0 mW
SRAMs within the total (est.)      40.6 mW
Density over the die               2,001 mW/mm2
================================== ===============

``make views-power``, ``build/views_checks/power.rpt``. The block draws
31.1 mW at idle at TT, reset, restarted and configured with no word on any
link (``make views-power-idle``, ``build/views_checks/power_idle.rpt``).
Release 1.2 drew 165.05 mW on the workload and 30.9 mW at idle. The bank
turnaround's write registers and busy flags (592 flip-flops more than
before) and the new layout add about 4 mW. The power at SS and FF was not computed for release
1.2.1. The parts of the power of releases 1.1 and 1.0.1 are given in the runs
record *Block power by part, workload and idle*, and why the sign-off's own
total (236.2 mW for release 1.2.1) is higher in the runs record *Block
power*.

7.4 Threshold flavours
----------------------

SLVT cells make up 9.7% of the block's standard cells (27,216 of 280,072)
and 0.46 mW of their 0.57 mW leakage at TT, against a limit of 28% (same
run).

8. Test
=======

Every flip-flop is a scan flip-flop. The block has 40 chains from
``scan_in[i]`` to ``scan_out[i]``, and shift runs at 5 ns (200 MHz) with
``scan_en`` high, which the chip raises before a shift and lowers for the
capture cycle within its budget (section 4). The port order and lengths are
given in the next table.

=============== ==================== ============ ====================
Chains          Flip-flops a chain   Inverting    Location
=============== ==================== ============ ====================
0 to 31, even   1,243                yes          tile k, bits 4k to
                                                  4k+3
0 to 31, odd    1,244                none         tile k
32 to 38        2,819                yes          top
39              2,820                none         top
=============== ==================== ============ ====================

Every flip-flop of the block is on exactly one chain, the 110 copies of the
tile's broadcast register included: 62,345 flip-flops, 4,974 in each tile
and 22,553 in the top. ``make scan-sim`` shifts every chain of the routed
netlists in simulation with the kit's cell models, 2,948 shift cycles, and
counts every flip-flop (``build/scan_sim/top/scan.log``).
An inverting chain delivers the complement of the bit shifted in, because
the kit's scan flip-flop has only an inverted output.

9. Views
========

``make handoff`` builds the hand-off views of the top into
``build/idr_top_eco/views/``: LEF abstract, Liberty of the functional mode at
SS, TT and FF and of the shift mode at SS and FF, netlist, SPEF per corner
and SDC per mode. The top's GDS is ``build/idr_top_eco/final/idr_top.gds``,
and the tile's views are in ``build/idr_tile/views/``. ``make signoff``
checks them against the layout that it signs off and fails when a check
fails. The next table gives the checks and their results on the layouts of
release 1.2.1 (``build/views_checks/``).

============================== ============================================ ========
Target                         Judges                                       Result
============================== ============================================ ========
``views-lef-tile``             Tile abstract against its routed and         PASS
                               floorplan DEF
``views-lef-top``              Top abstract against its routed and          PASS
                               floorplan DEF, with supply pins on M8 and M9
``views-liberty-tile``         Tile models against the tile's own routed    PASS
                               timing, within 1.5 ps (worst 0.46 ps)
``views-liberty-tile-shift``   Tile shift models, the same way (worst       PASS
                               0.46 ps), ``scan_en`` arcs included
``views-liberty-top``          Top models against the flat block, within    PASS
                               3 ps (worst 1.43 ps, 5,256 arcs)
``views-liberty-top-shift``    Top shift models against the flat block in   PASS
                               the shift mode (worst 1.61 ps, 5,256 arcs),
                               ``scan_en`` arcs included
============================== ============================================ ========

The tile's models and the top's models are judged with the timer that wrote
them. A run with OpenSTA (``VIEWS_TIMER=sta``) and the check's planted bad
views (``make views-selftest``) were not repeated on these layouts. On
release 1.2's build OpenSTA read two setup arcs of the tile (``fd_end`` and
``fd_header``) 3.73 ps pessimistic at SS, in one AO32x1_ASAP7_75t_R cell, and
the planted bad views failed 5 of 5.

10. Speed grade at 1.45 GHz
===========================

10.1 What the chip sees
-----------------------

The grade has the 1.35 GHz product's function, outline of 204.66 x 412.56 um, pins,
pin order, ports, supply pins and bump assumption, so the chip can take
either grade without a change of its floorplan or wiring. It differs in the
clock, in the timing models and in the figures below. Inside, its tiles are
58.32 x 90.72 um (release 1.2: 57.456 x 90.72 um), sized at the
specification's 68% start, and the top's centre channel between the tile
columns is 9.29 um instead of 11.02 um; the east tile column, both logic
bands and both SRAM strips stand where release 1.2 has them. ``make handoff``
builds the grade's views into ``build/idr_top_1450/views/`` (LEF, Liberty of
the functional mode at SS, TT and FF and of the shift mode at SS and FF,
netlist, SPEF per corner and SDC per mode, the SDC with a period of
689.7 ps) and its GDS into ``build/idr_top_1450/final/idr_top.gds``, and the
grade's tile views into ``build/idr_tile_1450/views/``. Figures in this
section come from the layouts of release 1.3.1 that its whole sign-off runs
``build/signoff/idr_tile_1450`` and ``build/signoff/idr_top_1450`` judged
in the same release run of commit ``1beb2c2`` (*Indigobird-DR releases*,
section 1), with the checks under ``build/checks_1450/`` and
``build/views_checks_1450/``.

10.2 Clock
----------

Insertion delay and skew measured flat through the hierarchy are given in
the next table (``make check-clock-flat-1450``,
``build/checks_1450/clock_flat.log``). The shift mode gives the same
figures.

======= ============ ============ ============
Corner  Least (ps)   Most (ps)    Skew (ps)
======= ============ ============ ============
SS      341.4        444.4        103.0
TT      269.2        344.9        75.7
FF      228.2        291.3        63.1
======= ============ ============ ============

The grade spends skew on purpose in three places. Every tile's clock pin
carries one more buffer than the top's tree gives it, so that the feeder
words that leave the SRAMs have about 25 ps more to reach the tiles, and
tiles 3 and 7 carry three, for their band reads across the die. The reset
register is fed from its tree path ahead of the mean, because its paths
cross the die to every sector. The 120 ps are shared out as the next table
gives, from the same run. The earliest sink at SS is the reset register and
the latest a register of tile 3.

=============================================== ======== ========== ==========
Part                                            Budget   SS         FF
=============================================== ======== ========== ==========
Six other tiles' registers (top tree at their   25 ps    30.4 ps    31.9 ps
pins and their own trees)
Delayed clocks of tiles 3 and 7 beyond them     50 ps    41.2 ps    26.3 ps
Reset register ahead of the six tiles           45 ps    31.4 ps    0.7 ps
SRAM gates, beyond the registers' range         0 ps     0 ps       4.2 ps
Flat skew                                       120 ps   103.0 ps   63.1 ps
=============================================== ======== ========== ==========

Two parts exceed their written share: the six undelayed tiles span 30.4 ps
at SS (tile 1 earliest at 372.8 ps, tile 4 latest at 403.2 ps) and 31.9 ps
at FF, and at FF the SRAM of sector 4, bank 1, stands 4.2 ps before the
top's earliest register, because the ECO stage moved its gate to SLVT for
the feeder words that it launches into tile 3. The flat skew, which the
specification limits, keeps 17.0 ps of its 120 ps at SS. The top's registers
lie between 341.4 and 392.8 ps at SS and the SRAM clock pins between 347.1
and 374.5 ps. Each SRAM's clock gate is chosen by size, flavour and feed for
an arrival 10 ps before release 1.0.1's at SS (6 ps at FF), and measured
again with all gates in place after each round of the search. The choice
goes by arrival. The clock edges at the SRAM pins that result are given in
the next table, at SS. They are 44.9 to 119.3 ps.

========== ========================== ============= ============
SRAM       Gate                       Arrival (ps)  Edge (ps)
========== ========================== ============= ============
0, bank 0  ICGx5_ASAP7_75t_SL         363.3         44.9
0, bank 1  ICGx4_ASAP7_75t_SL         366.6         54.2
1, bank 0  ICGx5_ASAP7_75t_SL         362.3         45.2
1, bank 1  ICGx4_ASAP7_75t_SL         353.5         53.4
2, bank 0  ICGx2_ASAP7_75t_SL         362.0         101.9
2, bank 1  ICGx2_ASAP7_75t_SL         359.4         101.9
3, bank 0  ICGx2_ASAP7_75t_L          374.5         119.3
3, bank 1  ICGx5_ASAP7_75t_SL         364.1         45.4
4, bank 0  ICGx4_ASAP7_75t_SL         359.9         54.8
4, bank 1  ICGx2_ASAP7_75t_SL         347.1         101.6
5, bank 0  ICGx5_ASAP7_75t_SL         366.8         46.0
5, bank 1  ICGx2_ASAP7_75t_L          363.5         117.7
6, bank 0  ICGx4_ASAP7_75t_L          358.7         63.0
6, bank 1  ICGx5_ASAP7_75t_L          363.9         51.5
7, bank 0  ICGx2_ASAP7_75t_SL         362.9         103.0
7, bank 1  ICGx2_ASAP7_75t_SL         360.6         101.5
========== ========================== ============= ============

The gates come from the grade's clock tree step
(``build/idr_top_1450/cts/idr_top.srams.rpt``), but for the gate of sector 4,
bank 1, which the ECO stage moved to SLVT, and the arrivals and edges from
the flat clock check of the routed block (``build/checks_1450/clock_flat.log``).

10.3 Port timing
----------------

The link budgets are absolute and the same as release 1.2's (section 4),
because the fitters and the vertexing block do not get faster with this
block. The scan budgets follow the period of the mode. The margin left inside
the grade against the budgets is given in the next table, as in section 4
(``make views-checks-1450``,
``build/views_checks_1450/liberty_top.log``, column flat slack).

================== =============== ===============
Ports              Setup at SS     Hold at FF
================== =============== ===============
``fit*`` in        +65.5 ps        +37.9 ps
``rst_n`` in       +145.2 ps       +48.0 ps
``vtx*`` out       +146.4 ps       +40.5 ps
``err_*`` out      +169.2 ps       +50.5 ps
``scan_in`` in     +128.9 ps       +59.3 ps
``scan_out`` out   +108.6 ps       +50.9 ps
``scan_en`` in     +2,299.0 ps     +74.8 ps
================== =============== ===============

These are the least flat slacks of each group in the view check of the
functional mode, and for ``scan_en`` of the shift mode
(``build/views_checks_1450/liberty_top_shift.log``): the setup and
clock-to-output (max) arcs at SS and the hold and clock-to-output (min) arcs
at FF. As in the 1.35 GHz product, the chip must hold ``scan_en`` at 0 when it
times the functional mode with the functional models.

Flat timing counts the link budgets from the mean arrival of every register,
the delayed tiles' included, which lies later than the mean of the top's own
registers. The link inputs whose setup fell within 25 ps on the top alone
therefore carry LVT cells, which the grade's ECO stage swapped in.

The tile's port budgets are derived again at 689.7 ps in the next table
(``constraints/idr_tile_1450.sdc``). The feeder word's and the results'
delays at the top do not scale with the period, so the budgets keep their
absolute values and the tile's own share shrinks by 51 ps.

================== ================== ================== ===================
Ports              Max                Min                Left in the tile
================== ================== ================== ===================
``fd_*`` in        280 ps             20 ps              388 ps to the slot
                                                         register
``res_*`` out      180 ps             0 ps               488 ps
``rst_n`` in       400 ps             0 ps               268 ps
``scan_in`` in     60% of period      0 ps               40% of period
``scan_out`` out   60% of period      0 ps               40% of period
================== ================== ================== ===================

10.4 Supply and IR drop
-----------------------

The grade shares the 3% static drop limit as 0.75% inside a tile and 2.25%
at the top, with each SRAM taken at 4.3 mW. The measured drops are given in
the next table (``make check-ir-sum-1450``, ``build/checks_1450/ir_sum.log``,
from the whole sign-off runs ``build/signoff/idr_tile_1450`` and
``build/signoff/idr_top_1450``).

======= =========== =========== ===========
Rail    Tile        Top         Sum
======= =========== =========== ===========
VDD     0.352%      1.975%      2.328%
VSS     0.380%      2.193%      2.574%
======= =========== =========== ===========

Each level is within its share, the top's ``VSS`` with 0.057% of margin.


10.5 Slew and load
------------------

The sign-off limits are the kit's: 320 ps of slew on every pin of the
kit's cells at every corner (the tiles' models allow 301 ps and up on their
inputs), and each cell output's own load limit from its Liberty view. The
flow keeps its own targets inside them, so that the difference between the
flow's timer and the sign-off's does not decide a release:

- The ECO stage of each grade level repairs every net whose slew or load
  passes 90% of its limit (10% kept in hand), with the functional mode's
  case analysis of ``scan_en`` lifted while the repair runs, because the
  timer gives the scan enable's buffer tree no slew there while ``scan_en``
  is held. The top does
  it in a session at SS of its own, before its hold repair, and looks again
  after its setup repair; the tile in its one ECO session. The repair is
  open only to the nets past the target: on routed wires it would otherwise
  buffer hundreds of nets into and over the tiles for sharper edges than
  any limit asks (``runs/grade_1450_closure.rst``, run 19).
- The flow's gate (``make slack-gate-1450``) reads the worst slew and the
  worst load of each routed level, as percentages of their limits over both
  modes' scenes with ``scan_en`` free, from the ECO summaries, and fails a
  level past 95% unless ``signoff/pending`` lists it.
- Before the ECO stage, the tile repairs slew with 10% in hand after its
  timing repair on global routes, also with ``scan_en`` free. The top's
  placement and tree steps repair slew and load without margin; keeping
  10% there moved the whole top (run 20 of the same record).

The worst figures of the sign-off runs of release 1.3.1 are given in the
next table, at SS, from the sign-off command's ``electrical`` check of each
level.

============= ============================ ============================
Level         Worst slew (limit 320 ps)    Worst load
============= ============================ ============================
Tile          196.7 ps (61.5%)             5.25 of 23.04 fF (22.8%)
Top           287.9 ps (90.0%)             6.14 of 23.04 fF (26.6%)
============= ============================ ============================

The top's worst slew sits at the flow's 90% target: the repair takes a net
to its target and no further. Before the repair its worst net stood at
104.2% of the limit.
