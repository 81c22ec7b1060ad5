==========================================
Indigobird-DR design review
==========================================

1. Review
=========

The architecture of Indigobird-DR was reviewed against the block requirements
before design work began. Every finding was shown with a concrete failing
case, and the architecture was then fixed. Findings DR-01 to DR-13 come from
that review, DR-14 to DR-17 from the review of release 1.1, DR-18 to DR-20
from the error flag clear of release 1.2, DR-21 to DR-25 from the review of
the 1.45 GHz speed grade of release 1.3, DR-26 and DR-27 from faults found
after release 1.3 in the bank turnaround and the timing of ``scan_en``, and
PW-1 from the power record of
release 1.0.1. A second reading of the revised architecture found R2-1 to
R2-3, whose fixes changed the event spacing, the handling of dropped events
and the restart rules. The fixes are part of *Indigobird-DR track-duplicate
merger* and of *Indigobird-DR interface*.

Release 1.2 adds a clear of the overflow and repeat flags by a configuration
word, because slow control must clear a sector's flags while the block runs,
without the reset that drops every event in flight. The clear is a functional
ECO on release 1.1's routed top. The frozen RTL stays, and the change is a
patch that the build applies to a copy of it.

Release 1.3 adds a speed grade at 1.45 GHz, so that the processor can raise
its trigger clock without a new block design. The grade implements the
function of release 1.2 again from synthesis at 689.7 ps, as the levels
``idr_tile_1450`` and ``idr_top_1450``, while release 1.2 keeps building with
unchanged layouts (*Indigobird-DR track-duplicate merger*, section 12). Its
review found the arithmetic of the period, the 70% stage fill, the SRAM power
of 4.3 mW for IR analysis and the split of the static drop into 0.75% and
2.25% sound.

2. Findings
===========

