==============================
Indigobird-DR release 1.0
==============================

1. Release
==========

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

2. Hand-off views
=================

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

3. Open items
=============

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
