==========================================
Indigobird-DR bank protocol models
==========================================

1. Design
=========

Each sector of Indigobird-DR owns two banks, and the single SRAM port of a
bank serves three requesters: the writer of the sector, the own reader of
the same sector and the band reader of the sector before it. Event tags,
the count of ended events, the own pending flag and the two busy flags of
each bank and the registered copies of the neighbour's state decide who may
use a bank and whether an event was dropped. Two explicit-state models
check this protocol with the Murphi checker rumur. They are kept in
``model/protocol/`` and run by ``make model`` from the repository root
(``model/protocol/model.mk``, which the top Makefile can include).

The message model (``bank_messages.m``) follows *Indigobird-DR
track-duplicate merger*, sections 3.1, 3.2 and 4, with every step of every
agent as an atomic rule in any interleaving. The pipeline model
(``bank_pipeline.m``) is a cycle-by-cycle transcription of the receivers,
banks and readers of the RTL, with the copies and stalls that the RTL has
and nothing else, checked against the same sections at the feeder register.

2. Message model
================

2.1 Contents
------------

The agents and the state of the message model are given in the next table.

=================== =========================================================
Agent               State
=================== =========================================================
Fitter link k       Before marker, between events or inside an event, the
                    event number that the fitter sends (the data label)
Receiver k          Restarted, in event, stored, count of ended events,
                    stall flag
Bank k, b           Tag, own and band pending flags, valid and band map,
                    label of every SRAM word
Reader k            Part (own wait, own part, band wait, band part), event
                    number, address cursor
Copy in reader k    Count, both tags and both own-done flags of sector k+1,
                    renewed whole by a state message at any later time
Checker             Spec fate (stored or dropped) of each event still in use
=================== =========================================================

Every exchange between agents is a rule: a link word at the receiver, the
own and band decisions, one SRAM read, the own and band releases to a bank,
and the state message that renews a reader's copy. A release that a bank
does not expect (flag already clear or another tag), a state message that
takes a bank from a band reader that holds it or runs the count back, and a
restart marker at a running receiver are errors or flags. Every read is
checked against the label of the event that the reader asks for. A reset
clears every control register and leaves the SRAM words and maps, taken as
every address valid and in band with a label that no event carries, so that
a read of a stale word fails. After reset each link may send words that the
receiver must discard, then its marker, then the events.

2.2 Size and result
-------------------

The model runs as a ring of two sectors, each with two banks, one track ID,
at most one candidate an event and three events a run, after which the run
is reset and starts again. The links start an event only when every link
that has restarted has started the one before. A second marker is sent on
link 0 once a run. Figures come from the run ``MODEL messages`` of
``make model``.

============================== ==============================================
Figure                         Value
============================== ==============================================
States                         4,713,940
Rules fired                    28,211,141
Wall time, 4 threads           105 s
Result                         No error, no deadlock, liveness holds
============================== ==============================================

2.3 Properties
--------------

The checks of the message model are given in the next table.

=================================== =========================================
Check                               Kind
=================================== =========================================
One holder of each bank             Invariant: writer storing, own reader in
                                    its part, band reader in its part after
                                    the own release, at most one at a time
Reader parts match the bank         Invariant: tag equals the event, the
                                    pending flag of the part is set
Read returns the asked event        Assertion at every read, also against
                                    stale words from before reset
Stored or dropped as specified      Assertion at every own and band decision
Expected releases and messages      Error on any other
Readers never pass their sectors    Invariant
Stall flag only for a second marker Invariant
Every run can complete              Liveness, and rumur's deadlock detection
=================================== =========================================

2.4 Left out
------------

A first version with three sectors, two track IDs, two candidates an event
and event numbers modulo 8 was stopped after 15 minutes with more than 62
million states explored, and three sectors with one ID and one candidate did
not finish within four minutes on one thread. The run therefore leaves out the chain of band waits through a third
sector, several reads in one part and repeated IDs, which the pipeline model
covers, and event numbers that wrap. With three events a run the tags never
wrap, so the rule that a sector 2,048 events ahead is out of step is not
exercised. The skew between links is held below one event, and the message
model does not hold the RTL's timing, which the pipeline model adds.

