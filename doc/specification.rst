==========================================
Indigobird-DR track-duplicate merger
==========================================

1. Design
=========

Indigobird-DR is the track-duplicate merger of a Level-1 track-trigger
processor. One block serves the eight azimuthal sectors of one detector half,
and the processor holds two blocks. The linearized track fitters deliver
candidates and configuration words on eight sector links. The block stores each
sector's event in one of two ping-pong SRAMs, streams it together with the
overlap band of the next sector to a merger tile, and sends every candidate to
the vertexing block with a flag that tells whether it survived duplicate
removal.

The block is built on ASAP7 at 1.35 GHz (period 740.7 ps), and release 1.3
adds a speed grade at 1.45 GHz (section 12). It contains eight
identical hardened tiles (``idr_tile``, instances ``u_tile0`` to ``u_tile7``)
under the top level ``idr_top``. The top holds sixteen 256x64 SRAMs, the link
receivers, the bank writers, the readers, the feeder multiplexers and the output
registers. The whole block is about 284,000 placed cells at a window depth of
18, the top of its range (section 8).

Tile k merges sector k. Its stream is sector k's event (the own part) followed
by the overlap band of sector k+1 modulo 8 (the band part). Output link k
carries tile k's results.

2. Link words
=============

2.1 Word kinds
--------------

Each link is sampled at every rising edge of ``clk``. The word kind follows
from ``fit<k>_valid``, ``fit<k>_cfg`` and ``fit<k>_last`` as the next table
shows.

====== ====== ====== ==========================================================
valid  cfg    last   Meaning
====== ====== ====== ==========================================================
0      x      0      Idle
0      x      1      End of event. With no candidate before it, an empty event
1      0      0      Candidate
1      0      1      Candidate, last word of the event
1      1      x      Configuration word for register ``fit<k>_id``
====== ====== ====== ==========================================================

An event is every candidate word since the previous end of event, up to and
including the next word with ``last`` high. The first word of an event is its
first candidate, or its end word when it has none. Configuration words may
stand anywhere, also between the candidates of an event, and their ``last``
bit is ignored.

2.2 Parameter word
------------------

A candidate carries its track ID on ``fit<k>_id[7:0]`` and its parameters on
``fit<k>_data[63:0]``, packed as the following table gives. Signed fields are
two's complement.

============== ======== ======== ==============================================
Field          Bits     Type     Meaning
============== ======== ======== ==============================================
curvature      [63:49]  signed   Track curvature
phi            [48:37]  signed   Local azimuth about the sector centre
tan_lambda     [36:21]  signed   Dip angle tangent
z0             [20:9]   signed   Longitudinal impact parameter
chi2           [8:0]    unsigned Fit quality, lower is better
============== ======== ======== ==============================================

Track IDs are unique within an event. A repeated ID in a stored event sets
``err_repeat[k]``, the later word replaces the earlier one, and the pair gets
one output slot at the place of the ID. Repeats in a dropped event, and words
before the restart marker, set no flag.

2.3 Configuration registers
---------------------------

Each sector has its own register set, written only from its own link by a
configuration word. The register address is ``fit<k>_id``, and the value is
taken from the low bits of ``fit<k>_data``. Every register resets to zero. The
registers are listed in the next table.

======= ================== ====== =============================================
Address Register           Bits   Meaning
======= ================== ====== =============================================
0x00    phi_offset         14     Sector azimuth on the global 14-bit circle
0x01    curvature_window   15     Curvature match window
0x02    tan_lambda_window  16     Tan-lambda match window
0x03    z0_window          12     z0 match window
0x04    phi_window_const   12     Constant term of the azimuth window
0x05    phi_window_coef    8      Curvature coefficient of the azimuth window
0x06    band_limit         12     Signed; local phi at or below it is in band
0x07    error_clear        2      Command that clears error flags, section 3.5
0xFF    restart            none   Restart marker, see section 4
======= ================== ====== =============================================

Other addresses have no effect, and data bits above a register's width are
ignored. Configuration words take effect also while the link's current event
is being dropped. A register write applies to every event whose first word
arrives after it on the same link. Each bank keeps a snapshot of its sector's
registers, taken at the event's first word, and every later use of that event
reads the snapshot. The ``error_clear`` word at 0x07 is a command, not a
register. It holds no value, is not part of the snapshot and acts only on the
sector's own error flags (section 3.5).

3. Storage and streaming
========================

3.1 Banks and event numbers
---------------------------

Each sector owns two banks. A bank is one ``idr_sram_256x64`` around one
``fakeram_256x64``, a 256-bit valid map, a 256-bit band map, the configuration
snapshot and an event tag. A candidate is stored at address = track ID.

