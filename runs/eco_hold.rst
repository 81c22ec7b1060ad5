=====================================
ECO hold at FF against the sign-off
=====================================

1. Cause
========

On the release 1.0 layout (commit ``fdfd82d``) the top's ECO read +9.1 ps
of hold at FF and did not act, while the sign-off timing read +2.9 ps at the
top and in flat timing. The worst path runs from the input port
``fit0_data[14]`` to ``g_sector[0].u_stage1.out_data[14]``. Two differences
between the ECO's timing and the sign-off's were found on that database.

- The port budgets of the constraints count from a reference pin that
  ``at_mean_arrival`` picks at the mean clock arrival. With SS and FF in one
  session it picks one pin for both corners, the one least far from both
  means. That pin sat 5.3 ps later than the FF mean, so the input data came
  5.3 ps late at FF and hid that much of the hold miss. The sign-off times
  one corner a session and gets a pin right at the FF mean.
- The router's own extraction gave the clock nets less delay than OpenRCX
  with the kit's rules and cut resistances, which the sign-off uses. With the
  reference pin right, it read 4.4 ps more hold at FF.

A third effect showed once the constraints were read after the parasitics:
the shift-mode scene read -16.6 ps of hold into the tile inputs, because the
output loads that the constraints set are timed wrongly until the parasitics
are read again. Reading them a second time cured it.

The next table gives the worst FF hold of the top on the release 1.0 ECO
database, timed by the router's timer except in the last row.

=========================================== ================= ============
Session                                     Parasitics        Hold FF (ps)
=========================================== ================= ============
SS and FF, constraints before parasitics    router            +9.1
SS and FF, constraints before parasitics    sign-off SPEF     +8.1
FF only, constraints after parasitics       router            +6.6
FF only, same, extraction ``-exact``        router            +6.6
FF only, same, extraction ``-lef_res``      router            +5.8
FF only, constraints after parasitics       sign-off SPEF     +2.2
Sign-off timing (OpenSTA, one corner)       sign-off SPEF     +2.9
=========================================== ================= ============

2. Fix
======

The top's ECO now runs as three sessions of one corner each, as the
sign-off timing does: hold repair at FF to the 6 ps target (8 ps margin),
setup repair at SS, and a last look at FF. Each session extracts with
OpenRCX (``flow/lib/extract.tcl``, the kit's rules and cut resistances),
reads the parasitics, then the constraints, then the parasitics again. The
tile's ECO was left as it was, because its own figures and the sign-off's
agree (8.5 against 8.3 ps at FF).

3. Result on the release 1.0 route
==================================

The new ECO was run on the routed database of the release 1.0 run, and the
sign-off command's timing groups (``--only timing``) then judged its output.

================================ ============ ============ =============
Figure                           ECO before   ECO after    Sign-off after
================================ ============ ============ =============
Hold at FF, top (ps)             +2.2         +7.9         +7.9
Setup at SS, top (ps)            +29.7        +29.7        +30.3
Hold at SS, top (ps)             +26.2        +26.2        +26.2
Hold buffers added               n/a          4,462        n/a
Resized cells                    n/a          610          n/a
Router violations                0            0            n/a
================================ ============ ============ =============

One round of hold repair reached the target. Before it, the worst paths
came from the input ports of the links, whose capturing flip-flops are
clocked about 40 ps after the mean arrival at FF. Where the added buffers
sit was not counted by path. They added 339 um2 of cell area (utilization
84.1% to 84.5%).

4. Result on the release 1.0.1 layout
=====================================

In the ``make signoff`` of release 1.0.1 (commit ``ec6ea07``) the top's
hold step found +8.9 ps at FF and did not act, and the setup step found
+19.1 ps at SS. The next table sets the ECO's last figures of each level
beside the sign-off's on the same layout.

================== ============ ============ ============ ============
Figure             Tile, ECO    Tile, sign   Top, ECO     Top, sign
================== ============ ============ ============ ============
Setup at SS (ps)   +13.1        +27.7        +19.1        +18.8
Hold at FF (ps)    +8.3         +7.5         +8.9         +8.9
Hold at SS (ps)    +22.5        +18.7        +12.9        +12.8
================== ============ ============ ============ ============

Flat timing of the block (``make check-flat-timing``) read +12.1 ps of setup
at SS and +8.3 ps of hold at FF, the latter inside tile 7 on a scan input.
The 6 ps hold target therefore holds at sign-off at both levels and flat.
The tile's ECO reads hold 0.8 ps above the sign-off and setup 14.6 ps
below it. Its hold figure was left as it is, because the tile's margin of
7.5 ps at sign-off still meets the target.

5. Not checked
==============

The router's timer and OpenSTA still differ by up to 0.7 ps on the same
parasitics (2.2 against 2.9 ps in section 1). The ECO's OpenRCX run reads
the top with the tile abstracts, as the sign-off does, so wires inside the
tiles come from the tiles' own parasitics only in flat timing.
