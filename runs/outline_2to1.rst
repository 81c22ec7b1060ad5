=============================
2:1 outline and closure runs
=============================

1. Runs
=======

The tile was reshaped from 51.408 x 101.52 um to 57.456 x 90.72 um at the
same area and utilization, so that the top comes to 204.66 x 412.56 um
(2.02:1) with the same strips, bands and channels. Both levels were taken
from synthesis to GDS with ``make handoff`` on the flow of commit
``7ff2748``. The stages are given in the next table, with setup at SS and
hold at FF. Placement has ideal clocks, the clock tree stage estimated wires,
and the routed stages extracted wires.

========= ======= ========= ========== ========== ======== ==================
Level     Stage   Cells     SS setup   FF hold    Router   Notes
========= ======= ========= ========== ========== ======== ==================
tile      place   20,871    +31.9 ps   +1.4 ps    n/a      no overflow
tile      cts     22,122    +26.2 ps   +12.0 ps   n/a
tile      route   22,519    +16.9 ps   +8.5 ps    0
tile      eco     22,519    +16.9 ps   +8.5 ps    0        nothing to repair
top       place   87,793    -3.4 ps    -2.1 ps    n/a      see section 2
top       cts     99,541    -55.8 ps   +5.5 ps    n/a      reset fanout
top       route   104,991   +23.7 ps   +3.8 ps    0
top       eco     108,308   +23.6 ps   +10.7 ps   0        hold to 6 ps
========= ======= ========= ========== ========== ======== ==================

Flat through the hierarchy (``make check-flat-timing`` on the views of the
same run), setup is +15.7 ps at SS and hold +8.5 ps at FF, in both modes.

2. Cause and fix
================

Placement of the new shape was judged before routing. The tile placed with
+31.9 ps and no global route overflow, against +40.4 ps on the old shape.
The top placed with -3.4 ps (ideal clocks) and 48 overflowing gcell edges on
M6, all with free tracks beside them. The clock tree stage times on
estimated wires, where the reset register's fanout across the die misses by
55.8 ps. Repair on the routed wires meets it, as in every earlier run.

The first route of the new top missed setup by 22.4 ps on one bit of the
band read from sector 4's SRAM into tile 3, which crosses both tile columns.
The SRAM is clocked late and the tile early on branches that share little of
the tree, so the clock derate costs that crossing about 40 ps. Tiles 3 and 7,
the two that read across the die, now get two SLVT buffers at their clock
pins (about 48 ps at SS). Their result paths had more than 50 ps to spare,
and the routed top met setup with +21.9 ps.

Flat timing of that layout then read +2.9 ps of setup inside tile 2, on a
feeder path that carried three hold buffers of 40 to 66 ps each at SS. The
tile's feeder inputs had a minimum input delay of 0, while the fastest
feeder source is a reader's header register 33 ps from its clock at FF. With
a minimum of 20 ps, flat setup came back to +15.7 ps and flat hold stayed at
+8.5 ps.

The top's ECO now repairs hold to 6 ps, as the tile's does, in place of any
negative slack. The next table compares the final layout with the routed
2.37:1 layout of the previous run record (top route, second grid).

=============================== ============= =============
Figure                          2.37:1        2:1
=============================== ============= =============
Top hold at FF, routed          +0.2 ps       +10.7 ps
Flat hold at FF                 +1.1 ps       +8.5 ps
Top setup at SS, routed         +27.6 ps      +23.6 ps
Flat setup at SS                +16.7 ps      +15.7 ps
Die area                        87,763 um2    84,434 um2
Routed cells, block             269,674       288,460
=============================== ============= =============

3. Untimed arcs at FF
=====================

The kit's fast RVT views of XOR2 and XNOR2 (and of HAxp5, which the flow
never uses) carry non-unate arcs that the slow views lack. With both corners
loaded, the timer drops those arcs at FF, so hold through the cells goes
untimed there. The earlier routed netlists held 78 such instances in the tile
(6 XNOR2x1, 29 XNOR2x2, 5 XOR2x1, 38 XOR2x2) and 685 at the top (187 XNOR2x1,
167 XNOR2x2, 115 XOR2x1, 216 XOR2x2). The cells are now kept out of synthesis
and repair, and ``make check-untimed-arcs`` lists every cell whose arcs the
libraries drop and counts its instances in the final netlists.

