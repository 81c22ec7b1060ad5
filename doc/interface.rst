==========================================
Indigobird-DR interface
==========================================

1. Design
=========

Indigobird-DR receives track candidates and configuration words from the
track fitters on eight sector links and sends one output link a sector to the
vertexing block. Tile k merges the event of sector k (the own part) with the
overlap band of sector k+1 (the band part) and drives output link k. Sector
numbers are taken modulo 8 throughout, so tile 7 reads its band from sector 0.
Inside the top, the writer of sector k stores each event in one of the
sector's two banks, and reader k streams it to tile k on the feeder bus.

Every port is synchronous to the rising edge of ``clk``. Neither direction has
a handshake. A fitter may send a word in every cycle, and the vertexing block
must take a word in every cycle.

2. Top-level ports
==================

The ports of ``idr_top`` are listed in the next table. Index k runs from 0 to
7 and is the sector number, so each ``fit<k>`` and ``vtx<k>`` row stands for
eight ports and bit k of each error flag belongs to sector k. The reset column
gives the value that an output holds in reset and until the first result
(section 8). A value of "none" means that the port has no defined value
then.

================ ===== ==== ========= ===== ========================================
Port             Width Dir  Edge      Reset Meaning
================ ===== ==== ========= ===== ========================================
``clk``          1     in   southwest n/a   Clock, 740.7 ps in func, 5.0 ns in shift
``rst_n``        1     in   southwest n/a   Synchronous reset, active low
``fit<k>_valid`` 1     in   west      n/a   Candidate or configuration word present
``fit<k>_last``  1     in   west      n/a   Last word of the event
``fit<k>_cfg``   1     in   west      n/a   Configuration word
``fit<k>_id``    8     in   west      n/a   Track ID, or register address
``fit<k>_data``  64    in   west      n/a   Parameter word, or register value
``vtx<k>_slot``  1     out  east      0     Output slot of one candidate
``vtx<k>_valid`` 1     out  east      0     Candidate survived
``vtx<k>_last``  1     out  east      0     Last band slot, or marker cycle
``vtx<k>_band``  1     out  east      none  Candidate from the band part
``vtx<k>_id``    8     out  east      none  Track ID as received
``vtx<k>_data``  64    out  east      none  Parameter word as received
``err_overflow`` 8     out  east      0     Event dropped on sector k
``err_repeat``   8     out  east      0     Repeated track ID on sector k
``err_stall``    8     out  east      0     Sector k stalled or out of step
``scan_en``      1     in   west      n/a   Scan shift enable, low in func
``scan_in``      40    in   west      n/a   Scan chain inputs
``scan_out``     40    out  east      none  Scan chain outputs
================ ===== ==== ========= ===== ========================================

The link inputs arrive up to 330 ps after the clock edge at the pin, and the
outputs are taken by the vertexing block with an output delay of 300 ps. The
40 scan chains are the four chains of each tile and eight chains of the top's
own flip-flops. During shift every SRAM is clocked with enables and address
taken from the shifting flip-flops, so the SRAM contents are undefined after
shift. The block must be reset and restarted before functional use.

3. Link words
=============

3.1 Word kinds
--------------

A link word is sampled at every rising edge of ``clk``. Its kind follows from
``fit<k>_valid``, ``fit<k>_cfg`` and ``fit<k>_last`` as the next table gives.

====== ====== ====== ==========================================================
valid  cfg    last   Word
====== ====== ====== ==========================================================
0      x      0      Idle
0      x      1      End of event, or an empty event when no candidate precedes
1      0      0      Candidate
1      0      1      Candidate, last word of the event
1      1      x      Configuration word for address ``fit<k>_id``
====== ====== ====== ==========================================================

An event is every candidate word after the previous end of event, up to and
including the next word with ``last`` high. An event can therefore end on its
last candidate or on a separate end word. The first word of an event is its
first candidate, or its end word when it has no candidate. Configuration words
are not part of any event. They may stand anywhere, also between the
candidates of an event, and their ``last`` bit is ignored.

Track IDs are unique within an event, so an event holds at most 256
candidates. A repeated ID is an error (section 10.4). Every event on a link is
counted, and the event that follows the restart marker is event 0.

3.2 Parameter word
------------------

A candidate carries its track ID on ``fit<k>_id[7:0]`` and its parameters on
``fit<k>_data[63:0]``, packed as the next table gives. Signed fields are two's
complement.