3. Pipeline model
=================

3.1 Contents
------------

The pipeline model computes every register of the next cycle from the
current one, in the order of the RTL, for every sector. The next table
lists the registers that it holds, by RTL module.

==================== ========================================================
Module               Registers held
==================== ========================================================
``idr_top_receiver`` ``restarted``, ``in_event``, ``event_stored``,
                     ``event_count``, ``write_bank``, configuration (one bit
                     for the windows and one for ``phi_offset``), the SRAM
                     write register (``sram_write``, ``sram_id``,
                     ``sram_data``)
``idr_top_bank``     ``own_pending``, ``own_busy``, ``band_busy``, ``tag``,
                     ``valid_map``, ``band_map``, ``valid_groups``,
                     ``valid_first``, ``valid_first_word``, snapshot, SRAM
                     words and the SRAM read register
``idr_top_reader``   ``band_count_copy``, ``band_permission``, ``band_load``,
                     tag, map and offset copies, ``state``,
                     ``event_number``, ``fresh``, ``remaining_groups``,
                     ``remaining_first``, part and bank selects, sent and
                     load registers, the two-entry queue, the read register,
                     ``own_empty_bank`` and the feeder register
Checker              Spec record of each event in use (fate, snapshot, valid
                     and band set), and what each tile has received
==================== ========================================================

The map is 4 addresses in 2 groups of 2, so the group search, the first
group taken from registers and the later groups found a cycle ahead are all
exercised. The copies of ``band_groups``, ``band_first`` and
``band_first_word`` are computed from the copy of the band map, which is
loaded at the same edge. The one-hot select registers ``part_select``,
``word_part``, ``bank_select`` and ``compare_select`` are loaded from the
same two signals and are kept as one pair, and ``word_select`` equals
``remaining_first``. ``idle_bank`` equals ``write_bank`` outside an event
and is not held. Fields that nothing reads until they are loaded again (an
empty queue entry, the read register and feeder ID while not valid, the ID
and data of the write register when no write follows, the SRAM read
register after an idle cycle, the remaining groups of a fresh part, the
words of a bank at its event start) are left undefined, so that any use of
one stops the run.

Each fitter sends events of three shapes: an empty event, an event of
three candidates in two groups with two of them in band (``WIDE``), and an
event that writes one ID twice, in band and then out of band, and ends on a
separate end word (``REPEAT``). Words of an event follow each other without
idle cycles, idle cycles stand between events, and one configuration word
on each link and run changes the windows and the offset together.

3.2 Checks
----------

The checks of the pipeline model are given in the next table. The stream
check follows *Indigobird-DR track-duplicate merger*, section 3.2, for
every word at the feeder register.

========================================= ===================================
Check                                     Where
========================================= ===================================
One request on each SRAM port in a cycle  Every bank, every cycle
No write to a bank with a read queued or  Every SRAM write, from the write
in flight                                 register
Own and band decisions agree with the     Every decision
spec fate
Band map copy equals the stored event at  Every band decision on a stored
the decision                              event
Feeder word comes from event n            Label of the SRAM word that the
                                          feeder select picks, one-hot
Own, then band candidates in ascending    Feeder register
ID, every stored one exactly once
``fd_first``, ``fd_end``, ``fd_last`` and Feeder register
``fd_band`` as specified
Headers present exactly when the snapshot Feeder register, with the header
differs, windows before own offset, band  data against the snapshot
offset before the band part
Busy bank holds a stored event            Invariant
Bank free once both readers are past its  Invariant
event and hold none of its reads
Readers never pass their sectors          Invariant
No deadlock                               rumur, stuttering detection
========================================= ===================================

3.3 Size and result
-------------------

The model runs as a ring of two sectors in two configurations, shown in the
next table. Figures come from the runs ``MODEL pipeline`` and
``MODEL pipeline_long`` of ``make model`` with 4 threads.

=============== ====== ============= ============ ========== ================
Run             Events Configuration States       Wall time  Result
=============== ====== ============= ============ ========== ================
pipeline        3      one word      2,553,043    138 s      No error
pipeline_long   4      none          375,694      21 s       No error
=============== ====== ============= ============ ========== ================

