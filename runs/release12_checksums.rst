===============================
Release 1.2 rebuild checksums
===============================

1. Rebuild
==========

Release 1.2 stays the 1.35 GHz product while the 1.45 GHz grade is built
beside it, so its final layouts are held to checksums. Before any file of the
grade was committed, commit ``656838d`` was cloned into an empty folder and
built with ``make -j2 handoff`` under an empty home, with the stage scripts'
own thread counts (four for synthesis and each layout stage). The build took
12 minutes (14:22 to 14:34, ``/var/cache/r12ref/make.log``).

The next table gives the checksums of the final files of the tile and of the
top after the error flag clear. The same six files of release 1.2's sign-off
run (a separate clean build of ``656838d``, section 11 of ``runs/release.rst``)
have the same checksums, so the flow repeats exactly at these thread counts.

========================================== ========================================== =============
File                                       SHA-1                                      Bytes
========================================== ========================================== =============
``build/idr_tile/eco/idr_tile.def``        3a3f99fe5eab847aeb09c86de22af0879ec504fc   28,931,658
``build/idr_tile/eco/idr_tile.v``          d9589621c8f163afad707cab952e2fb6fa3059d1
``build/idr_tile/views/idr_tile.gds``      92b60d52f2c52b288df1e136b0cb2aeacda71351
``build/idr_top_eco/eco/idr_top.def``      e428a53d539033f901c290d5dd57c4233e8b41f1
``build/idr_top_eco/eco/idr_top.v``        dbb14c0aab5c23d53987d85e56d34b7593da0e48
``build/idr_top_eco/final/idr_top.gds``    d4ac848e058c098d5a7c5c822931a77865040918   202,503,992
========================================== ========================================== =============

2. Check
========

``runs/release12.sha1`` holds these checksums. ``make release12-check``
(``flow/release12.mk``) rebuilds release 1.2's tile, top and clear ECO at the
head and fails when any of the six files is missing or differs. The first
run at the head, on the working build with the grade's make files included,
printed::

  build/idr_tile/eco/idr_tile.def: OK
  ...
  build/idr_top_eco/final/idr_top.gds: OK
  release12: 6 files equal to the checksums of commit 656838d

Not compared: the views (LEF, Liberty, SPEF), which the final DEF and netlist
determine, and the sign-off reports. ``make signoff`` runs the check, so every release run compares release 1.2
at the head with these figures.