============== ======== ======== =====================================
Field          Bits     Type     Meaning
============== ======== ======== =====================================
curvature      [63:49]  signed   Track curvature
phi            [48:37]  signed   Local azimuth about the sector centre
tan_lambda     [36:21]  signed   Tangent of the dip angle
z0             [20:9]   signed   Longitudinal impact parameter
chi2           [8:0]    unsigned Fit quality, lower is better
============== ======== ======== =====================================

4. Configuration registers
==========================

Each sector has its own registers, written only by configuration words on its
own link. The address is ``fit<k>_id`` and the value is taken from the low bits
of ``fit<k>_data``. The register map is given in the next table.

======= ===================== ====== ===== =====================================
Address Register              Bits   Reset Meaning
======= ===================== ====== ===== =====================================
0x00    ``phi_offset``        14     0     Sector azimuth on the global circle
0x01    ``curvature_window``  15     0     Curvature match window
0x02    ``tan_lambda_window`` 16     0     Tan-lambda match window
0x03    ``z0_window``         12     0     z0 match window
0x04    ``phi_window_const``  12     0     Constant of the azimuth window
0x05    ``phi_window_coef``   8      0     Curvature coefficient of the window
0x06    ``band_limit``        12     0     Signed, phi at or below it is in band
0x07    ``error_clear``       [1:0]  n/a   Clears error flags, see section 6
0xFF    restart marker        none   n/a   Starts event numbering (section 8)
======= ===================== ====== ===== =====================================

A write to any other address has no effect. A register write applies to every
event whose first word arrives after it on the same link. The block takes a
snapshot of the sector's registers at each event's first word, and every use
of that event's configuration reads the snapshot. Tile k uses the windows and
``phi_offset`` of sector k for its event, and the ``phi_offset`` of sector k+1
for its band candidates. ``band_limit`` of sector k selects the candidates
that tile k-1 receives as its band part.

Address 0x07 is a command and not a register. It holds no value, has no reset
value, is not part of the snapshot and changes no register. Bits 0 and 1 of
``fit<k>_data`` select the flags that it clears (section 6), and bits [63:2]
are ignored.

5. Output links
===============

5.1 Cycle kinds
---------------

Output link k carries the results of tile k, one cycle at a time. Each cycle
is one of the kinds in the next table.

===== ===== ===== ===== ===================================================
slot  valid last  band  Cycle
===== ===== ===== ===== ===================================================
0     0     0     x     No slot (idle, header word or wait)
0     0     1     x     Marker cycle, end of an event that has no band slot
1     0     0     0     Own candidate, killed
1     1     0     0     Own candidate, survived
1     0/1   0     1     Band candidate
1     0/1   1     1     Last band candidate of the event
===== ===== ===== ===== ===================================================

In a cycle with ``vtx<k>_slot`` high, ``vtx<k>_id`` and ``vtx<k>_data`` are
the candidate's word as it was received on its link, with the local azimuth.
In every other cycle ``vtx<k>_band``, ``vtx<k>_id`` and ``vtx<k>_data`` have
no meaning.

5.2 Slots of one event
----------------------

Every stored candidate gets one slot on its own tile, and a band candidate
one more slot on tile k-1. A killed candidate has ``vtx<k>_valid`` low. The
slots of event n on link k leave in this order:

1. The own candidates of sector k, in groups of up to eight taken in
   ascending track ID. Within a group the slots are ordered by chi2, lower
   first, then by the lower track ID.
2. The band candidates of sector k+1, grouped and ordered in the same way.
   The last band slot has ``vtx<k>_last`` high.
3. Only when the band part is empty, one marker cycle after the own slots.

Candidate i is compared with the W preceding candidates of the same event in
slot order, own and band alike, and is killed when it matches one that
survived. The first slot of an event always survives. W is the tile parameter
``WINDOW`` (18 in this block, accepted from 8 to 18). The match rule is given in
*Indigobird-DR track-duplicate merger*, section 5.3.

Cycles without a slot can stand between the own and band parts, where tile k
waits for sector k+1, and between events. Every header word on the feeder bus
also gives one cycle without a slot. Within a part the slots are consecutive.

6. Error flags
==============

Each flag bit is set by the cause in the next table. Bit k belongs to sector
k. ``err_overflow[k]`` and ``err_repeat[k]`` stay high until reset or until an
``error_clear`` word on link k clears them. ``err_stall[k]`` stays high until
reset.