Three events are the fewest in which a bank is busy at the first word of
its next event, so both runs contain dropped events, and the second run
also a bank used again after a drop. Both runs also contain events stored
from a first word in the cycle of the last own read and of the last band
read of their bank.

3.4 Left out
------------

The two input stages of each link, the SRAM clock gates, the repeat-ID
flag, the error flags, the stall counters and the lag compare are not
modelled. The stall counters only count, and a link that stops is covered
by the fitter's freedom to stay idle. Configuration words inside an event,
more than one configuration word a link and run, and idle cycles inside an
event are left out, and a reset is taken only at the start of a run, from
stale maps and SRAM words. Events of other shapes (one candidate, more than
two groups) and a ring of three sectors were not run, because two sectors
with three events already take about two minutes. Liveness was tried on a run of two events
and did not finish within 200 s, against 53 s without it, so the pipeline
model relies on deadlock detection.

4. Decisions
============

The specification left the following points open. Each was decided as the
RTL behaves, and both models use the decision. The decisions now stand in
*Indigobird-DR track-duplicate merger*, sections 3.2 and 3.6.

#. The fate of an event is decided by the busy flags of its bank
   (``own_busy``, ``band_busy``) in the cycle of its first word at the
   receiver. The flags are set at the event start and cleared by the
   readers' finishes of the next cycle (``own_finish_ahead``,
   ``band_finish_ahead``), taken from the read register inputs of the last
   read or from the decision that a part is empty. A bank whose last read
   is sampled in the cycle of the first word is therefore free, and the
   event is stored. The tag and the snapshot are written at the edge that
   samples the first word and the maps at the edge that samples each stored
   word. The SRAM takes each stored word one cycle later from the
   receiver's write register (``sram_write``, ``sram_id``, ``sram_data``),
   so the first write of the new event reaches the port in the cycle after
   the last read. ``own_pending`` is set at the event start, clears at the
   edge that samples the last own read and is used only for the band
   permission.
#. The own release reaches the band reader one cycle ahead of the pending
   flag. ``band_permission`` is registered from ``own_pending`` of the bank
   or from the emit of the last own read, so the first band read is sampled
   by the SRAM one cycle after the last own read, with no idle cycle and no
   overlap.
#. The permission is per bank, not per event. This is safe because a bank
   cannot start a new event before the edge that samples the band reader's
   last read of it.
#. A band reader whose band part is empty, or whose band event was
   dropped, sends its end header without waiting for reader k+1 to finish
   its own part. Section 3.2, step 4, says that it waits whenever the bank
   holds event n. The wait only matters for the shared SRAM port, which an
   end header does not use, so the specification should limit the wait to
   a band part that is not empty.
#. A stored event whose own part is empty still sends its windows and own
   offset headers when the snapshot differs. ``own_busy`` clears at the
   edge of the decision that the part is empty, and ``own_pending`` one
   edge later.
#. The band decision uses the copies of the neighbour's count, tags and
   band map, all loaded at the same edge, one cycle after the neighbour's
   bank was active. The copy of the count is one cycle late, so a band
   decision is one cycle later than a decision on the live count would be.
#. After reset only the tags (to 0), ``own_pending`` and the busy flags are
   cleared. The maps, groups, first-group registers and SRAM words keep
   stale contents.
   Events 0 and 1 after reset always find their banks free and are stored,
   so a tag of 0 left by reset never stands for a stored event 1, and the
   stale maps are cleared by the event start before any read.
#. A restart marker only restarts its own receiver. A link that has not
   restarted holds no other link, and the readers that need its sector
   wait.
#. A repeated ID rewrites the band bit, so an event whose only band
   candidate is repeated out of band has an empty band part and an end
   header.
#. A reset returns every control register to its reset value at once.
   Nothing of an event in flight survives a reset except SRAM words and
   maps, so a reset in mid-traffic leads to the same state as a reset
   between runs.

5. Counterexamples
==================

No counterexample of either model was a fault of the RTL or of the
specification. The counterexamples found while the models were written are
listed in the next table. All four were faults of the models and were
fixed there.

