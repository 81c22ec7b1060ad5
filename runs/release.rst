=================
Release sign-off
=================

1. Run
======

``make signoff`` was run once on a clean checkout of commit
``fdfd82d``, with an empty home folder and the installed tools. It built
both levels from RTL to GDS, ran the sign-off command whole on each level
with ``--record``, and then the project's checks. The tile's run took
837 s and the top's 3346 s at four threads.

2. Tile
=======

::

  PASS  lvs          7 of 7 items passed, 56 s
  PASS  equiv        5 of 5 items passed, 84 s
  PASS  slack        30 of 30 items passed, 420 s
  PASS  ir           2 of 2 items passed, 568 s
  PASS  clocks       10 of 10 items passed, 644 s
  PASS  drc          3 of 3 items passed, 778 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS idr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

3. Top
======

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

4. Project checks
=================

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

5. Earlier run
==============

The run before it, on commit ``5b411c5`` with five rows of cuts in the top's
supply stacks, gave SIGNOFF PASS for the tile and SIGNOFF FAIL for the top on
static drop alone (``VSS`` 2.039% against 2%), with every project check
passing. That run is described in the runs record *2:1 outline and closure
runs*, section 5.
