===================================
Broadcast clones on the scan chains
===================================

1. Cause
========

The tile's clone stage copies flip-flops of the candidate broadcast register
until none drives more than 24 pins. Each copy took every input net of its
original, SI included, so it loaded from the chain in shift but its QN fed no
chain. In release 1.0 the 109 copies were therefore never unloaded, and a
fault on a copy's scan path or in its captured value was not seen by shift.
The chain check of the flow, the chain reports and the scan trace all passed
over names ending in ``_clone<n>``.

2. Fix
======

The clone stage now takes the chains of the scan stage apart, clones, places
the copies legally and then orders and stitches the four chains again, with
every copy as a flip-flop of its own. The order uses the same columns and
strips of eight rows as the scan stage, on the placed flip-flops. Taking the
chains apart disconnects every SI and the first buffer ahead of each
``scan_out``, and removes the buffers and inverters that fed only a scan
input.

Each group of pins that a register or copy drives now holds at most 23 pins,
so that with its scan successor no flip-flop drives more than 24 sinks,
counted through buffers and inverters. One register
(``u_broadcast.bcast_tan_lambda_high[17]``, 47 pins) cannot be served by two
flip-flops under that rule and gets a second copy, so the tile now holds 110
copies. The flow's chain check no longer passes over copies. The top clones
nothing, and its own eight chains are stitched as before.

The scan trace now counts every flip-flop of each level, the tiles included
once per instance, and fails on any flip-flop that shifts into no scan
output. The simulation must shift through exactly that count.
``make scan-sim`` runs both levels, and the Verilator shift check
(``check-scan-shift``) is gone from ``make checks`` and CI.

3. Chains
=========

Chain lengths from the chain reports of the clock tree stage are given in the
next table. The longest chain of the top, and so its shift length, is
unchanged.

===================== ======== ============================ ============================
Level                 Chains   Release 1.0                  Now
===================== ======== ============================ ============================
Tile                  0 to 3   1,216 each                   1,243, 1,244, 1,243, 1,244
Top, through tiles    0 to 31  1,216 each                   1,243 or 1,244
Top, own              32 to 39 2,743 (seven) and 2,744      2,743 (seven) and 2,744
===================== ======== ============================ ============================

The chain links of the tile, measured from each flip-flop to the one ahead of
it on its chain, are shorter after the new order, as the next table shows.
The first row is the order of the scan stage on the timing-driven placement,
before cloning.

===================== ======== ============ ========== ==========
Placement             Links    Total (um)   Mean (um)  Longest
===================== ======== ============ ========== ==========
Global, first order   4,860    6,614.9      1.36       49.1 um
Clone stage, new      4,970    6,234.0      1.25       20.0 um
===================== ======== ============ ========== ==========

4. Scan shift simulation
========================

``make scan-sim`` traced and shifted the ECO netlists of both levels. The
flip-flops that it counted and shifted are given in the next table, with the
time of each target, the simulator's build included.

============ ========================= ============ ============ ======= ========
Level        Flip-flops                Shifted      Cycles       Result  Time
============ ========================= ============ ============ ======= ========
Tile         4,974                     4,974        1,372        pass    2.2 s
Top          61,737 (21,945 own and    61,737       2,872        pass    12.1 s
             8 x 4,974)
============ ========================= ============ ============ ======= ========

The same targets on the release 1.0 netlists fail, as they must: the tile
shifted 4,864 of 4,973 flip-flops and the top 60,857 of 61,729, and the trace
named the 109 copies.

``make scan-sim-selftest`` ran the tile on three bad inputs in 4.6 s, with
the outcome in the next table.

========================================= ============================== =========
Input                                     Simulation                     Result
========================================= ============================== =========
SI of one chain flip-flop tied low        chain 2 wrong, 3,731 of 4,974  FAIL
Chain 0 listed one flip-flop longer       chain 0 wrong, 3,731 of 4,974  FAIL
Copy ``bcast_curvature_high[11]_clone1``  every chain right,             FAIL
skipped by its chain                      4,973 of 4,974
========================================= ============================== =========

In the last case the trace also failed, naming the copy.

5. Timing and routing
=====================

The figures of the ECO stage before and after are given in the next table,
for the flow with the release 1.0 ECO of the top. Setup is at SS and hold
at FF, which are also the worst hold in shift mode. The top's ECO was then
changed to time one corner a session on OpenRCX parasitics (runs record
*ECO hold at FF against the sign-off*), and the release 1.0.1 run gives the
top +19.1 ps of setup and +8.9 ps of hold at its ECO stage, on the same
placement and routing.

========================= ============== ============== ============== ==============
Figure                    Tile, 1.0      Tile, now      Top, 1.0       Top, now
========================= ============== ============== ============== ==============
Setup WNS at SS           +16.9 ps       +13.1 ps       +25.9 ps       +12.1 ps
Hold WNS at FF            +8.5 ps        +8.3 ps        +9.1 ps        +9.2 ps
Standard cells            22,519         22,238         103,646        102,722
Cell area                 3,644.4 um2    3,627.3 um2    69,631.1 um2   69,419.2 um2
Signal wire               130,360.6 um   120,791.7 um   n/a            n/a
Router violations         0              0              0              0
========================= ============== ============== ============== ==============

The top's worst path runs from a bank's band map in sector 6 to the reader
of sector 5, inside the top, so its smaller margin comes from the top's own
placement, which was rerun on the new tile views. Before the clock tree the
top ends at -21.3 ps at SS after placement and -60.4 ps behind the tree,
against -1.2 and -51.7 ps in release 1.0. Both are listed in
``signoff/pending`` and are met after routing.

Both ECO netlists were proved equal to the RTL (tile in 39 s, top in 29 s).
``make checks`` passed 11 of 11 (flat setup +8.3 ps), ``make check-route``
and ``make slack-gate`` passed, and ``make checks-selftest`` passed 35 of 35.

6. Sign-off
===========

The release 1.0.1 run (``make signoff`` on a clean checkout of ``ec6ea07``)
judged this layout whole at both levels, with SIGNOFF PASS for each, and ran
``make scan-sim`` on its final netlists with the figures of section 4.
Shift timing is not simulated, because the cell models run without their
timing checks, and no capture cycle was run. The sign-off timing judges the
shift mode.