==================== =========================================================
Flag                 Set when
==================== =========================================================
``err_overflow[k]``  The first word of an event on link k finds its bank busy.
                     The event is dropped whole (section 10.7).
``err_repeat[k]``    A candidate on link k carries a track ID that was already
                     written in the same event.
``err_stall[k]``     Reader k waits 4,096 cycles for sector k's event while
                     sector k+1 has already ended that event.
``err_stall[k]``     Reader k-1 waits 4,096 cycles in its band wait on sector
                     k (section 10.8).
``err_stall[k]``     A restart marker arrives on link k after the receiver has
                     restarted (section 10.5).
``err_stall[k]``     The count of ended events of sector k runs 2,048 or more
                     events ahead of a reader that uses it. The results of
                     sector k are then undefined until reset and restart.
==================== =========================================================

The clear by configuration word comes from the patch of release 1.2
(``eco/rtl.patch``). A configuration word on link k with ``fit<k>_id`` equal
to 0x07 clears ``err_overflow[k]`` when ``fit<k>_data[0]`` is high and
``err_repeat[k]`` when ``fit<k>_data[1]`` is high. Like every configuration
word it is ignored before the link's receiver has restarted (section 8). It
may stand between the candidates of an event, which it neither ends nor
disturbs. The flags of the other seven sectors are untouched.

A wait starts 18 cycles before the reader's previous output cycle (slot,
marker or header) reaches the port, and a wait in step 1 no earlier than the
third edge after the edge that samples sector k+1's last word of the event.
``err_stall`` rises at the 4,096th edge of the wait.

No word clears ``err_stall[k]``. A stall marks a sector that is out of step,
which only reset and restart recover, and several of its causes end while the
fault remains. A lag count that wraps is one, and a discarded early marker
followed by a later one is another.

A clear word sampled at edge C acts at edge C+2, and the flag reads low from
then on. A cause sets its flag a few edges after the edge E that samples its
word, and a set and a clear that reach the flag at the same edge leave it
high, so no error is lost. A cause is therefore cleared only when its word is
sampled at least the number of edges in the next table before the clear word.
Consecutive words on a link are sampled at consecutive edges.

==================== ========================= ========= =====================
Flag                 Cause word, sampled at E  Flag set  Edges ahead of clear
==================== ========================= ========= =====================
``err_overflow[k]``  First word of the         E+3       2
                     dropped event
``err_repeat[k]``    Candidate with the        E+4       3
                     repeated track ID
==================== ========================= ========= =====================

A cause word sampled later leaves the flag high after the clear. This is the
case when the clear word directly follows the first word of a dropped event,
or is the next or second next word after a repeated candidate.

7. Tile ports
=============

7.1 Port list
-------------

The ports of ``idr_tile`` are listed in the next table. Edges are given in the
tile's own frame. Tiles 4 to 7 are placed mirrored, so their feeder pins face
east. The tile has one parameter, ``WINDOW``, and no configuration ports.

============= ===== ==== ====== ===== ===================================
Port          Width Dir  Edge   Reset Meaning
============= ===== ==== ====== ===== ===================================
``clk``       1     in   south  n/a   Clock
``rst_n``     1     in   south  n/a   Reset from the top's reset register
``scan_en``   1     in   south  n/a   Scan shift enable
``scan_in``   4     in   south  n/a   Scan chain inputs
``scan_out``  4     out  south  none  Scan chain outputs
``fd_valid``  1     in   west   n/a   Word present, candidate or header
``fd_header`` 1     in   west   n/a   Header word
``fd_first``  1     in   west   n/a   First word of the event's stream
``fd_band``   1     in   west   n/a   Band candidate
``fd_end``    1     in   west   n/a   Last candidate of its part
``fd_last``   1     in   west   n/a   Last word of the event's stream
``fd_id``     8     in   west   n/a   Track ID, or header kind
``fd_data``   64    in   west   n/a   Parameter word, or header value
``res_slot``  1     out  east   0     Output slot of one candidate
``res_valid`` 1     out  east   0     Candidate survived
``res_last``  1     out  east   0     Last band slot, or marker cycle
``res_band``  1     out  east   none  Candidate from the band part
``res_id``    8     out  east   none  Track ID as received
``res_data``  64    out  east   none  Parameter word as received
============= ===== ==== ====== ===== ===================================

The result ports follow the cycle kinds of section 5.1. The top registers them
once and drives them on output link k. The tile registers its ``rst_n`` once
more, so its reset values hold from the second rising edge that samples the
tile's ``rst_n`` low.

