==============================
Bench scenarios and survivors
==============================

1. Bench changes
================

The testbench keeps its twelve runs and their plusargs. Three mutants of
the tile survived the release bench, and two bank rules of the
specification (section 3.6) had no run that pinned them. The new checks
stand inside the existing runs, as the next table lists.

============== ================================================= ======================
Run            Added stimulus and check                          Catches
============== ================================================= ======================
every run      Each own slot behind an idle reader with no       Reorder pointer
               header must leave exactly 22 edges after the      starting at 4
               event's last link word, plus its index
reset          Edge twins in the first event after every reset,  Azimuth offsets not
               which runs under the reset configuration          reset
config         Odd sectors' ``phi_offset`` raised by 16, so      Bit 4 of the tile's
               neighbours differ in bit 4, and edge twins in     offset inverted
               all six events, also across the wrap from
               sector 7 to sector 0
empty          Events 528 and 529 with 120 own candidates and    End header that waits
               no band candidate on the odd sectors. Each even   for the next reader
               link's end marker must leave before the last own
               slot of the next link.
overflow       Events 12 to 14 with the fate of event 14 on      Bank free in the
               links 2 and 6 set against the last band read of   cycle of its last
               event 12                                          read
============== ================================================= ======================

An edge twin is a pair of candidates that tile k compares across the own
and band parts. The band twin keeps one of the lowest band IDs of sector
k+1 and gets chi2 0, and the own twin takes one of the two highest own IDs
of sector k with chi2 511 and the same curvature, tan-lambda and z0, so the
two stand side by side in the stream. Their global azimuths differ by
exactly the band twin's window, once on each side, so the band twin of
each pair is killed, and a global azimuth that is off by any amount in
either direction leaves one of them alive.

The specification states both the limit and the design's value of the own
latency. The bench had checked the limit of six edges to the first read,
and a design one edge slower passed at zero margin. It now also requires the
design's five edges, and every checked slot of every run meets both.

2. Tile survivors
=================

The tile's mutant run (``signoff run signoff/idr_tile.toml --only mutants``)
had listed three survivors.

Survivor 2 inverts bit 4 of ``offset`` in ``idr_tile_azimuth.sv`` (line 60).
The global azimuth of every candidate moves by 16, own and band alike, so
only an own and a band candidate whose offsets differ in bit 4 change their
distance, by 32. Nearly every configuration of the bench set neighbours'
offsets 2,048 apart, which agree in bit 4. The config run now gives
neighbours offsets that differ in bit 4 and places edge twins, and the
mutant run catches the mutant there. Its repeat fails in the first event
(``edge 69 link 2 event 0 band slot 0: expected valid=0``).

Survivor 98 starts the reorder read pointer at 4 instead of 5
(``idr_tile_reorder.sv``, line 82). The buffer is then read 12 cycles behind
capture, and the whole stream leaves one cycle late with no other change.
The exact latency check fails on the first checked slot of every run, and
the mutant run now catches it in the repeat run.

Survivor 5 ties ``u_azimuth.local_reset`` to 0 (``idr_tile.sv``, line 115).
In the RTL this leaves the own and band offset copies of the azimuth stage
at their values from before a reset, while the reader's record of what the
tile received returns to zero. An epoch whose configuration keeps an offset
at zero then sends no offset header, and the tile adds the stale offset.
The reset run now places edge twins in the first event of each epoch, and
the RTL change planted as ``tests/faults/tile_azimuth_reset.patch`` fails
it in every epoch (on link 0 first at edge 45 and, after the first reset,
at edge 631).

The sign-off mutant 5 still survives. Its repeat command
(``mutants/runs/5.log.cmd``, with each of the twelve tests) passes every
run, so that mutant leaves the offsets reset. The remaining part of
the change is that the four control flags of the azimuth stage
(``azimuth_candidate``, ``_windows``, ``_first``, ``_last``) are not reset.
No input that the specification allows can show it. In the first cycle of a
reset these flags may take a word of the reorder buffer, which the same
edge clears, and from the second cycle on they follow the cleared buffer.
The product stage, which is reset by the same ``local_reset``, drops the
stale flags at the second edge, because the shortest reset that the
specification allows holds ``local_reset`` for three cycles. Only a reset
of one cycle would let them pass. The same change planted by hand (the
flags without reset, the offsets with it) passes all twelve runs. Survivor 5
stays listed.

3. Bank rules and planted faults
================================

PM-1 corrected section 3.2, step 4, of the specification. A reader whose
band part is empty sends its end header without waiting for the next
reader's own part, because the header needs no SRAM read. In the empty run
the odd readers stream own parts of 120 words, and each even tile must
show its end marker first.

Decision 1 is pinned in the overflow run. Sector 1 sends event 12 with 20
candidates and sector 2 with 4, so reader 1 reads sector 2's two band
words right after its own part, and the last band read is sampled 45 edges
after the event's first word. Link 2's event 14 starts 43 edges after it
and reaches the receiver's decision in the cycle of that read, so it is
dropped and flagged, and tiles 2 and 1 stream it as dropped. Link 6 starts
one edge later against the same read of sector 5 and is stored. The model
cannot time these fates, so the scenario sets them. Starting link 2 one edge
later, or link 6 one edge earlier, fails the run, which shows that both sit
on the boundary.

