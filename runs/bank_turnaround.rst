======================================================
Bank turnaround and scan enable timing, runs 22 to 25
======================================================

1. The train that dropped events
================================

An aligned train of ten events on all eight links, each of ten candidates
with one in band (``band_limit`` 0xFFF, one candidate at phi -1), first
words 11 edges apart and the configuration unchanged, must stream without a
drop at a slot rate of 1.0 (*Indigobird-DR track-duplicate merger*, section
3.4). The bench's new case in run test=spacing failed on the RTL of release
1.3, with the base bench and with the patched bench alike:

::

   BENCH FAIL edge 2095: err_overflow[0] set, expected low      (all eight bits)
   BENCH FAIL edge 2124 link 0 event 2  own slot 0: expected valid=1 id=3a ...
   FIGURE stream_slot_rate 0.6000
   SUMMARY test=spacing ... markers=32 ... errors=448

32 of the 80 events were dropped. A bank was held from its event's first
word at edge E until the edge that samples its last band read, E + 2N + B + 3
for N own and B band candidates, and its pending flags cleared only at that
edge, while the store decision of event n+2 read them in the receiver cycle
of its first word, at E + 2(N + B) + 2. With B = 1 the bank came free one
cycle late. The first write of the next event could not simply move into the
cycle of the last read, because the SRAM has one port.

The change gives each bank busy flags that clear on the readers' finishes of
the next cycle (the inputs of the last read's registers, or the decision that
a part is empty), so the store decision sees the bank free in the cycle of
its last read, and each receiver writes the SRAM one cycle after its store
decision from a gated write register (74 flip-flops a sector). The maps,
tag and snapshot keep their edges, the reads keep theirs, and the first
write reaches the SRAM in the cycle after the last read. The band pending
flag and the readers' band finish, which nothing read any more, were taken
out. With the change every run of both benches passes, the spacing run at
window 8 and 18 as well, and every planted fault of ``make faults`` and
``make eco-faults`` but the listed ``clear_before_restart`` is caught. The
two faults at the new boundary are caught as the next table gives.

====================== ================================== ========= ==================================
Fault                  Change                             Run       First failure
====================== ================================== ========= ==================================
free_after_last_read   free one edge after the busy flags spacing   edge 2095, ``err_overflow[0]``
                       (the old rule)
free_before_last_read  free in the cycle before the last  overflow  edge 1869, link 2 event 14, a band
                       read, so the write meets it                  slot with another candidate's data
====================== ================================== ========= ==================================

2. scan_en in the shift mode
============================

Both clock constraints held ``scan_en`` by case analysis in both modes, so no
path from it was timed. The shift mode now leaves it free, and it is timed at
the 5 ns shift period against the top's 20% and the tile's 60% input budgets,
in the flow from the clock tree on and in sign-off, and the shift views carry
its arcs. Both tiles were laid out again (the shift mode joins their hold
repair behind the tree). Their flow figures in the shift mode after the ECO
stage are given in the next table.

================= ===================== =================
Tile              Setup at SS, shift    Hold at FF, shift
================= ===================== =================
``idr_tile``      +1,270.1 ps           +10.4 ps
``idr_tile_1450`` +1,348.7 ps           +10.8 ps
================= ===================== =================

3. Layout runs
==============

Run 22 (working build). The 1.45 GHz grade's top on the RTL with the change,
with the band pending flag still in it (synthesis removed it). The ECO stage
ended at -20.2 ps of setup at SS: the reset register, clocked late on purpose,
reached the enable of reader 3's band clock gate through 17 buffers by way of
the die's centre and east edge, and a path in reader 4 lost 45 ps to local
skew. Its setup repair gained nothing in a second round, and a repair with pin
swaps or new logic allowed gave the same database. Not taken.

In the same build, release 1.1's top flow (``flow/idr_top/``) laid out the
1.35 GHz top from the changed RTL. Its route stage left 693 ends short of hold
at the link input registers of sectors 5 and 6 (-47.9 ps), its ECO found no
free rows for hold cells (-46.7 ps at FF after three rounds) and a feeder word
into tile 3 missed setup by 39.6 ps, and the clear's functional ECO then put
36 new paths at -147.2 ps. The write registers and their SRAM-pin hold cells
take the rows that the link inputs' hold cells had used. Not taken.

Run 23 (working build, commit ``2347222``). The grade's top on the RTL without
the unread flags. The route stage left -9.7 ps at SS and the ECO stage met it
in its second setup round.

Run 24 (scratch build, then working build). The 1.35 GHz product's top from
the patched RTL, synthesized at 740.7 ps, laid out with the grade's stage
scripts under the product's constraints and release 1.2's tile views. The
working build gave the same final DEF as the scratch build.

Run 25 (working build). Run 23's ECO stage run again on its own from the
routed database, which gave the same final DEF.