7.2 Feeder words
----------------

The tile takes one feeder word a cycle and has no back-pressure. The word kind
follows from three of the flags as the next table gives.

======== ========= ======= ===============================
fd_valid fd_header fd_band Word
======== ========= ======= ===============================
0        x         x       Idle
1        0         0       Own candidate
1        0         1       Band candidate
1        1         x       Header, kind given by ``fd_id``
======== ========= ======= ===============================

``fd_first`` marks the first word of an event's stream, whatever its kind.
``fd_end`` marks the last own candidate and the last band candidate.
``fd_last`` marks the last band candidate, or the end header of an event with
an empty band part. A candidate's ``fd_id`` and ``fd_data`` are its track ID
and parameter word. On header words ``fd_band`` is high for the band offset
and end headers and low for the others, and the tile does not use it.

The header words are listed in the next table. Bits of ``fd_data`` that the
table does not name carry no information.

======= ============== =================================================
fd_id   Header         fd_data
======= ============== =================================================
0x00    Windows        [14:0] curvature, [30:15] tan-lambda, [42:31] z0,
                       [54:43] phi constant, [62:55] phi coefficient
0x01    Own offset     [13:0] ``phi_offset`` of sector k
0x02    Band offset    [13:0] ``phi_offset`` of sector k+1
0x03    End            none, the word carries ``fd_last``
======= ============== =================================================

7.3 Stream of one event
-----------------------

The top sends event n to tile k as the following sequence.

1. Only when sector k stored event n, a windows header if a window field of
   its snapshot differs from what tile k last received, and an own offset
   header if its ``phi_offset`` differs.
2. The own candidates in ascending track ID with ``fd_band`` low. The last
   carries ``fd_end``. A dropped event has no own part and no own header.
3. When the band part is not empty, a band offset header if the offset
   differs from the one tile k last received, then the band candidates in
   ascending track ID with ``fd_band`` high. The last carries ``fd_end`` and
   ``fd_last``.
4. When the band part is empty, one end header.

The top places no idle cycle inside a part. Idle cycles may stand between the
parts and between events. The tile also accepts idle cycles inside a part,
each of which closes the current group, as does a header word. The record of
what tile k last received and the tile's own configuration copies both reset
to zero.

8. Reset and restart
====================

``rst_n`` is synchronous and active low, and it is registered once in the top
and once more at each tile's input. It must be low for at least three
consecutive rising edges. SRAM contents are not reset. The configuration
registers, the event counts, the error flags and all control state are
cleared, and every bank is free after reset.

Edge 0 is the first rising edge at which ``rst_n`` is sampled high. The next
table gives how link words are treated around it.

======================== ====================================================
Link word sampled at     Treatment
======================== ====================================================
Edge 0 or earlier        Discarded, whatever its kind
Edge 1 or later          Discarded until the marker, configuration included
Marker, edge 1 or later  Restarts the receiver, and the next event is event 0
After the marker         Accepted
======================== ====================================================

The fitters send the marker on all eight links ahead of the same event, and
send the configuration after it.

From the second rising edge that samples ``rst_n`` low until the first result,
every ``vtx<k>_slot``, ``vtx<k>_valid`` and ``vtx<k>_last`` is low. The one
edge of delay comes from the top's reset register. The first result is the
first slot or marker cycle of event 0. The error flags are cleared at the same
edge and stay low until one of their causes (section 6) occurs.

9. Latency and rate
===================

The timing figures of the block are given in the next table. A cycle count
runs from the edge that starts it to the edge that registers the result. A
slot is registered at the output port.

==================================== ========= ============================
Figure                               Value     Condition
==================================== ========= ============================
SRAM read of a candidate to its slot 17 cycles Always, limit 21
Feeder word in the tile to the port  16 cycles Every word kind
Last link word to the first own read 5 cycles  Reader idle
Feeder words a cycle, one tile       1         Sustained, any ``WINDOW``
``stream_slot_rate``                 1.0       Rate train, see below
Event start skew S between two links 16 cycles At most, kept by the fitters
==================================== ========= ============================

From the 5-cycle figure, the first own slot of an event reaches the port 22
cycles after the edge that samples the event's last link word, within the
23 cycles that the chip may count on, when the reader is idle and the
configuration is unchanged. Each header word in front of the own part adds
one cycle. With reader k idle, the marker cycle of an event whose band part
is empty or dropped reaches the port 23 cycles after the later of the edges
that sample the event's last word on links k and k+1, or directly after the
own slots if they end later.