The SRAM is clocked through a clock gate of its own, because the macro draws
its clock-edge energy whatever its enables. The gate's enable is a flip-flop
beside the bank, loaded with the bank's accesses of the next cycle: a
candidate word at the receiver while the bank is its write bank, and the read
register inputs of the own reader and of the band reader. It is a superset of
the chip enable, because it leaves out the store decision. The SRAM's ``ce_in``, ``we_in`` and address
are the same as without the gate. In a cycle without an access the macro is
not clocked and holds its read data, and no logic uses the read data of such
a cycle.

Receiver k numbers the events of its link from 0 after the restart marker, and
counts every event that ends, stored or dropped. Event n goes to bank n mod 2.
If that bank is free at the event's first word, the event is stored there, the
maps are cleared, the tag is set to n, and each candidate sets its valid bit
and rewrites its band bit (local phi at or below the snapshot's band limit).
If the bank is still busy, the whole event is dropped, and ``err_overflow[k]``
is set. A bank is busy from the first word of its event until both readers that
use it have finished it: reader k with its own part and reader k-1 with its
band part. A reader decides each part when at most one item is still queued
ahead of its reads (a header, an end header, or the candidates of one block
of 16 track IDs, a band block that waits for reader k+1 included), and it
finishes a part that has no candidate one cycle after that decision. The
SRAM takes each stored word one cycle after the store decision, from a
register beside the receiver, so a bank can take a new event from the
cycle of its last read (section 3.6).

A reader knows that event n of a sector was dropped when the sector has counted
event n as ended and the bank n mod 2 does not hold tag n. Tags and event
numbers are 12 bits. A sector whose count runs 2,048 or more events ahead of a
reader that uses it is out of step: ``err_stall`` is set for it, and its
results are undefined until reset and restart.

3.2 Reader sequence
-------------------

Reader k streams event n to tile k on the feeder bus in the following order.

1. It waits until sector k has counted event n as ended.
2. If the bank holds event n and its snapshot differs from the configuration
   that tile k last received, it sends a windows header if any window field
   differs and an offset header if ``phi_offset`` differs.
3. It reads the valid map in ascending address order, one SRAM read a cycle,
   and sends each candidate with ``fd_band`` low. The last own candidate
   carries ``fd_end``. A dropped event has no own part and sends no header.
4. It waits until sector k+1 has counted event n as ended and, if that bank
   holds event n with a non-empty band map, until reader k+1 has finished
   its own part of event n, because both readers share the single SRAM
   port. This wait is contention. An end header uses no SRAM read, so it
   does not wait for reader k+1.
5. If sector k+1's bank holds event n with a non-empty band map, it sends a
   band offset header when that snapshot's ``phi_offset`` differs from the
   band offset that tile k last received, then reads the band map in ascending
   address order with ``fd_band`` high. The last band candidate carries
   ``fd_end`` and ``fd_last``.
6. Otherwise it sends one end header carrying ``fd_last``.

Headers stand directly ahead of their part, the windows header before the
own offset header. The first word of the event's stream carries ``fd_first``,
whatever its kind.
The own part of event n+1 follows the band part of event n with no idle cycle
when it is ready. No idle cycle stands inside a part. A dropped event on sector
k with an empty band part is therefore streamed as one end header with
``fd_first`` and ``fd_last``. The reader's record of what tile k last received
and the tile's configuration copies both reset to zero.

3.3 Feeder headers
------------------

A header word has ``fd_valid`` and ``fd_header`` high. Its kind is given by
``fd_id`` as the next table shows.

======= ============== ==========================================================
fd_id   Header         fd_data
======= ============== ==========================================================
0x00    Windows        [14:0] curvature, [30:15] tan-lambda, [42:31] z0,
                       [54:43] phi constant, [62:55] phi coefficient
0x01    Own offset     [13:0] phi_offset of sector k
0x02    Band offset    [13:0] phi_offset of sector k+1
0x03    End            none; carries ``fd_last``
======= ============== ==========================================================

``fd_band`` is high on band offset and end headers and low on the others. The
tile does not use it on header words.

3.4 Event spacing, skew and overflow
------------------------------------

Every link passes the same number of input register stages (two) before its
receiver, so that links 4 to 7, which are carried across the array to the east
strip, keep their timing relation to links 0 to 3.

The fitters keep the skew between the starts of the same event on any two
links at most S = 16 cycles. For event n on reader k, let T(k) be its own
candidates, the band candidates of sector k+1, its header words and one end
header if the band part is empty. Let N(k) be the candidates and header words
of sector k's own part and B(k) the band candidates of sector k. A bank stays
busy while its event arrives, while its own part is read, and while the
neighbour reads its band part, so a long event needs more than T(k). No event
is dropped when the first words of consecutive events on every link are at
least

   D_min = max over k of max(T(k), max(N(k-1), N(k)) + ceil(B(k) / 2)) + S + 12

cycles apart. The margin of 12 cycles covers the receive pipeline, the write,
the reader's start and the hand-over of the shared SRAM port. D_min is a
sufficient spacing, not a necessary one. Aligned links with unchanged
configuration, band parts that are not empty and a spacing of exactly own
plus band candidates keep every reader busy without a drop, which the
workload run of the testbench checks, and the spacing run with one band
candidate an event.
Spacing below D_min may drop events, and every drop is flagged and keeps the
sectors aligned.

3.5 Stall and error flags
-------------------------

A link that stops sending stops its own tile and, through the band wait and
the banks that stay busy, every other tile in turn. The block invents no event.
Reader k counts the cycles that it waits in step 1 while sector k+1 has already
counted event n as ended, and the cycles that it waits in step 4. When one such
wait reaches 4,096 cycles, ``err_stall`` is set for the sector waited on. A
wait starts 18 cycles before the reader's previous output cycle (slot, marker
or header) reaches the port, and a wait in step 1 no earlier than the third
edge after the edge that samples sector k+1's last word of the event.
``err_stall`` rises at the 4,096th edge of the wait.
The readers behind the stopped sector then block in turn on banks that stay
busy, so ``err_stall`` spreads round the ring after the first flag. Recovery
is reset and restart.