Run 26 (working build, commit ``326190d``). Flat timing of run 23 read
-10.3 ps on 24 feeder words from sector 4's SRAM (east strip) into tile 3,
through five repeaters, an RVT AO332x1 of the feeder multiplexer and the
tile's own input buffers, while the top's timing read them about 18 ps
better (the tile's model carries no on-chip variation). The ECO stage's
setup step swapped the 17 cells of feeder paths with less than 25 ps of
setup to SLVT. Flat timing then read -4.9 ps on a path inside reader 3
(word select to tail flag) that the ECO stage read at +1.8 ps.

Run 27 (working build). The setup step aimed for 8 ps: +8.6 ps in three
rounds, flat -3.1 ps on a feeder word into tile 3. Not taken.

Run 28 (working build, commit ``55ee0b1``). The setup step aims for 12 ps,
and the feeder swap also moves the clock gate of each SRAM that launches a
short feeder word to the SLVT gate of the same footprint (sector 4's bank 1,
ICGx2_ASAP7_75t_L), which clocks it earlier. The ECO stage reached +12.2 ps
at SS, its hold fell from 9.8 to 7.4 ps at FF, and flat timing read +2.1 ps
of setup and +7.6 ps of hold. The 1.35 GHz product's ECO stage, run again
with this script (its margins unset), gave the same final DEF as run 24.

The flow figures of the top are given in the next table.

=========================== ============ ============ ============ ============ ============
Stage                       Run 22       Run 23       Run 28       1.1 flow     Run 24
                            (1.45)       (1.45)       (1.45)       (1.35)       (1.35)
=========================== ============ ============ ============ ============ ============
Placement, setup SS / hold  -30.4 / -5.1 -59.4 / -4.7 as run 23    n/a          +14.4 / -4.6
FF (ps)
Clock tree, setup SS / hold -151.2 /     -65.5 / +1.8 as run 23    -51.3 /      -30.6 / +6.0
FF (ps)                     +2.0                                   -47.0
Route, setup SS / hold FF   -10.4 / +6.5 -9.7 / +5.3  as run 23    -40.1 /      +17.9 / +6.6
(ps)                                                               -43.4
ECO stage, setup SS / hold  -20.2 /      +0.7 / +9.3  +12.2 / +7.4 -39.6 /      +28.8 / +13.2
FF (ps)                     +11.0                                  -46.7
Flat, setup SS / hold FF    n/a          -10.3 /      +2.1 / +7.6  n/a          +16.4 / +10.4
(ps)                                     +9.4
Worst slew after the ECO    90.0%        90.0%        90.0%        n/a          90.0%
Top cells after the ECO     100,456      99,398       99,338       104,234      101,728
=========================== ============ ============ ============ ============ ============

4. Sign-off
===========

The sign-off command ran whole with ``--record`` on the layouts of runs 24
and 28 in the working build, one top at a time. Its verdicts are given in
the next table.

============== ==================================================================
Level          Verdict
============== ==================================================================
idr_tile       SIGNOFF PASS idr_tile: 27 passed
idr_top_eco    SIGNOFF PASS idr_top_eco: 30 passed
idr_tile_1450  SIGNOFF PASS idr_tile_1450: 27 passed
idr_top_1450   SIGNOFF PASS idr_top_1450: 30 passed
============== ==================================================================

The first run of ``idr_tile_1450`` failed one check on two items, because
``scan_en`` had no port budget in the configuration once it was timed:

::

   FAIL  sdc          18 of 20 items passed, 680 s
         fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns against the mean clock arrival at SS)
         fail driver/shift: scan_en: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

With the budgets of 60% (tile) and 20% (top) of the shift period in every
configuration, the check passed at every level. Lines of the product's top:

::

   PASS  slack        36 of 36 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1521 s
   PASS  faults       25 of 25 items passed, 610 s
   SIGNOFF PASS idr_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its report gives setup +28.8 ps at SS and hold +13.2 ps at FF, and a static
drop of 1.9927% on ``VSS`` (limit 2%) at tile 3.

``make release12-sums`` then wrote ``runs/release121.sha1`` from this build,
and ``make release12-check`` passed on it.

A CI trial (``.ci/run`` on a clean clone, empty home, ``CI_JOBS=4``) of commit
``cc3a926`` passed 34 of 37 steps: the early checks of both grades failed on
the missing ``scan_en`` budgets (the same ``sdc`` items), and the scan shift
simulation read release 1.1's chain report, which the product no longer
builds. Commits ``6acd980`` and ``326190d`` mend both, and a trial of commit
``55ee0b1`` passed 37 of 37 steps in 73 minutes, beside the sign-off runs.

5. Not run
==========

Release 1.1's top flow and the clear's functional ECO were not run again
after run 22. They stay in the repository and are no longer part of the
build, the release run or CI. The release run of these layouts, one ``make
-j2 signoff signoff-release12`` on a clean checkout, is recorded in the runs
record *Release sign-off*, section 1. SS and FF power, OpenSTA's reading of the views and the
views' planted bad inputs were not run on these layouts. The cause of the
difference between flat timing and the ECO stage's timing on the reader
path of run 26 was not traced.