The rate figure ``stream_slot_rate`` is the number of output slots divided by
every cycle from the first to the last slot of a train of at least four
events whose first words are own plus band candidates apart, with the links
aligned. The train has equal own counts on all sectors, band parts that are
not empty, partial last groups and unchanged configuration. The figure is the
minimum over the eight output links.

No event is dropped when the first words of consecutive events on every link
are at least D_min cycles apart.

   D_min = max over k of max(T(k), max(N(k-1), N(k)) + ceil(B(k) / 2)) + S + 12

T(k) counts, for reader k, the own candidates, the band candidates of sector
k+1, the header words and one end header if the band part is empty. N(k) counts
the candidates and header words of sector k's own part, and B(k) the band
candidates of sector k. The margin of 12 cycles covers the receive pipeline,
the write, the reader's start and the hand-over of the SRAM port. For example,
20 own and 4 band candidates on every sector with unchanged configuration give
T = 24 and D_min = 52. Every link passes two input register stages before its
receiver, so the skew at the pins is the skew at the receivers.

10. Shared resources and ordering
=================================

10.1 SRAM port of a bank
------------------------

Event n of sector k is held in bank n mod 2 of that sector. The single SRAM
port of a bank serves three requesters: the writer of sector k, reader k for
the own part and reader k-1 for the band part. They never meet in one cycle,
because each event passes through them in a fixed order:

1. The writer stores the event from its first word to its last.
2. Reader k reads the own part once sector k has counted the event as ended.
3. Reader k-1 reads the band part once reader k has finished the own part.

The bank is free for the writer's store decision from the cycle of its last
read, and the SRAM takes each stored word one cycle after that decision, so
the first word of the event two events later reaches the SRAM in the cycle
after the last read. An event that finds its bank still busy is not written
at all (section 10.7). The valid map, the band map, the
snapshot and the tag of a bank follow the same order. Meanwhile the other bank
of the sector is written with the next event, so a write and a read can stand
in the same cycle only on different banks.

The SRAM is clocked only in the cycles in which one of the three requesters
may access it, through a clock gate whose enable is loaded one cycle ahead.
This changes nothing seen at the ports. The read data of a cycle without an
access is never used.

10.2 Configuration against events in flight
-------------------------------------------

The first event to use the value of a configuration word is the next one
whose first word arrives after it on the same link. The cases are listed in
the next table.

=================================================== ===========================
Configuration word arrives                          First event that uses it
=================================================== ===========================
Between two events                                  The next event
Between the candidates of an event                  The next event
Between the last candidate and a separate end word  The next event
During an event that is dropped                     The next stored event
After reset and before the restart marker           None, the word is discarded
=================================================== ===========================

The ``error_clear`` word holds no value, so no event uses it. It acts on the
flags at the edge that section 6 gives, wherever it stands on the link.

An event that has already started keeps its snapshot while it is written,
stored, streamed and processed. The tile follows the same rule, because the
headers travel in the stream and every pipeline stage updates its own copy of
the configuration as a header passes it. Several configuration words on one
link come into force in arrival order, and the last one before an event's
first word wins.

10.3 Configuration on several links
-----------------------------------

Each sector's registers are written only from its own link, so configuration
words on several links, in the same cycle or not, never meet. Tile k uses the
snapshots of event n from two sectors. The windows and own offset come from
sector k and the band offset from sector k+1. A change that must apply to
event n on every tile is therefore sent on every link ahead of that link's
first word of event n. The order in which the links carry it is free, and the
skew between links does not matter. When a change on link k+1 precedes event
n and the same change on link k precedes only event n+1, tile k runs event n
with the old windows and own offset and the new band offset.

10.4 Repeated track IDs
-----------------------

A candidate whose track ID was already written in the same event sets
``err_repeat[k]``. The later word replaces the earlier one at its address and
rewrites the band bit from its own local azimuth, and the ID keeps one slot at
its place in ascending order. Any number of copies follows the same rule, and
the last one wins. The same ID in two different events is not a repeat,
because both maps are cleared at each event's first word. The outcome for
both tiles is given in the next table.

=========== =========== ======================== =====================
First copy  Later copy  Slot on tile k           Band slot on tile k-1
=========== =========== ======================== =====================
in band     in band     Later word               Later word
in band     not in band Later word               None
not in band in band     Later word               Later word
not in band not in band Later word               None
=========== =========== ======================== =====================