Each error flag rises within four cycles of the edge that samples the word
that causes it. ``err_stall`` stays high until reset. ``err_overflow[k]`` and
``err_repeat[k]`` stay high until reset or until an ``error_clear`` word on
link k clears them, with data bit 0 for the overflow flag and bit 1 for the
repeat flag. This clear was added in release 1.2 by the patch
``eco/rtl.patch`` (section 11). The word is ignored before the link has restarted,
may stand between the candidates of an event and leaves the other sectors'
flags alone. A stall is never cleared by a word, because it marks a sector
that is out of step, which only reset and restart recover, and several of its
causes end while the fault remains (a lag count that wraps, or a discarded
early marker followed by a later one).

The clear acts a fixed number of edges after its word, and a set that
reaches a flag at the same edge as a clear wins, so no error is lost. A cause
whose word lies only a few words ahead of the clear word therefore leaves its
flag high. How far ahead each cause must be is given in *Indigobird-DR
interface*, section 6.

3.6 Bank rules
--------------

The sharing of a sector's banks between its writer, its own reader and the
neighbour's band reader follows the rules below, which the protocol models
of the bank (*Indigobird-DR bank protocol models*) check for ownership,
data, order and deadlock.

1. An event's fate is decided by the busy flags of its bank in the cycle of
   its first word at the receiver. The busy flags clear one edge before the
   pending flags, so a bank whose last read is sampled in that cycle is free
   and the event is stored, and one whose last read is sampled an edge later
   is busy and the event is dropped. The SRAM takes each stored word one
   cycle after the store decision, so that first write reaches the SRAM in
   the cycle after the last read.
2. The own reader's release reaches the band reader one cycle ahead of the
   bank's pending flag, so the first band read reaches the SRAM in the cycle
   after the last own read, with no idle cycle and no overlap.
3. The band permission is held per bank, not per event. A bank cannot start
   a new event before the band reader's last read of the bank.
4. A stored event whose own part is empty still sends its windows and own
   offset headers when the snapshot differs, and releases the bank one cycle
   after the part is found empty.
5. The band decision uses registered copies of the neighbour's count, tags
   and band map, all loaded at the same edge, one cycle after the
   neighbour's bank was active.
6. Reset clears the tags (to 0) and the pending and busy flags only. Maps, groups and
   SRAM words keep stale contents. Events 0 and 1 after reset always find
   their banks free and are stored, so a tag of 0 left by reset never
   stands for event 1, and each event start clears its map before any read.
7. A restart marker restarts its own receiver only. A link that has not
   restarted holds no other link, and the readers that need its sector
   wait.
8. A repeated ID rewrites the band bit, so an event whose only band
   candidate is repeated outside the band has an empty band part and is
   closed by an end header.
9. A reset returns every control register to its reset value at once, so a
   reset in mid-traffic leaves the same state as a reset between runs,
   apart from SRAM words and maps.

4. Reset and restart
====================

``rst_n`` is synchronous and active low. It is registered once in the top near
the southwest corner and once more at each tile's input, and then fans out as
data. Every clock gate is forced open while its local reset is active. The
minimum reset length is three consecutive edges that sample ``rst_n`` low: the
two reset register stages and one cycle. SRAM contents are not reset. The top
sends no feeder word to a tile before the tile has left reset.

Let edge 0 be the first rising edge at which ``rst_n`` is sampled high. Link
words sampled at edge 0 or earlier are discarded, and words from edge 1 on are
accepted. After reset each receiver discards every word until its link
delivers the restart marker. The event that starts after the marker is event 0.
The fitters send the marker on all eight links ahead of the same event, at edge
1 or later. A restart marker that arrives at a receiver that has already
restarted is an error: it sets ``err_stall[k]`` and is otherwise ignored, so
that a sector that missed its marker shows as a stall on both neighbours and
the block needs reset. A marker sent ahead of a later event on one link than
on the others cannot be detected, and leaves that sector out of step until
reset.