=== ================ ========================================== =============
No. Model            Trace summary                              Cause
=== ================ ========================================== =============
1   messages         Event 0 on sector 1 ends, reader 1 reads   Model: the
                     its own part, reader 0 takes the band      band reader
                     decision and enters its band part while    was counted
                     reader 1 still holds the bank. Invariant   as holder
                     "one holder" fails.                        while it
                                                                waits for the
                                                                release
2   pipeline         Tile 0 streams event 0 whose band event on Model: the
                     sector 1 is stored and empty. The band     checker read
                     reader releases the bank at once, sector 1 the bank at
                     stores event 2 there, and the end header   the feeder
                     reaches the feeder register after that.    stage instead
                     "band bank rewritten" fails.               of a record
                                                                of the event
3   pipeline         Feeder word of tile 0 while sector 1 has   Model: the
                     not yet started event 0. Read of an        checker read
                     undefined fate entry.                      the band fate
                                                                too early
4   pipeline         First candidate written to a bank: read of Model: the
                     an undefined SRAM word.                    SRAM's read
                                                                data on a
                                                                write cycle
                                                                was read
=== ================ ========================================== =============

Decision 4 differed from the earlier wording of section 3.2, step 4, which
has been corrected. It can be shown on the testbench. Link k+1 sends event n as a long event with no band
candidate, so reader k+1 is busy with its own part, while link k sends a
short event n. Tile k must then show the marker cycle of event n while
reader k+1 is still streaming its own part of event n, and no port
collision or data error may follow. A second scenario pins decision 1 from
both sides. On one link the first word of event n+2 reaches the receiver in
the cycle in which the last band read of event n of its sector is sampled,
and the bench must see the event stored. On another link it arrives one
cycle earlier, and the bench must see the drop flagged and the event
streamed as dropped on tiles k and k-1. Both scenarios stand inside the
bench's twelve runs, the first in the run ``test=empty`` and the second in
``test=overflow``. Each of them, and each planted fault of section 6.2
except the two on the write register (``fault_pipeline_3`` and
``fault_pipeline_5``), fails its run when planted in a copy of the RTL
(``tests/faults/``, described in the runs record *Bench scenarios and
survivors*).

6. Running the models
=====================

6.1 Make targets
----------------

``make model`` generates C from each model with rumur (``--threads 4``,
stuttering deadlock detection), compiles it with ``cc -O2 -mcx16`` and
runs it with a limit of 300 s. It prints the states, rules and wall time of
each run and exits nonzero on any error, deadlock, liveness failure or
time-out. Generated files and logs go to ``build/model/``. The figures of
sections 2.2 and 3.3 come from one run of ``make model``, which took 4 min
52 s in all, and the pipeline run fired 7,696,867 rules and the
pipeline_long run 1,131,992.

6.2 Self-test
-------------

``make model-selftest`` runs each model with one planted fault, selected by
the constant ``FAULT``, on one thread so that the first error found is
always the same. It exits 0 only when every fault stops its model with the
expected message. The faults and the messages of the last run are given in
the next table.

================== ===================================== =====================================
Run                Planted fault                         Checker's message
================== ===================================== =====================================
fault_messages_1   Writer stores into a busy bank        Own reader takes a stored event as
                                                         dropped
fault_messages_2   Own reader skips the tag compare      Own reader takes a dropped event as
                                                         stored
fault_messages_3   Band reader skips the wait for the    Band read while the own reader holds
                   own release                           the bank
fault_messages_4   A dropped event is not counted        Deadlock
fault_messages_5   Receiver accepts words before the     Own read returns another event
                   marker
fault_pipeline_1   Band reader takes the live count      Band map copy stale at the decision
                   instead of its copy
fault_pipeline_2   Band permission ignores the own       Two requests on one SRAM port in a
                   pending flag                          cycle
fault_pipeline_3   Write register loaded without the     Write to a bank that a reader still
                   store decision, so a dropped event    reads
                   writes its busy bank
fault_pipeline_4   Band permission taken without its     Two requests on one SRAM port in a
                   register                              cycle
fault_pipeline_5   SRAM write in the cycle of the store  Write to a bank that a reader still
                   decision, without the write register  reads
================== ===================================== =====================================