10.5 Restart markers
--------------------

Each receiver restarts at the marker on its own link, so the links may
deliver their markers at different cycles. Only the position matters. Each
marker must precede the first word of the same event on every link, and that
event keeps the skew limit S. A reader that needs a sector that has not yet
restarted waits for it, and its stall count runs as in section 6. A marker
that arrives one or more events late on one link makes that sector number its
events behind the others. The block cannot tell this from a correct restart,
and the tiles that use the sector then pair events wrongly without a flag.

A marker sampled at edge 0 or earlier, for example one driven in the cycle in
which ``rst_n`` first returns high, is discarded with the reset. Receiver k
then discards every later word until another marker arrives. When none
arrives, reader k-1 waits in its band wait and reader k waits for its own
event, and after 4,096 cycles each sets ``err_stall[k]``. Recovery is reset
and restart.

A marker at a receiver that has already restarted sets ``err_stall[k]`` and is
otherwise ignored. The event numbering, the registers and any event in
progress on that link are unchanged.

10.6 Reset against traffic
--------------------------

``rst_n`` may fall in any cycle, also in mid-event, in mid-stream or while
configuration words arrive. Events that are partly received, stored or
streamed are lost, and their slots still in the tiles and the output registers
never reach the ports. The output link and flag values in reset are those of
section 8. The configuration returns to zero. After edge 1 the fitters send
the restart marker on all links, then the configuration, then event 0.
Words that a fitter sends before the marker, including the tail of an event
cut by the reset, are discarded. A link word sampled at least two edges before
the first edge that samples ``rst_n`` low is received, and a later one is
discarded with the reset.

10.7 Overflow
-------------

Event n of sector k finds its bank busy when reader k or reader k-1 has not
yet finished event n-2 at the first word of event n. The event is then dropped
whole, even if the bank becomes free before its last word, and
``err_overflow[k]`` is set. With its first word sampled at edge E, event n is
dropped when a reader finishes event n-2 in the same bank at edge E+3 or
later, and stored when both readers have finished it by edge E+2. A reader
finishes a part with candidates at the edge that samples its last read, 17
cycles before that slot reaches the port. A reader decides each part when at
most one item is still queued ahead of its reads (a header, an end header, or
the candidates of one block of 16 track IDs, a band block that waits for
reader k+1 included), and it finishes a part that has no candidate one cycle
after that decision. The dropped event still counts as ended at its
last word, and configuration words that arrive during it still take effect.
Event n+1 uses the other bank and is decided on its own.

Each bank keeps the number of the event it holds as a tag. A reader that
finds an ended event's bank holding another number takes the event as
dropped, so every tile still streams event n in its place. What each tile
sees is given in the next table.

=========== ================================================================
Tile        Event n on its output link
=========== ================================================================
Tile k      No own slot and no own header. The band part of sector k+1
            follows as usual. With an empty band part, event n is one marker
            cycle.
Tile k-1    Its own slots as usual, then an empty band part, so one marker
            cycle after its own slots.
Others      Unaffected.
=========== ================================================================

Spacing at or above D_min (section 9) never drops an event. Below it, events
may be dropped, every drop is flagged, and the sectors stay aligned. If the
count of a sector runs 2,048 or more events ahead of a reader, the sector is
out of step and sets ``err_stall`` (section 6).

10.8 Stopped link
-----------------

Suppose link k stops sending before event m has ended. The block invents no
event, and the stall spreads as follows.

1. Reader k waits for event m of sector k. Output link k stops after the last
   slot or marker cycle of event m-1.
2. Reader k-1 streams its own part of event m and then waits for sector k.
   Output link k-1 shows the own slots of event m and no last slot or marker
   cycle.
3. The banks held by these readers stay busy, so events on the other links
   are dropped with ``err_overflow`` and the readers further round the ring
   wait in turn.
4. After 4,096 cycles of waiting, reader k-1 sets ``err_stall[k]``. Reader k
   sets it too, counting from the end of event m on sector k+1.

``err_stall[k]`` is the first stall flag set. Readers k-2, k-3 and so on each
begin their band wait later, on a sector that is itself held up, so
``err_stall`` of those sectors can follow. If link k resumes before a reset,
the streams continue in order and ``err_stall`` stays set. The
``err_overflow`` bits that the stall raised on other sectors can be cleared
by ``error_clear`` words (section 6). Recovery from a stopped link is reset
and restart.