From the second rising edge that samples ``rst_n`` low until the first result,
every ``vtx<k>_slot``, ``vtx<k>_valid`` and ``vtx<k>_last`` is low, and every
error flag is low until its cause occurs. The reset register adds the one edge
of delay.
``vtx<k>_band``, ``vtx<k>_id`` and ``vtx<k>_data`` carry meaning only in a
cycle with ``vtx<k>_slot`` high.

5. Tile function
================

5.1 Groups, sort and order
--------------------------

The tile captures each feeder word straight into its slot of the current
group. A group closes at eight candidates, at ``fd_end``, at a header word and
at an idle cycle, so own and band candidates never share a group. A bitonic
network of six compare-exchange layers sorts each group by chi2, lower first,
and by the lower track ID on a tie. The sorted group is written back into the
stream positions that its words arrived in, in a 16-position buffer read a
fixed 11 cycles behind the capture. Headers and idle cycles keep their
positions, so the stream leaves at one word a cycle.

5.2 Global azimuth and windows
------------------------------

The global azimuth of a candidate is (phi_offset + phi) modulo 2^14, with phi
sign-extended, using the own offset for own candidates and the band offset for
band candidates. The azimuth window of candidate i is

   w_phi(i) = min(4095, phi_window_const + ((phi_window_coef x abs(curvature(i))) >> 8))

The product is truncated by the shift and the sum saturates at 4,095.

5.3 Match and survivor rule
---------------------------

The window depth W is the tile parameter ``WINDOW``, accepted from 8 to 18.
The block uses 18, chosen at the first synthesis to come nearest to the planned
block size (section 8). Candidate i is compared with each of the W preceding
candidates of the same
event in output slot order (after the group sort), headers not counted. It matches candidate j when all
four of these hold, with every window inclusive:

- abs(curvature(i) - curvature(j)) <= curvature_window
- abs(d) <= w_phi(i), where d is global phi(i) - global phi(j) taken modulo
  2^14 into the range -8,192 to 8,191
- abs(tan_lambda(i) - tan_lambda(j)) <= tan_lambda_window
- abs(z0(i) - z0(j)) <= z0_window

Candidate i is killed if it matches any such j that survived. The first
candidate of an event always survives. Windows come from the tile's
configuration for the event (sector k's snapshot), for band candidates too.
When sector k's own event was dropped, no configuration header is sent, and
its band candidates are compared with the configuration that the tile last
received.

5.4 Output
----------

Every candidate produces one slot with ``res_slot`` high and ``res_valid``
high if it survived. ``res_data`` and ``res_id`` are the word as received,
``res_band`` is ``fd_band``, and ``res_last`` is high on the last band slot.
An end header gives one marker cycle with ``res_last`` high and ``res_slot``
low, after the own slots. The top registers tile k's results once in the east
strip and drives them on output link k.

6. Pipeline and latency
=======================

The latency target runs from the edge at which the SRAM samples the read
address of a group's last candidate (cycle 0) to the cycle in which that
group's last slot is at the output port. It is at most 21 cycles. The planned
stages are given in the next table, which reaches 17.

====== ============================================ ==========================
Cycle  Stage                                        Register
====== ============================================ ==========================
0      SRAM read                                    inside the macro
1      Feeder bus, own or band bank selected        group slot in the tile
2-4    Sort, two compare-exchange layers a stage    sort registers, reorder
5-11   Earlier slots of the group leave             reorder buffer
12     Reorder read, global azimuth, abs curvature  azimuth register
13     Window product                               product register
14     Window constant, saturation                  broadcast register
15     Match, partial survivor reduction            match register
16     Survivor decision                            survivor, drives ``res_*``
17     Top output, east strip                       port register
====== ============================================ ==========================

Every stream word leaves the tile a fixed number of cycles after it is
captured, so each candidate's slot reaches the port exactly 17 cycles after its
SRAM read. With the reader idle and the configuration unchanged, the first own
read of an event is issued (the SRAM samples its address) 5 cycles after the
edge that samples the event's last link word.

The survivor loop takes one cycle. The kill of candidate i is the match with
candidate i-1 and its survival, or the partial result for candidates i-2 to
i-W, reduced one stage earlier with their already known survivor bits. Every
other register-to-register stage in the tile, from the group slots to the
survivor register, uses at least 70% of the period (518 ps of data arrival)
at the slow corner. The candidate broadcast register is cloned after global
placement so that no clone drives more than 24 comparator inputs.

7. Clocks, modes and test
=========================

The block has one clock, ``clk``, entering at the southwest corner. The modes
are given in the next table.

====== ========== ========== ====================================
Mode   Period     scan_en    Use
====== ========== ========== ====================================
func   740.7 ps   0          Normal operation
shift  5.0 ns     timed      Scan shift through every chain
====== ========== ========== ====================================

In the shift mode ``scan_en`` is data. The chip's test controller raises it
before a shift and lowers it for the capture cycle, and it is timed at the
shift period from its pin to every scan flip-flop's enable and every clock
gate's test enable against its input budget (*Indigobird-DR integration
notes*, section 4).

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, both with 5% OCV,
22 ps setup and 8 ps hold uncertainty. Every flip-flop is a scan flip-flop.
Each tile has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), and the top
has eight chains of its own flip-flops, so the top has 40 scan inputs and 40
scan outputs. Tile k uses ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``, and
the top's own chains use bits 32 to 39. Clock gates (``idr_clock_gate``
around the kit's ICG cells) gate the group, sort, window and map registers and
each SRAM when idle, with their test enable on ``scan_en``. Each tile clock
gate is open only in a cycle in which a valid word enters the registers that
it clocks, or during the tile's local reset.

