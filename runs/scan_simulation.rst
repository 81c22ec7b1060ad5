==============================
Scan shift simulation
==============================

1. Runs
=======

The scan chains of both levels were shifted in a four-state gate-level
simulation with ``make scan-sim-tile`` and ``make scan-sim-top`` from
``tb/scan/scan.mk``. Each target traces the chains of its netlist from
``scan_in`` to ``scan_out``, compares their lengths with the chain report of
the clock tree stage, and then shifts a random pattern through every chain at
once with ``scan_en`` high, ``rst_n`` held low and the functional inputs left
open. The shift clock has the 5.0 ns period of the shift mode. The cell models
are the kit's Verilog cells (the LVT and SLVT cells as renamed copies of the
RVT ones), ``model/ICGx1_ASAP7_75t_R.sv`` and ``model/fakeram_256x64.sv``.
The top reads the tile's netlist for its eight tiles.

A chain passes when every bit that leaves it equals the bit that entered it
exactly its length earlier, inverted on a chain with an odd number of
inversions (SDFH has only QN). Every flip-flop starts unknown, so each output
must also turn known after exactly its length.

The runs were made on the ECO netlists of the 2:1 layout (flow of commit
``7ff2748``). The netlists and reports are named in the next table.

============ ============================= ============ =========================
Level        Netlist                       SHA-1        Chain report
============ ============================= ============ =========================
Tile         ``idr_tile/eco/idr_tile.v``   ec106d67     4 chains of 1,216
Top          ``idr_top/eco/idr_top.v``     8408bcea     own chains 32 to 39 of
                                                        2,743 (seven) and 2,744
============ ============================= ============ =========================

2. Results
==========

The chains of each level and the results are given in the next table. Bits
compared are those that left each chain after its length, over one run of the
longest chain's length plus 128 shift cycles. Time is the whole target on
the earlier layout's netlists, with the trace and the simulator's build.

======= ============== ======== ========= ============ ======== ========
Level   Chains         Length   Inverted  Bits (each)  Result   Time
======= ============== ======== ========= ============ ======== ========
Tile    0 to 3         1,216    no        128          pass     2.5 s
Top     0 to 31        1,216    no        1,656        pass     18.6 s
Top     32 to 38       2,743    yes       129          pass
Top     39             2,744    no        128          pass
======= ============== ======== ========= ============ ======== ========

Every traced length agrees with the chain reports, and each output turned
known at exactly its chain's length. The top ran 2,872 shift cycles. The
netlists of the earlier 2.37:1 layout had passed with the same chains.

3. Bad inputs
=============

``make scan-sim-selftest`` runs the tile on two bad inputs, which must fail.
The outcome is given in the next table.

===================================== ========= ============ ====================
Input                                 Chain     Wrong bits   Result
===================================== ========= ============ ====================
Good netlist and chain table          0 to 3    0 of 128     pass
SI of one chain flip-flop tied low    2         58 of 128    FAIL, known at 1,101
Chain 0 listed one flip-flop longer   0         74 of 128    FAIL
===================================== ========= ============ ====================

4. Findings
===========

The tile holds 109 flip-flops that shift into no scan output. They are the
clones of the broadcast registers (``u_broadcast.*_clone1``), which share the
SI of their original, so they load with the chain but their contents are
never shifted out. The chain reports count them as on chain. The check lists
them and does not fail on them. From release 1.0.1 on, every copy is a chain
element of its own and the simulation fails on a flip-flop that is not
shifted out (runs record *Broadcast clones on the scan chains*).

The top's chain report of the layout being rebuilt no longer names its first
scan input, so ``SCAN_TOP_OWN_FIRST`` (32) gives it.

5. Not checked
==============

Shift timing is not simulated, because the cells' timing checks are off and
the netlist has no delays. Capture cycles and the final layout's netlists
were not run.
