===========
Block power
===========

1. Run
======

The power of the whole block was computed on the release 1.0.1 layout, in
the ``make signoff`` on a clean checkout of commit ``ec6ea07`` for TT, and
afterwards from the same build for SS and FF (``make views-power
POWER_CORNERS=ss``, and the same for ``ff``). The top's routed netlist and
each of the eight tiles as its own routed netlist were read flat with their
extracted parasitics, the functional constraints and the libraries of the
corner. The figures come from ``scripts/power.tcl`` in OpenROAD at four
threads, one corner a session, about 15 minutes and 8 GB each.

The activity is that of the workload test (a 16-event train at one candidate
a cycle, 1,122.58 ns) from the gate-level runs of the sign-off command's
power check in the whole runs of the same ``make signoff``, the top's from
``build/signoff/idr_top`` and the tile's from ``build/signoff/idr_tile``.
The tile's table was given to all eight tiles. All 1,217,988 pin names were
found in the netlists.

2. Results at TT
================

The power at TT by level is given in the next table. The SRAM rows rest on
the macro's typical-only Liberty view, so they are estimates at every
corner.

=============== ======== ============ ============ ========== ==========
Level           Cells    Internal mW  Switching mW Leakage mW Total mW
=============== ======== ============ ============ ========== ==========
Top, own cells  102,698  23.96        14.03        0.33       38.31
Tiles (eight)   177,904  54.45        32.28        0.17       86.90
SRAMs (est.)    16       58.12        0.00         2.06       60.18
Block           280,618  136.50       46.30        2.56       185.36
=============== ======== ============ ============ ========== ==========

Over the die of 204.660 x 412.560 um (0.08444 mm2) the block draws
2,195 mW/mm2. The clock network takes 21.5 mW of the total.

The leakage of the standard cells at TT is split by threshold flavour in the
next table.

=========== ======== ============ ===============
Flavour     Cells    Leakage mW   Share of cells
=========== ======== ============ ===============
RVT (_R)    208,606  0.031        74.3%
LVT (_L)    46,103   0.065        16.4%
SLVT (_SL)  25,893   0.406        9.2%
=========== ======== ============ ===============

SLVT cells make up 9.2% of the standard cells and 81% of their leakage.

3. Corners
==========

The totals at each corner are given in the next table. The SRAM figures are
the same at every corner, because the macro has a typical view only.

======= ============ ============ ========== ========== ============ ===========
Corner  Internal mW  Switching mW Leakage mW Total mW   SRAMs (est.) mW/mm2
======= ============ ============ ========== ========== ============ ===========
SS      122.92       35.91        5.61       164.44     60.18        1,948
TT      136.50       46.30        2.56       185.36     60.18        2,195
FF      160.08       59.76        2.37       222.21     60.18        2,632
======= ============ ============ ========== ========== ============ ===========

At SS (100 C) the standard cells leak 3.55 mW, 2.50 mW of it in SLVT cells.
At FF they leak 0.31 mW, 0.26 mW of it in SLVT cells.

4. Sign-off total against this report
=====================================

The top's whole sign-off run of the same ``make signoff`` reports
252.20 mW at TT, against this report's 185.36 mW. The sign-off takes the
top's own cells and each SRAM from their Liberty power, and its
``power/instances.tsv`` holds exactly these. It lists the eight tiles with no
power, because their timing model has none, and counts each tile at the
10.80 mW of the tile's own whole run instead. It then adds the limits'
``power.macro_mw`` of 4 mW to every SRAM instance, on top of the SRAM's own
view. The parts of both figures are compared in the next table.

================== ========= ============ ========== =============
Part               Instances Sign-off mW  Report mW  Difference mW
================== ========= ============ ========== =============
Top, own cells     102,698   40.27        38.31      +1.96
SRAMs, own view    16        61.55        60.18      +1.37
SRAMs, macro_mw    16        64.00        0.00       +64.00
Tiles              8         86.38        86.90      -0.52
Block                        252.20       185.36     +66.84
================== ========= ============ ========== =============

Each SRAM draws 3.82 to 3.89 mW in its own view on the workload and is
counted with 7.82 to 7.89 mW in the sign-off total, so the added 64 mW make
up 96% of the difference. The rest is 1.96 mW more in the top's own cells,
1.37 mW more on the SRAMs and 0.52 mW less for the tiles, which were not
traced further. The block's power at TT is this report's 185.36 mW.

The sign-off's IR analysis draws the power of this total. The specification
asks for each SRAM at 4 mW, its power when read every cycle, while the
analysis takes each at its view's power plus 4 mW, about 7.9 mW. The IR
figures of the top (1.775% on ``VDD`` and 1.973% on ``VSS``) are therefore
conservative. The limits stay as they are.

5. Not checked
==============

Glitch power is not counted, because the activity comes from runs without
cell delays. The check that fails the run when fewer than 90% of the
activity names are found in the netlist was not seen to fail, while a
missing activity file ended the run as ``FAIL none``.