During shift every SRAM is clocked, and its ``ce_in``, ``we_in``, address and
write data follow the shifting flip-flops, so the SRAM may be read and written
at any address. SRAM contents are therefore undefined after shift, as they are
after reset, and the block must be reset and restarted before functional use.
Every flip-flop takes its scan input during shift, so no read data of that
time is captured.

8. Size
=======

The plan estimated 34,000 cells for a tile at W = 16 and 40,000 for the top's
own logic. The first synthesis of both levels (slow corner, three threshold
flavours, register names kept) gave the counts in the next table. A window
entry costs about 300 cells, because the broadcast register carries
precomputed inclusive bounds, so each comparator is two magnitude compares
instead of a subtraction, an absolute value and a compare.

============================ ============ ============ ==================
Level                        W = 8        W = 16       W = 18 (chosen)
============================ ============ ============ ==================
Tile, cells                  16,554       18,951       18,554
Top, own cells               61,555       61,555       61,555
Block, 8 tiles and top       193,987      213,163      209,987
============================ ============ ============ ==================

The W = 8 and W = 16 tile counts come from trial runs of the same RTL, and the
W = 18 count from the flow's synthesis, which keeps every register. The
requirements estimate 310,000 placed cells, which assumed about 1,600 cells a
window entry. Since an entry costs about 300, the block stays below that even
at the top of the range, so W is set to 18 and the planned size is stated as
measured. Synthesis now gives 226,701 cells (8 x 19,302 and 72,285), and scan,
cloning, the clock trees and timing repair bring the routed block to about
284,000 (8 x 22,519 in the tiles and 103,622 at the top in the release
layout).
No logic is added and none is cut to reach a size.

9. Floorplan
============

The die is 204.660 um wide and 412.560 um tall (2.02:1, 84,434 um2). Across
the die, from west to east, it holds a margin of 1.08 um, an SRAM strip of
16.72 um, a halo of 1.08 um, a logic band of 20.52 um, the west tile column,
the centre channel, the east tile column, a second band, halo and strip, and a
margin. These fixed widths add up to 2 x 39.4 = 78.8 um. The band edges are
snapped to the 0.054 um site and the tile origins to a 0.432 um grid, which
adds 1.0 to 1.1 um at each side. Down the die it holds a margin of 1.08 um, an
edge band of 7.56 um, four tile rows with three channels of 10.8 um, and a
second edge band and margin.

The tile shape is chosen for the outline. With the top's fixed widths (78.8 um
of strips, bands and margins, and an 11 um centre channel) and heights
(17.3 um of edge bands and margins, and three channels), a tile of area A and
height h gives a die of height 4h + 49.7 and width 89.8 + 2A/h. For a ratio of
2 and A of about 5,220 um2 (the synthesized area at 68% utilization, with
every flip-flop counted at its scan twin's area) this puts h at 90.3 um. The
tile height is held at 90.72 um, a multiple of the row height (0.27 um) and of
the M4 pitch (0.048 um), and the width follows from the area in steps of
0.432 um: the tile is 57.456 um wide (5,212 um2).

Each logic band holds the link stages, receivers, bank maps, readers and
feeder multiplexers of four sectors. The bands keep their width of 20.5 um.
At placement the top's own cells take about 15,000 um2, half of the
31,500 um2 that the tiles, SRAMs and their halos leave free, and global
routing finds no overflow that lacks free tracks (record of the 2:1 outline
in the runs). A sector's two banks (2 x 42 um
and a gap of 2.16 um) stack beside its 90.72 um tile row.