The findings are listed in the next table. Bench runs are named by their
plusargs, and a cover marked open does not exist yet. The table names the run
that covers each finding, and results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Sector k ends an event of 10 candidates at cycle 10 and sector k+1 an
       event of 3 at cycle 100. The last two own candidates wait in the group
       until the band header closes it and reach the port near cycle 124.
     - high
     - The reader marks the last own candidate with ``fd_end``, which closes
       the partial group at once.
     - Bench run test=partial, with a latency check on the own slots of every
       event.
   * - DR-02
     - An own part of 9 candidates makes a one-candidate group that is sorted
       while the first group still has six slots to send. With no
       back-pressure one group is overwritten.
     - high
     - A 16-position reorder buffer, read a fixed 11 cycles behind capture,
       takes each sorted group back into its own stream positions.
     - Bench run test=mix, bit-exact against the reference model.
   * - DR-03
     - The band part is known to be empty only when the neighbour's event has
       ended, long after the last own slot has left, so no own slot can carry
       the end of the event.
     - medium
     - ``last`` is set on the last band slot. An event with an empty band part
       ends with a marker cycle (last high, slot low) after its own slots.
     - Bench run test=empty, with empty band parts and wholly empty events.
   * - DR-04
     - 12 own and 3 band candidates with two configuration headers, a band
       header and an end header take 19 cycles for 15 candidates (0.79 a
       cycle), while the first rate figure still read 1.0.
     - medium
     - Configuration headers are sent only when a snapshot changes, and first,
       end and last are flags on candidate words. An end header is sent only
       for an empty band. The rate figure counts every cycle of a train of
       back-to-back events with band parts and partial groups.
     - Bench run test=workload, whose figure ``stream_slot_rate`` is held to
       1.0 by the locked goal.
   * - DR-05
     - ``rst_n`` is low from cycle 20 to 99 while link 0 is between events and
       link 1 is in mid-event. Receiver 1 numbers the tail of the old event as
       event 0, and tile 0 pairs every event of sector 0 with the previous one
       of sector 1 without a flag.
     - high
     - A restart marker is added at a reserved configuration address. After
       reset each receiver discards words until its marker, and the fitters
       send it on all links ahead of the same event.
     - Bench run test=reset, with minimum resets while every link is inside
       an event, markers at edges 0 and 1, and the design started from a
       random state. The sign-off gate-level runs repeat every bench run.
   * - DR-06
     - Links that send 256-candidate events back to back deliver one event
       every 256 cycles, while each event costs its reader the own and band
       reads, so the third event finds its bank busy. A dropped event had no
       place in the sequence.
     - high
     - The minimum spacing D_min is stated. A dropped event sets
       ``err_overflow``, keeps its event number and is streamed with no own
       part, so the sectors stay aligned (see R2-2).
     - Bench runs test=spacing (at D_min, no drop) and test=overflow (below
       D_min, flags set and later events bit-exact).
   * - DR-07
     - Link 5 stops after event 10. Readers 5 and 4 wait, the wait spreads
       round the ring, seven healthy sectors overflow and sector 5 raises
       nothing.
     - medium
     - A reader that waits 4,096 cycles sets ``err_stall`` for the sector it
       waits on. The stall itself stays, because the block must not invent an
       event that a fitter did not send. Recovery is reset and restart.
     - Bench run test=stall, checking the flag, the outputs during the stall
       and the recovery.
   * - DR-08
     - From an all-ones start the idle clock gates of the group and sort
       registers stay closed through reset. A stale group of seven slots then
       leaves ahead of event 0, or ``res_slot`` is unknown in a four-state run.
     - medium
     - Every clock gate is forced open while its local reset is active. The
       minimum reset length is three cycles.
     - Sign-off gate-level runs of every bench run from random and all-ones
       starts, and the four-state reset check (make reset-check).
   * - DR-09
     - ID 9 arrives in the band, then ID 4, then ID 9 outside the band. The
       bank holds two words for three inputs, and the neighbour tile still
       receives ID 9 as a band candidate.
     - medium
     - IDs are unique within an event. A repeat sets ``err_repeat``, the later
       word wins with one slot, and the band bit is rewritten on every write.
     - Bench run test=repeat, with repeats in and out of the band.
   * - DR-10
     - The 8 x 15-bit product with the constant folded in, a 23-bit add,
       saturation and the broadcast fanout need about 830 ps in LVT and 705 ps
       in SLVT with derate, against 718.7 ps available.
     - medium
     - Window formation takes two stages, the product and then the constant,
       saturation and broadcast.
     - Project checks check-stage-fill (placed timing at SS) and
       check-latency.
   * - DR-11
     - The SRAMs (64 mW) and the clock pins of about 37,000 flip-flops (about
       42 mW) alone give 1.07 W/mm2. With one M9 feed point per bump at 50 um
       pitch the drop reaches about 2.7% at 1.6 W/mm2, over the top's 2%
       share.
     - medium
     - The power density is stated, and each bump is modelled as feed points
       along the straps under its pad. The assumption is written in the
       integration notes.
     - Sign-off IR check of ``idr_tile`` and ``idr_top``. The sum of the two
       drops against 3% is open.
   * - DR-12
     - A tile input register feeding only the group slots, and a survivor
       register feeding only a result register, each use about 24% of the
       period. The rule had been narrowed to the middle stages.
     - medium
     - The 70% rule covers every tile stage except the survivor loop. The
       feeder word is captured straight into its group slot, and the survivor
       register drives the tile outputs.
     - Project check check-stage-fill, listing every tile stage.
   * - DR-13
     - The size check allows 1.5 times the locked cell value, so the tile
       would pass at 102,000 synthesized cells and the top at 120,000.
     - low
     - No change. The locked value is a ceiling at twice each estimate,
       because synthesis settings alone move the count by half. The planned
       310,000 placed cells are held by the project's own count.
     - First-synthesis cell count of each level and the chosen ``WINDOW``,
       recorded in runs/ (open).
   * - R2-1
     - With 20 own and 4 band candidates and an event every 24 cycles on
       every link, link 1 lagging by 10 cycles makes event 3 find its bank
       busy, at a spacing that was permitted.
     - high
     - The largest event start skew (S = 16 cycles) is stated and included in
       D_min. Every link passes the same two input register stages.
     - Bench run test=spacing, at D_min with links skewed by 16 cycles and no
       drop.
   * - R2-2
     - A count of dropped events cannot keep stored and dropped events in
       order. A reader blocked while later events fill both banks cannot tell
       which stored event is which.
     - high
     - Each bank carries its event number as a tag, and each sector counts
       the events that have ended. A reader compares the tag with its own
       event number.
     - Bench run test=overflow, with readers held by a long event while the
       short events behind it fill both banks.
   * - R2-3
     - A reset that ends between the restart markers of two links leaves one
       sector out of step for good, because link 0's marker in the last reset
       cycle is discarded.
     - high
     - The earliest edge for a marker is stated (edge 1). A marker at a
       running receiver sets ``err_stall`` and is ignored, and a sector that
       never restarts is flagged by its neighbours' stall counters.
     - Bench run test=restart, with markers before and at edge 0, at edge 1
       and later behind discarded words, and at a running receiver.
   * - DR-14
     - The flow hangs every SRAM clock pin on a buffer of its own from the
       ungated tree. Left so, the netlist's SRAM clock is ungated and nothing
       is saved. Left on an ICGx1, the pin sees 170 to 200 ps of delay and a
       transition beyond the clock-pin limit at SS, and the delay lands on
       the feeder reads.
     - high
     - The gate takes the buffer's place at the SRAM pin. The tree step tries
       it on each net up the tree from the nearest leaf, at four sizes in two
       flavours, and keeps the choice nearest the pin's release 1.0.1
       arrival at SS and FF.
     - Sign-off ``equiv`` (clock item), ``electrical`` and ``slack``, and the
       SRAM clock arrivals against release 1.0.1 in the runs record *Release
       1.1*.
   * - DR-15
     - A gate enable taken from the chip enable carries the late write
       decision, and needs 60 to 80 ps of setup at SS against 50 ps at
       ``ce_in``.
     - high
     - The enable is a flip-flop beside the bank, loaded with the next
       cycle's candidate on the link (one input stage ahead) and both
       readers' read register inputs. ``ce_in`` keeps its logic.
     - Sign-off ``slack`` at the gates' enable pins, four planted faults in
       ``tests/faults/`` (band reads, writes and own reads left off, and the
       enable a cycle late), each failing the bench.
   * - DR-16
     - A tile tree built with a skew bound above 30 ps moves the port
       registers away from the mean arrival and eats into the tile's hold at
       FF and the flat skew budget.
     - medium
     - The tile keeps its 30 ps bound, and the flat skew budget is split in
       *Indigobird-DR integration notes* between the top tree, the tiles, the
       delayed clocks of tiles 3 and 7 and the SRAM gates.
     - Sign-off ``clocks`` at both levels and ``make check-clock-flat``.
   * - DR-17
     - Pulling a link's first input stage to the mean clock arrival clears
       the port's hold, but the logic-free paths from stage 1 to stage 2 and
       from stage 2 to the SRAM pins then fall short and take the delay
       cells back.
     - medium
     - The top's added cells are counted by cause and its hold cells by the
       pins they delay, before any change (``make report-added-cells``).
     - Counts before and after in the runs record *Release 1.1*.
   * - PW-1
     - The SRAM's view charges 1.345 pJ on every clock edge whatever its
       enables: 58 mW of release 1.0.1's 185.4 mW at TT, while a sector's
       write bank is accessed 45 cycles in 72 on the workload and no bank is
       accessed at idle.
     - high
     - Each SRAM is clocked through a clock gate that opens only for a cycle
       with an access (DR-14, DR-15).
     - Block power at TT on the workload and at idle, release 1.0.1 against
       1.1, in the runs record *Release 1.1*.
   * - DR-18
     - The ECO's sign-off configuration as first planned fails the
       ``design`` and ``lock`` checks. It adds a thirteenth bench run where
       the sign-off command accepts twelve at most, and a configuration
       under a new name must include a locked limits file of that name.
     - high
     - The clear cases go into the existing runs test=overflow,
       test=repeat, test=stall, test=restart and test=config. The ECO is
       signed off with ``signoff/idr_top_eco.toml``, which includes
       ``signoff/idr_top_eco.limits.toml``, a copy of the top's limits.
     - SIGNOFF PASS of ``idr_top_eco`` in the release run, with ``design``,
       ``bench`` and ``lock`` among its checks.
   * - DR-19
     - A clear of ``err_stall`` hides a sector that stays out of step. With
       reader 4 held while link 4 sends on, the lag signal rises at a
       distance of 2,048 events and falls again when the 12-bit distance
       wraps. An early marker on link 3 that is discarded sets
       ``err_stall[3]`` after 4,096 cycles, and a later marker restarts the
       link, so after a clear nothing shows the wrong pairing of events.
     - high
     - The clear covers ``err_overflow`` and ``err_repeat`` only.
       ``err_stall`` stays high until reset.
     - Bench run test=stall, in which a clear after a stall leaves
       ``err_stall`` high, and the planted fault ``clear_stall``, which the
       patched bench must fail.
   * - DR-20
     - The same-edge rule cannot be seen or tested on the link. A clear
       sampled at edge C acts at C+2, while an overflow's flag rises at E+3
       and a repeat's at E+4 after their words at E. A clear right after a
       repeated ID leaves ``err_repeat`` high although the repeat came
       first, which a model that follows link order gets wrong, and the
       bench's flag windows of eleven edges cannot catch a clear that wins.
     - medium
     - *Indigobird-DR interface*, section 6, states for each flag how many
       edges the cause's word must precede the clear word, and the bench's
       model follows exactly those edges.
     - Clears one to three words after each cause in the patched bench,
       and the planted fault ``clear_wins``.
   * - DR-21
     - The grade's own files cannot leave release 1.2 unchanged as first
       planned. Every stage script of a level reads its own folder's setup
       (the floorplan also its power grid script), and the clock constraints
       fix 740.7 ps. With files of its own only for setup, floorplan, clock
       and ECO, the grade's scan, placement, routing and view stages would
       run release 1.2's setup, and the placement groups, the routed repair
       and the new period would land in files that release 1.2 reads, so its
       final DEF and GDS would change.
     - high
     - The grade has a flow folder of its own per level with every stage
       script, and its own clock and mode constraints. A file that release
       1.2 reads changes only where its result stays the same (*Indigobird-DR
       track-duplicate merger*, section 12.3).
     - Sign-off ``lock`` of release 1.2's levels, and the rebuild of release
       1.2 at the head compared with its recorded checksums
       (``runs/release12_checksums.rst``, ``make release12-check``).
   * - DR-22
     - The clear's bench patch was called locked but was not. The grade's
       function was to be judged by the locked testbench and a locked clear
       patch, while the lock held only the limits and the testbench. An edit
       of ``eco/bench.patch`` would pass ``lock``, and the documents would
       state a lock that did not exist.
     - medium
     - The documents no longer call the testbench or ``eco/bench.patch``
       locked. The lock holds the limits of every level, and the testbench
       and the bench patch change only with the function of both speed
       grades (DR-26).
     - The sign-off ``lock`` check of every level, and the bench runs of
       every level's sign-off.
   * - DR-23
     - The timing estimate was wrong. The period is 51.0 ps shorter with the
       same uncertainty, so release 1.2's layouts miss by 23.3 ps in the
       tile, 20.0 ps in the top and 37.9 ps flat, not by 21, 18 and 36 ps.
       The stage fill of 627.2 ps is the emptiest tile stage, which has room,
       so no tile stage needs more than 23.3 ps. The SLVT share of 16.95% was
       the placed top's alone, while the block's flat share is 9.0%.
     - medium
     - The estimate states these misses and names flat timing as the
       hardest, with the crossing paths and their levers. A first trial names
       the worst paths before any flow change. The SLVT share is counted flat
       and for each level on the final netlists (*Indigobird-DR
       track-duplicate merger*, sections 12.2 and 12.4).
     - First trial of release 1.2's layouts at 689.7 ps, with the worst paths
       of each level and of the flat block (``runs/first_trial_1450.rst``).
   * - DR-24
     - A larger tile fails the locked tile area. The tile is 5,212 um2 and the
       grade's locked ``die_area_um2`` goal is 5,300 um2, so growth beyond
       about 1.7% fails ``goals``. With the top's outline fixed at 204.66 x
       412.56 um, a taller tile narrows the channels rather than reaching
       their 12 um limit.
     - medium
     - The locked 5,300 um2 is stated as the cap on tile growth, and the top's
       bound is the channel width that the feeder repeaters, the clock and the
       routing need (*Indigobird-DR track-duplicate merger*, section 12.2).
       The grade's synthesis starts at 68.9% in release 1.2's tile, so the
       grade's tile is sized at 68% as release 1.2's is, 58.32 x 90.72 um
       (5,290.8 um2), and the top's centre channel narrows from 11.02 to
       9.29 um inside the fixed outline.
     - Sign-off ``goals`` (``die_area_um2``) of ``idr_tile_1450`` and
       ``idr_top_1450``, the project floorplan check of the grade
       (utilization setting, placed utilization, channels of at most 12 um),
       and runs 11 to 21 of ``runs/grade_1450_closure.rst``.
   * - DR-25
     - No reference exists for the release 1.2 checksums. Release 1.2's build
       no longer exists and no record holds a checksum of its final DEF or
       GDS. A rebuild that is to be unchanged by checksum has nothing to be
       compared with.
     - medium
     - Before the grade's first flow change, release 1.2 is rebuilt once from
       commit ``656838d``, and the checksums of its final DEF and GDS at both
       levels are recorded (*Indigobird-DR track-duplicate merger*, section
       12.3).
     - ``runs/release12_checksums.rst`` and the checksum comparison in
       ``make signoff`` (``make release12-check``).
   * - DR-26
     - The no-drop train with one band candidate drops every second event.
       Aligned links, unchanged configuration, ten events of ten candidates
       with one in band, first words 11 edges apart: a bank was busy until
       the edge that samples its last band read, E + 2N + B + 3 for a first
       word at edge E, while the store decision of event n+2 read the flags
       at E + 2(N + B) + 2. With B = 1 the bank came free one cycle late, so
       events 2, 4, 6 and 8 of every sector were dropped, ``err_overflow``
       was 0xFF and the slot rate 0.60.
     - error
     - The bank is free for the store decision from the cycle of its last
       read (busy flags cleared on the readers' finishes of the next cycle),
       and the SRAM takes each stored word one cycle after the decision,
       from a register beside the receiver, so that write never meets the
       read (*Indigobird-DR track-duplicate merger*, section 3.6, rule 1).
       The 23-cycle figure and the 17 cycles from read to slot are unchanged.
     - Bench run test=spacing (the train, which fails on the RTL before the
       change), run test=overflow (the boundary, stored in the cycle of the
       last read and dropped an edge earlier), the planted faults
       ``free_after_last_read`` and ``free_before_last_read``, and the
       pipeline protocol model (*Indigobird-DR bank protocol models*).
   * - DR-27
     - ``scan_en`` is timed in no mode. Both clock constraints held it by
       case analysis, 0 in ``func`` and 1 in ``shift``, so its input budgets
       constrained nothing, the delay of the scan enable network to every
       scan enable and clock gate test enable was never measured, and the
       shift models carried no ``scan_en`` arc.
     - error
     - ``scan_en`` is data in the shift mode, timed at the shift period at
       SS and FF against the top's 20% and the tile's 60% budgets, in the
       flow from the clock tree on and in sign-off, and the shift models
       carry its arcs (*Indigobird-DR integration notes*, section 4).
     - Sign-off ``slack`` of every level in the shift mode and the view
       checks of the shift models.

3. Floorplan review
===================

The floorplan for the 2:1 outline (*Indigobird-DR track-duplicate merger*,
section 9) was read against the block requirements alone, without the RTL,
the flow or the runs. Its findings are listed in the next table. FP-1, FP-4
and FP-5 were fixed in the text of section 9. The risks name the run or check
that judges them.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FP-1
     - The fixed widths of 78.8 um do not follow from the named parts
       (strip 16.72 um and band 20.5 um give 76.6 um), and the table's x
       positions hold gaps that are not stated.
     - error
     - Section 9 now lists margin, strip, halo (1.08 um) and band (20.52 um)
       and the snapping of band edges and tile origins.
     - Project check check-floorplan (aspect ratio and channels).
   * - FP-2
     - The east column at x = 107.784 um is off the 0.432 um grid of the
       west column, so its M5 tracks could be half a pitch off the top's.
     - error
     - No change. The offset is deliberate: mirroring moves the tile's pins
       by half an M5 pitch, and the offset puts them back on track. Section 9
       now says so.
     - Routed top with no router violation at the tile pins (route record of
       the top).
   * - FP-3
     - The tile of 5,212 um2 starts at slightly over 68% of the cell area of
       a 5,220 um2 estimate.
     - note
     - No change. The width is rounded to 0.432 um steps from the cell area
       at 68% of the core, not of the die.
     - Floorplan summary of the tile.
   * - FP-4
     - The bank positions have no y coordinate and the halo is not stated.
     - error
     - Section 9 gives the bank rows and their offsets.
     - Floorplan report ``idr_top.macros.rpt``.
   * - FP-5
     - The link pin counts (79 and 83) are not derived, and the scan and
       error-flag pins are not placed.
     - note
     - Section 9 lists the pin groups of each link with counts and edges.
     - Project check check-floorplan (pin sides).
   * - FP-6
     - Links 4 to 7 enter on the west edge but are received in the east band,
       about 166 um away.
     - risk
     - No change. The first input stage stands in the west band and the
       second in the east band, so the crossing has a whole cycle.
     - Sign-off timing of the top, flat timing.
   * - FP-7
     - The results of west-column tiles cross the east column to the east
       edge.
     - risk
     - No change. The port registers stand in the east band and the tile's
       ``res_*`` budget is 180 ps.
     - Sign-off timing of the top.
   * - FP-8
     - The band feeders of tiles 3 and 7 cross both tile columns, about
       150 um, with no pipeline stage to spare.
     - risk
     - Repeaters in the channels on M6, and two more clock buffers at the
       clock pins of tiles 3 and 7 for the clock derate on that crossing.
     - Sign-off timing of the top, flat timing.
   * - FP-9
     - All east-west crossings share M6 with the supply via stacks.
     - risk
     - No change.
     - Global route overflow of the top placement, router violations.
   * - FP-10
     - The supply grid and the split of the 3% drop between the levels are
       not stated in the section.
     - risk
     - The grid and the drop shares are given in *Indigobird-DR
       integration*.
     - Sign-off IR check of both levels, project check check-ir-sum.
   * - FP-11
     - The farthest tile clock pin is about 450 um from the clock entry, and
       no split of insertion and skew between the levels is given.
     - risk
     - No change.
     - Project check check-clock-flat (flat insertion and skew).
   * - FP-12
     - Hold at the SRAM inputs at the fast corner.
     - risk
     - Each SRAM is clocked from the ungated register tree, and hold repair
       has the band in front of the SRAM pins.
     - Sign-off timing of the top at FF.
   * - FP-13
     - The band width of 20.5 um is said to suffice without a density
       figure.
     - note
     - Section 9 gives the top's cell area from the placement run.
     - Top placement record.

4. Bank protocol models
=======================

The bank protocol was model-checked in a message model and a cycle model of
the RTL's receiver, bank and reader pipeline (*Indigobird-DR bank protocol
models*, ``make model``). No counterexample was a fault of the RTL. The
points that the models had to decide are now rules of the specification,
and the one that changed its wording is listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PM-1
     - A band reader whose band part is empty or dropped sends its end
       header without waiting for reader k+1's own part, while section 3.2,
       step 4, said that it always waits.
     - low
     - The specification now limits the wait to a non-empty band part. The
       end header uses no SRAM read, so no port collision can follow.
     - Cycle model ``pipeline`` (one request per SRAM port a cycle), and the
       bench run ``test=empty``, which fails on the earlier wording planted
       in the RTL (``tests/faults/end_header_waits.patch``).

