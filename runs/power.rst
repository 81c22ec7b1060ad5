===========
Block power
===========

1. Run
======

The power of the whole block was computed on the 2:1 layout built by
``make signoff`` on a clean checkout of commit ``5b411c5``, which has five
rows of cuts in the top's supply stacks. The release layout (six rows) was
not run again. The top's routed netlist and each of the eight tiles as its own
routed netlist were read flat with their extracted parasitics, the
functional constraints and the libraries of the corner. The figures come
from ``scripts/power.tcl`` with the settings of ``make views-power``, at TT,
SS and FF, one corner a session, about 18 minutes and 7.7 GB each in
OpenROAD at four threads.

The activity is that of the workload test (a 16-event train at one candidate
a cycle, 1,122.58 ns) from the gate-level runs of the sign-off command's
power check in the whole runs of that ``make signoff``, the top's from
``build/signoff/idr_top`` and the tile's from ``build/signoff/idr_tile``.
The tile's table was given to all eight tiles. All 1,234,233 pin names were
found in the netlists.

2. Results at TT
================

The power at TT by level is given in the next table. The SRAM rows rest on
the macro's typical-only Liberty view, so they are estimates at every
corner.

=============== ======== ============ ============ ========== ==========
Level           Cells    Internal mW  Switching mW Leakage mW Total mW
=============== ======== ============ ============ ========== ==========
Top, own cells  108,284  24.73        14.18        0.34       39.24
Tiles (eight)   180,152  54.31        33.63        0.17       88.11
SRAMs (est.)    16       58.12        0.00         2.06       60.18
Block           288,452  137.13       47.80        2.56       187.49
=============== ======== ============ ============ ========== ==========

Over the die of 204.660 x 412.560 um (0.08444 mm2) the block draws
2,221 mW/mm2. The clock network takes 21.6 mW of the total.

The leakage of the standard cells at TT is split by threshold flavour in the
next table.

=========== ======== ============ ===============
Flavour     Cells    Leakage mW   Share of cells
=========== ======== ============ ===============
RVT (_R)    214,103  0.032        74.2%
LVT (_L)    49,357   0.070        17.1%
SLVT (_SL)  24,976   0.405        8.7%
=========== ======== ============ ===============

SLVT cells make up 8.7% of the standard cells and 80% of their leakage.

3. Corners
==========

The totals at each corner are given in the next table. The SRAM figures are
the same at every corner, because the macro has a typical view only.

======= ============ ============ ========== ========== ============ ===========
Corner  Internal mW  Switching mW Leakage mW Total mW   SRAMs (est.) mW/mm2
======= ============ ============ ========== ========== ============ ===========
SS      123.40       37.12        5.67       166.18     60.18        1,968
TT      137.13       47.80        2.56       187.49     60.18        2,221
FF      160.98       61.59        2.38       224.95     60.18        2,664
======= ============ ============ ========== ========== ============ ===========

At SS (100 C) the standard cells leak 3.60 mW, 2.49 mW of it in SLVT cells.
At FF they leak 0.32 mW, 0.26 mW of it in SLVT cells.

4. Against the sign-off figure
==============================

The whole sign-off run of the top reported 254.3 mW for the block, with
125.4 mW of macro power for the tiles and SRAMs together before the tiles'
own runs were counted. Each SRAM draws 3.76 mW here, of which 3.63 mW is
the clock pin's 1.345 pJ an edge at 1.35 GHz in the macro's view, and the
IR analysis takes 4 mW a SRAM. The difference to the sign-off total was not
traced.

5. Not checked
==============

Glitch power is not counted, because the activity comes from runs without
cell delays. The check that fails the run when fewer than 90% of the
activity names are found in the netlist was not seen to fail, while a
missing activity file ended the run as ``FAIL none``.