The placement of the tiles and banks is given in the next table (lower-left
corners in um). East-column tiles are mirrored so that their feeder pins face
the east strip, and the west strip is mirrored so that the SRAM pins face east.
A sector's bank 1 stands 2.16 um above the bottom of its tile row and bank 0
44.16 um above bank 1, so that both SRAMs' M4 pins stay on the 2.16 um grid of
the tiles.

=============================== ============ =========== =====================
Instance                        Orientation  x           y
=============================== ============ =========== =====================
u_tile0 to u_tile3              R0           39.312      313.20 down to 8.64
u_tile7 to u_tile4              MY           107.784     313.20 down to 8.64
Banks of sectors 0 to 3         MY           1.080       359.52 down to 10.80
Banks of sectors 7 to 4         R0           186.840     359.52 down to 10.80
=============================== ============ =========== =====================

The east column stands 0.216 um (four and a half M5 pitches) off the 0.432 um
grid on purpose. Mirroring moves the tile's pins by half an M5 pitch relative
to its origin, and the offset puts them back on the top's M5 tracks.

The channels are 10.8 um between tile rows and 11.016 um between the columns,
and must not exceed 12 um. The floorplan check of the flow reads the aspect
ratio (1.9 to 2.1) and the channel widths from the top's floorplan.

Fitter link pins enter on the west edge at the row of their sector (links k
and 7-k share the row of tile k), and output links, error flags and scan
outputs leave on the east edge. The pin groups of one link are given in the
next table. The pins stand every 0.448 um (seven M6 tracks), so that each row
uses 70.8 um of its 90.72 um on the west edge and 74.4 um on the east edge.

=================================== ======= ======= ==================================
Group of link k                     Pins    Edge    Signals
=================================== ======= ======= ==================================
Link input                          75      west    ``fitk_valid``, ``_last``, ``_cfg``,
                                                    ``_id[7:0]``, ``_data[63:0]``
Scan inputs                         4       west    ``scan_in[4k+3:4k]``
Link output                         76      east    ``vtxk_slot``, ``_valid``, ``_last``,
                                                    ``_band``, ``_id[7:0]``, ``_data[63:0]``
Error flags                         3       east    ``err_overflow[k]``, ``err_repeat[k]``,
                                                    ``err_stall[k]``
Scan outputs                        4       east    ``scan_out[4k+3:4k]``
=================================== ======= ======= ==================================

The top's own chains (``scan_in[39:32]``, ``scan_out[39:32]``) enter and leave
in the channels, ``scan_en`` enters on the west edge, and ``clk`` and
``rst_n`` enter beside the southwest corner.

The tile's feeder pins (``fd_*``, 77) enter on its west edge and its result
pins (``res_*``, 77) leave on its east edge, on M4 every 0.96 um (20 tracks),
centred on the edge, so that ``fd_data[i]`` and ``res_data[i]`` stand at the
same height. Clock, reset and scan pins are at the middle of the south edge.
Tiles route on M1 to M5 with their supply grid on M1 to M5 and supply pins on
M5. The top routes signals on M1 to M7 and carries power on M8 and M9, which
reach the tiles' M5 pins and the SRAM supply pins through via stacks of six
rows of cuts, so that their M6 pieces (0.624 um) stay within the 0.64 um
maximum width of M6.

10. Tile port budgets
=====================

The tile's port budgets follow from the top floorplan and are given in the
next table, as delays from the mean clock arrival at the registers.

=================== ========= ===================================================
Port                Budget    Derivation
=================== ========= ===================================================
``fd_*`` in, max    280 ps    SRAM clock-to-output of 218 ps typical, 240 ps with
                              the 10% derate of its typical-only view, plus 40 ps
                              of feeder multiplexer and wire. 439 ps remain in the
                              tile for the slot register.
``fd_*`` in, min    20 ps     The fastest source is a reader's header register:
                              28 ps clock-to-output and 5 ps of inverter at FF,
                              less 13 ps of skew to the tile's mean arrival.
``res_*`` out       180 ps    About 100 ps for up to 150 um of repeated wire to
                              the port registers in the east band (a west-column
                              tile's results cross the 11 um channel and the
                              57.5 um east tile), 30 ps of port register setup,
                              40 ps of skew and 5% derate.
``rst_n`` in        400 ps    Up to 500 um of buffered wire from the top's reset
                              register.
scan ports          60%       Of the mode's period, because shift runs at 5 ns.
=================== ========= ===================================================

Figures that rest on the SRAM's typical-only view are estimates. The minimum
feeder delay was 0 ps in earlier layouts, which made hold repair pad the
feeder paths inside the tile with up to 150 ps at SS. Flat timing of the
routed block judges the minimum.

11. RTL freeze
==============

The RTL is frozen at commit ``9c38022``, after the reader changes that the
first placements of the top called for. A later change of the RTL needs a
reason from a report, a review or a failing test.