5. Mutant survivors
===================

The sign-off mutant run of the tile draws its mutants from the tile's RTL
and runs the block's testbench on them. Three survived the release 1.0
bench. The bench was given a test for each, and the one that no allowed
input can show is listed in the next table (*Bench scenarios and
survivors*).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MU-1
     - Bit 4 of the tile's azimuth offset inverted (``idr_tile_azimuth.sv``,
       line 60) survived, because neighbouring sectors' offsets in the bench
       agreed in that bit.
     - low
     - The run ``test=config`` gives odd sectors offsets 16 higher and places
       candidate pairs at both window edges, also across the wrap.
     - Tile mutant run, ``tests/faults/tile_offset_bit4.patch``.
   * - MU-2
     - The reorder read pointer starting at 4 instead of 5
       (``idr_tile_reorder.sv``, line 82) survived, because it adds one cycle
       of latency that the six-edge limit allows.
     - low
     - Every run now checks the design's own latency of five edges to the
       first read as well as the limit.
     - Tile mutant run, ``tests/faults/tile_pointer_start.patch``.
   * - MU-3
     - ``u_azimuth.local_reset`` stuck at 0 (``idr_tile.sv``, line 115)
       survives. The mutant leaves the azimuth stage's four control flags
       without reset.
     - none
     - No allowed input shows it. The product stage takes the same reset and
       drops the stale flags at the second edge, and the shortest allowed
       reset holds for three cycles. Only a one-cycle reset would pass them.
       Kept listed as a survivor.
     - The RTL change with the offsets left unreset fails ``test=reset``
       (``tests/faults/tile_azimuth_reset.patch``).