Each fault is a small patch in ``tests/faults/``. ``make -f
tests/faults/faults.mk faults`` applies each one to a
copy of the RTL, builds the bench and runs the run named in the makefile,
and fails unless the patch applies, the bench builds and the run ends in
BENCH FAIL. The next table gives the result of that command, with the first
failure that each run printed.

===================== ======================= ========= =============================================
Patch                 Model fault or rule     Run       First failure
===================== ======================= ========= =============================================
end_header_waits      PM-1                    empty     link 0 event 528: end marker at edge 13096,
                                                        after the last own slot of link 1 at edge
                                                        13095
last_read_free        Decision 1              overflow  edge 1869 link 2 event 14 band slot 0
busy_bank_store       fault_messages_1,       overflow  edge 228: err_overflow[2] still low
                      fault_pipeline_3
own_tag_skipped       fault_messages_2        overflow  edge 311 link 0 event 3: expected end marker
band_release_skipped  fault_messages_3,       partial   edge 48 link 4 event 0 band slot 0
                      fault_pipeline_2
drop_uncounted        fault_messages_4        overflow  edge 703 link 1 event 3: expected end marker
marker_ignored        fault_messages_5        restart   edge 26: err_repeat[0] set, expected low
band_count_live       fault_pipeline_1        partial   edge 372 link 3 event 2 band slot 0
band_permission_live  fault_pipeline_4        partial   edge 57 link 4 event 0 band slot 0
tile_offset_bit4      Survivor 2              config    edge 69 link 2 event 0 band slot 0
tile_azimuth_reset    Survivor 5 in the RTL   reset     edge 45 link 0 event 0 band slot 0
tile_pointer_start    Survivor 98             workload  edge 290 link 0 event 1 own slot 0: expected
                                                        at edge 289
===================== ======================= ========= =============================================

The RTL can meet the counterexample of each of the nine planted faults.
Two pairs are one change in the RTL. The store decision and the bank's
event start both take the bank's free flag, so a writer that stores into a
busy bank (messages 1) and one that starts an event there (pipeline 3) are
the same patch. A band read emits on one permission term, so skipping the
wait for the own release (messages 3) and ignoring the own pending flag
(pipeline 2) are the same patch too. The release bench already failed on
all seven changes that come from the models, so these need no new
scenario. Uncounted drops end in a deadlock in the message model, while the
RTL's readers go on and stream a stored event's candidates where the
dropped one belongs. The first failure on a writer that uses a busy bank is
its missing overflow flag.

The makefile was seen to fail on three bad inputs. A fault paired with a
run that cannot show it (``end_header_waits:workload``) ended in "run
workload passes, not caught", a missing patch in "no
tests/faults/no_such_fault.patch", and a patch that breaks the build in
"run partial did not complete". Each failed the target.

4. Figures
==========

The figures before and after are given in the next table. Before comes from
the release bench, in the working tree ahead of any change for the tile's
mutants and in an export of commit ``38c815b`` for the rest. After comes
from the bench of this record. Each run wrote to an output folder of
its own, named in the last column.

======================= ============== ============== =============================
Figure                  Before         After          Runs (before, after)
======================= ============== ============== =============================
Tile mutants, all       28 of 30       29 of 30       mut_tile_before, mut_tile
Tile mutants, control   19 of 20       20 of 20       mut_tile_before, mut_tile
Top mutants, all        30 of 30       30 of 30       mut_top_base, mut_top
Top mutants, control    20 of 20       20 of 20       mut_top_base, mut_top
Tile lines              222 of 222     222 of 222     cov_tile_base, cov_tile
Tile branches           73 of 73       73 of 73       cov_tile_base, cov_tile
Top lines               588 of 588     588 of 588     cov_top_before, cov_top
Top branches            213 of 213     213 of 213     cov_top_before, cov_top
Bench, tile config      1.45 s         1.78 s         bench_tile_base, bench_tile
Bench, top config       1.36 s         1.99 s         bench_top_base, bench_top
======================= ============== ============== =============================

The runs were made with ``signoff run signoff/idr_tile.toml --only
mutants --out <folder>/mut_tile -j 4``, the same for the top, and
``--only coverage`` and ``--only design,bench`` for both levels, each with
its own folder. The bench time is the sign-off figure
``rtl_simulation_s``, which moves with the load of the machine. ``make
bench`` reported 2.0 s to 3.2 s for the twelve runs, without the build, and
every run passed at windows of 8, 16 and 18.

5. Open
=======

Survivor 5 of the tile stays listed (section 2). The checks hold for seed 1, the seed of the sign-off runs, and the
pinned fates of the overflow run rest on the timing of the RTL, so a
change of the reader's timing must move them.