The one change since is the bank turnaround of section 3.6, rule 1, for the
failing train of *Indigobird-DR design review*, DR-26. It adds the SRAM write
register beside each receiver (74 flip-flops and one clock gate a sector),
and busy flags beside each bank's own pending flag, and it is part of every
release built from the head.

The clear of the error flags by a configuration word (section 3.5) is the
patch ``eco/rtl.patch``, which the build applies to a copy of the RTL. The
patch adds no register. The reason for it is given in *Indigobird-DR design
review*. Release 1.2 placed it as a functional ECO on release 1.1's routed
top. From releases 1.2.1 and 1.3.1 on, the top of both speed grades is
synthesized from the patched copy and laid out from the start.

12. Speed grade at 1.45 GHz
===========================

Release 1.3 is a speed grade of the block at 1.45 GHz (period 689.7 ps), so
that the processor can raise its trigger clock without a new block design. It
has the function of the 1.35 GHz product, which is the RTL with the error flag
clear patch (section 11), implemented again from synthesis at the shorter
period. The grade is a drop-in for release 1.2. Its top has the same outline of
204.66 x 412.56 um (section 9), the same pins in the same order, the same ports
and the same bump grid (*Indigobird-DR integration notes*, section 7.2).
Release 1.2.1 is the 1.35 GHz product.

12.1 Levels
-----------

The grade is hardened and signed off as the two levels in the next table. Each
level has its own sign-off configuration and locked limits under its level name
in ``signoff/``.

================== ============ ===============================================
Level              Module       Use
================== ============ ===============================================
``idr_tile_1450``  ``idr_tile`` Merger tile, placed eight times (``u_tile0`` to
                                ``u_tile7``)
``idr_top_1450``   ``idr_top``  Top level, with the error flag clear patch
================== ============ ===============================================

The grade's top takes its tile macro from the grade's own tile views, and the
macro's run report names the tile run of the grade. The sign-off check of the
levels therefore reads the 1.45 GHz tile and not the tile of release 1.2.

12.2 Targets
------------

The targets of the grade are given in the next table beside those of release
1.2. Every other target of the block requirements is unchanged.

=================================== ====================== ======================
Item                                Release 1.2            1.45 GHz grade
=================================== ====================== ======================
Period in ``func``                  740.7 ps               689.7 ps
Period in ``shift``                 5.0 ns                 5.0 ns
Uncertainty, setup and hold         22 ps and 8 ps         22 ps and 8 ps
Setup at SS, tile, top and flat     at least 0             at least 0
Hold at FF, tile, top and flat      at least 0 (flow 6 ps) at least 0 (flow 6 ps)
Link input delay                    330 ps                 330 ps
Link output delay                   300 ps                 300 ps
Static IR drop share of a tile      1.0%                   0.75%
Static IR drop share of the top     2.0%                   2.25%
Static IR drop, sum per rail        at most 3%             at most 3%
SRAM power for IR analysis          4.0 mW                 4.3 mW
Stage fill at SS, 70% of period     518.5 ps               482.8 ps
Latency                             17 cycles, at most 21  17 cycles, at most 21
Broadcast clone fan-out             at most 24             at most 24
Flat skew at SS and FF              at most 120 ps         at most 120 ps
Flat insertion at SS and FF         at most 650 ps         at most 650 ps
SLVT share of cells                 at most 28%            at most 28%
Tile starting utilization           68%                    68%
Tile outline                        57.456 x 90.72 um      58.32 x 90.72 um
Centre channel of the top           11.02 um               9.29 um
Tile die area                       at most 5,300 um2      at most 5,300 um2
Top die area                        at most 88,000 um2     at most 84,500 um2
Top outline, pins, pin order        section 9              section 9
Function                            RTL with clear patch   RTL with clear patch
=================================== ====================== ======================

The link delays stay absolute, because the fitters and the vertexing block do
not get faster with this block. Because an SRAM read costs the same energy at
either clock, an SRAM read on every cycle draws 4 mW x 1450/1350 = 4.3 mW. The
drop shares move by 0.25% towards the top because the grade's logic draws about
8% more at the same activity, while release 1.2 already drops 1.969% of the
top's 2.0% on ``VSS`` and only 0.345% of the tile's 1.0% (release run of
commit ``656838d``). The sum through the hierarchy is held at 3% on each rail.

The SLVT share is counted on the final routed netlists of both levels, flat and
for each level alone. The tile keeps its outline of 5,212 um2 unless a run
shows that the period needs area. The locked 5,300 um2 caps that growth at
about 1.7%, and because the top's outline is fixed, a larger tile narrows the
channels, which must keep the width that the feeder repeaters, the clock and
the routing need. The grade's synthesis at 689.7 ps has 1.4% more cell area
than release 1.2's (3,371.8 um2 against 3,324.8 um2, every flip-flop counted
at its scan twin), which would start at 68.9% in release 1.2's outline
against the tiles' 68% (section 9). The grade's tile is therefore sized as
release 1.2's is, from the cell area at 68% in steps of 0.432 um at the same
height: 58.32 x 90.72 um, or 5,290.8 um2, starting at 67.8%. The top keeps
its outline, and its centre channel gives up twice the 0.864 um of extra
width, from 11.02 to 9.29 um, so that the east tile column's east edge, the
east band and both SRAM strips stand where release 1.2 has them.

