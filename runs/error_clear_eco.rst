==========================
Error flag clear as an ECO
==========================

1. Start and room
=================

The ECO starts from release 1.1's final routed top, which ``make`` rebuilds
from the frozen scripts (``build/idr_top/eco/idr_top.odb``, copied to
``build/idr_top_eco/start/``). Before the ECO script was written, ``make
eco-room`` (``flow/idr_top_eco/room.tcl``) counted the free sites on that
database, because release 1.1's ECO had found no room for a delay cell on
two paths near the east edge. A site counts as free when only a filler
covers it. Each sector was measured around the thirteen registers that the
clear decodes (valid, cfg, ID, data bits 0 and 1, restarted), around its two
flag registers, and in the box between the two centres, as the next table
gives. A site is 0.054 um wide, and the widest cell of the ECO (NOR3x1) takes
11 sites.

====== ======================== ======================= =======================
Sector Receiver, free (longest) Flags, free (longest)   Between, free (longest)
====== ======================== ======================= =======================
0      11,508 (288)             1,799 (43)              33,418 (448)
1      8,620 (211)              2,621 (87)              43,037 (405)
2      18,014 (160)             1,580 (57)              11,706 (160)
3      24,441 (236)             1,328 (47)              10,021 (69)
4      7,550 (93)               4,075 (246)             5,352 (115)
5      8,639 (119)              2,052 (52)              3,562 (94)
6      8,185 (105)              1,806 (47)              2,999 (72)
7      7,655 (147)              1,353 (52)              3,809 (57)
====== ======================== ======================= =======================

Every box holds far more room than the twelve or so cells per sector that the
plan estimates, and the flags' boxes at the east edge, the tightest, keep
runs of at least 43 free sites. The receivers of sectors 0 to 3 sit at the
west edge and their flags at the east edge, about 170 um away, while the
receivers of sectors 4 to 7 sit within 17 um of their flags.

2. The patch
============

The flag registers' D-input cone in release 1.1 reads the flag's own QN
through one AO21 gate (``~D = QN & ~set | ~reset_n``) and an inverter. The
ECO puts an OR2 between QN and that AO21 input, so that the gate reads
``QN | clear``, which clears the flag unless the set is high. Per sector the
clear is decoded beside the receiver from the QN outputs of the second input
stage and the restarted flag: NOR3 for the word kind, NOR3 and AND5 for ID
0x07, NAND3 for the word and one NOR2 per flag. Where the flags are more than
40 um away (sectors 0 to 3), each enable gets a BUFx4f beside the decode. No
start cell is removed or resized.

Every start cell is locked while the new cells are legalized into free
sites, the wires of every net whose pins changed are destroyed, and global
and detailed routing route them again. Setup is then judged at SS and hold at
FF, each corner in a session of its own on wires extracted by OpenRCX. Where
a path through the new cells fails, the stage repairs it with every start
cell and net held untouchable, so that only the ECO's own cells and nets
change.

3. Trial on release 1.1's database
==================================

The stage ran first on a copy of the build of release 1.1's ``make
signoff`` (commit ``15edb48``), which is the start that ``make`` rebuilds.
Its figures are given in the next table.

=============================== ============================================
Figure                          Trial
=============================== ============================================
Cells added                     72 (48 decode, 8 buffers, 16 OR2)
Start cells removed, moved,     0, 0, 0 (sign-off ``frozen``, ``goals``)
resized
Nets rerouted                   192 by the stage's count, 200 by sign-off's
Router violations               0
Setup at SS, whole top          +30.7 ps (release 1.1's ECO: +32.1 ps)
Setup at SS, new paths          +148.0 ps (``err_overflow[3]``, sector 3)
Hold at FF, whole top           +8.2 ps (unchanged)
Hold at FF, new paths           +56.2 ps
Flat timing (views)             setup +13.1 ps at SS, hold +7.2 ps at FF
Equivalence with the patched    proved (sign-off ``equiv``, ``make
RTL's synthesis                 eco-equiv``)
=============================== ============================================

The longest new paths are those of sectors 0 to 3, which cross the die on M6
and M7 over the tiles with one buffer, and they keep about 150 ps of setup
slack, so the plan's fallback of a register was not needed. The added loads
on the input stage's outputs cost the whole top 1.4 ps of setup on the
router's extraction. Flat hold at FF fell from 7.7 to 7.2 ps, on a scan
path of sector 4's bank (``band_map[132]/SI``) that the ECO does not touch,
and still meets the 6 ps target.

A whole run of the sign-off command on the trial (``signoff run
signoff/idr_top_eco.toml``, without ``--record``, before the clear's faults
were listed) passed 30 checks, among them ``frozen``, ``equiv``, ``rtl``,
``slack``, ``drc``, ``lvs`` and ``ir`` (1.969%), and failed only
``record``, because ``runs/signoff.csv`` had no row for the new level yet:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 337 s
   PASS  slack        36 of 36 items passed, 617 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for idr_top_eco: run once with --record, and commit it
   SIGNOFF FAIL idr_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The repair path was run once on the trial with the hold target raised to
60 ps. It added 5 hold buffers on the ECO's nets and routed them clean, but
the worst new path stayed at 56.2 ps, because it is the flag's own feedback
through the OR2 and its QN net is a start net, which the repair may not
buffer. A hold miss there would need a delay cell that the stage does not
place, and the stage then stops with an error.

4. Release run
==============

The release run rebuilt release 1.1's top from a clean checkout, and the ECO
stage gave the same figures on it as the trial (72 cells, 192 nets, setup
+148.0 ps and hold +56.2 ps on the new paths). The sign-off command then
passed every check of ``idr_top_eco`` with the clear's eight faults listed
(runs record *Release sign-off*, section 3).