::

  HAxp5_ASAP7_75t_R        arcs A->SN B->SN
  XNOR2x1_ASAP7_75t_R      arcs A->Y B->Y
  ...
  build/idr_tile/eco/idr_tile.v                none
  build/idr_top/eco/idr_top.v                  none
  CHECK untimed_arcs PASS 0 0

4. Supply stacks
================

The M5 to M8 stacks of the supply grid left M6 pieces 1.5 um across, against
the 0.64 um maximum of rule M6.W.2 (597 markers in the last whole run of the
2.37:1 layout). The stacks then kept five rows of cuts, and the floorplan of
the new top has no M6 supply piece wider than 0.51 um. The next table gives
the whole sign-off run of the top on this layout (``idr_top_r4``, before the
M8 supply pins were added, which left the cells and wires unchanged).

=============================== ============= =============
Figure                          2.37:1        2:1
=============================== ============= =============
M6.W.2 markers                  597           0
Static drop, VDD                3.13%         1.58%
Static drop, VSS                3.74%         1.30%
Setup at SS                     +39.4 ps      +28.8 ps
Hold at FF                      +5.0 ps       +10.4 ps
=============================== ============= =============

::

  ir   drop/VDD: 1.5789 % (at most 2), 11.1 mV at g_sector[6].g_bank[0]...
  ir   drop/VSS: 1.2999 % (at most 2), 9.1 mV at g_sector[2].g_bank[0]...
  drc  deck: ran 258 rules; 0 markers beyond the 14 rules that stock blocks break

That run failed on three items that were then fixed: the bench held 13 runs
against the twelve that the sign-off command accepts, the pending row of
rule M6.W.2 had nothing left to cover, and the tile had no whole run of its
own on that GDS. The record check was open because the top had no row in
``runs/signoff.csv`` yet. The deck ran on 177 of the die's 882 windows.

5. Static drop with the tiles' power
====================================

The first ``make signoff`` on a clean checkout (commit ``5b411c5``) gave
SIGNOFF PASS for the tile and SIGNOFF FAIL for the top, on static drop
alone. Once the tile's own whole run stood beside it, the top's check drew
each tile's whole current (15.6 mA) at one node of its supply net, which the
run ``idr_top_r4`` without a tile run had not done. The worst node was that
of tile 3, behind the five-row stacks. The top's own cells beside tile 3 saw
at most 0.9% there.

::

  ir  drop/VDD: 1.85 % (at most 2), 12.9 mV at u_tile6 (136.968, 257.04)
  ir  drop/VSS: 2.0389 % (at most 2), 14.3 mV at u_tile3 (67.392, 54)

Six rows of cuts keep the M6 pieces of the stacks to 0.624 um, still within
the 0.64 um of rule M6.W.2. A run of the ir and drc checks alone on that
layout gave the figures in the next table. The margin on ``VSS`` is small.
The flow then took six rows, and the next ``make signoff`` on a clean
checkout (commit ``fdfd82d``) is the release run (runs record *Release
sign-off*). The new grid moved the routing, and the release layout holds
less hold margin at FF than the five-row one, as the next table shows.

=============================== ============= =============
Figure                          Five rows     Six rows
=============================== ============= =============
Top setup at SS, sign-off       +28.8 ps      +30.4 ps
Top hold at FF, sign-off        +10.4 ps      +2.9 ps
Flat setup at SS                +15.7 ps      +16.9 ps
Flat hold at FF                 +8.5 ps       +2.9 ps
=============================== ============= =============

The worst hold path of the release layout ends at a link input register of
the top (``g_sector[0].u_stage1.out_data[40]``). The flow's ECO read +9.1 ps
there with its own extraction, so the ECO's 6 ps target did not act on it.

=============================== ============= =============
Figure                          Five rows     Six rows
=============================== ============= =============
Static drop, VDD                1.85%         1.80%
Static drop, VSS                2.04%         1.995%
M6 piece across its direction   0.51 um       0.624 um
=============================== ============= =============

6. Not checked
==============

The DRC deck samples windows, so the 2:1 layout was judged on 177 windows of
882 in this run. Hold through the tiles in flat timing is read with the
tiles' own extracted wires, but the top's timing during the flow uses the
tiles' models.