The function is that of the 1.35 GHz product and is not changed by the grade.
It is fixed by the testbench and by the clear's bench patch
(``eco/bench.patch``), which change only with the function of both grades, as
for the bank turnaround of section 3.6. The latency stays 17 cycles, because
the testbench's reference model fixes the timing of every stage. A path that cannot close without a new
pipeline stage needs a new testbench and is left to a later release.

12.3 The 1.35 GHz product at the head
-------------------------------------

Release 1.2's layouts were built at commit ``656838d`` and are rebuilt there
to their recorded checksums (runs record *Release 1.2 rebuild checksums*).
The bank turnaround of section 3.6 changes the top's RTL and the timing of
``scan_en`` changes the constraints of every level, so release 1.2.1 lays out
both levels of the 1.35 GHz product again. Its tile is release 1.2's tile
flow (``flow/idr_tile/``, 57.456 x 90.72 um) at 740.7 ps. Its top is the
patched RTL copy, synthesized at 740.7 ps and laid out from the start with
the grade's stage scripts (``flow/idr_top_1450/``) under the product's own
constraints and tile views, in release 1.2's outline with its pins and pin
order, and signed off as the level ``idr_top_eco``. Release 1.1's top flow
(``flow/idr_top/``, ``flow/top.mk``) and the clear's functional ECO
(``flow/idr_top_eco/``) stay in the repository and are no longer part of the
build.

``make release12-check`` compares the final DEF, netlist and GDS of both
levels of the 1.35 GHz product with the checksums recorded from release
1.2.1's build (``runs/release121.sha1``), and every release run must match
them.

12.4 Timing closure
-------------------

The period is 51.0 ps shorter with the same uncertainty. Taken from release
1.2's setup slacks at SS in its release run, the layouts of release 1.2 would
miss 689.7 ps by about 23.3 ps in the tile, 20.0 ps in the top and 37.9 ps
flat. In the same run the emptiest tile stage fills 627.2 ps, above the
482.8 ps of the stage fill rule. Every tile stage therefore needs between 0 and
23 ps, which a push of threshold flavour and sizing can give.

Flat timing is the hardest. The likely paths are those that cross the levels:
the feeder bus from an SRAM read across the die on M6 into a tile, and a tile's
results into the top's output registers. The clocks of tiles 3 and 7 already
spend 45 ps of their 50 ps skew share at SS, so skew alone cannot pay for
either. The levers on a crossing path are the SRAM clock arrival (which moves
the hold of the logic-free link input chain at the SRAM pins with it), the SRAM
clock edge, the repeaters and layer of the crossing, and the placement of the
tile's port registers at its edge. A first trial times release 1.2's layouts
at 689.7 ps and names the worst paths of each level and of the flat block
before any flow change.

The implementation changes in the following order of expected gain.

1. Synthesis at the new period, within the SLVT share.
2. Timing-driven placement. The tile keeps its sort lanes and the broadcast
   bounds into the match registers compact, and the top places its feeder
   repeaters for the shorter cycle.
3. Useful skew within the flat skew and insertion budgets, split between the
   top tree, the tiles, the delayed tile clocks and the SRAM gates in
   writing, as for release 1.1. The SRAM clock gates are sized for edge as
   well as arrival, because the clock tree of release 1.1, which release 1.2
   keeps, leaves clock edges of 118 to 120 ps at SS on the SRAM pins behind
   ICGx2.
4. Repair after routing, then a scripted ECO stage on the routed database.
   Because flat timing reads the top's feeder words and some reader paths 7
   to 18 ps worse than the top's own timing, the ECO stage aims for 12 ps of
   setup at SS and gives the cells of feeder words with less than 25 ps, and
   the clock gates of the SRAMs that launch them, their SLVT twins of the
   same footprint.

12.5 Acceptance
---------------

The grade is accepted on SIGNOFF PASS of ``idr_tile_1450`` and
``idr_top_1450`` with their locked limits, which includes equivalence with
the patched RTL, with every project check at the targets of section 12.2 and
every flip-flop shifted in the scan simulation. The planted faults of release
1.1 and of the clear must still fail the testbench on the grade's sources.
Power at TT on the workload and at idle is reported beside release 1.2's, with
the energy per candidate. The grade has no power target, and the SLVT ceiling
holds leakage. If 1.45 GHz is missed after three different, well-founded
attempts, the grade stays open with its best period, the paths that limit it
and what each attempt changed, and release 1.3 is not declared.
