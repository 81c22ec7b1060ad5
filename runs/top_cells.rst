================================
Top cells added beyond synthesis
================================

1. Count at release 1.0.1
=========================

Release 1.0.1's top has 102,698 placed cells against 72,261 synthesized, so
30,437 were added by placement, repair and the clock tree. ``make
report-added-cells`` (``scripts/added_cells.py``) counts them by the step
that named them and follows each hold chain to the pins it delays. On the
release 1.0.1 build it gave the next table.

================ ========= ======= ======= ======= =========
Cause            place     cts     route   eco     in final
================ ========= ======= ======= ======= =========
port buffers     641       0       0       0       641
hold repair      245       6,298   5,421   0       11,964
setup repair     8,217     2,573   0       0       9,512
design repair    5,761     6       0       0       5,675
repeaters        2,541     0       0       0       2,316
clock cells      0         1,356   0       0       1,356
ties             7         0       0       0       7
================ ========= ======= ======= ======= =========

The hold cells, by the pins that their chains reach, are given in the next
table.

================================== ========
Pins                               Cells
================================== ========
Scan inputs (SI) of the top        5,879
First input stage (port to D)      2,029
SRAM write data, address, enable   2,068
Reader registers (band copies)     1,304
Output registers                   222
Other                              462
================================== ========

Most scan hold cells sat between neighbours on a chain that hang on
different gated branches: a reader's band copy register at 215 ps and the
bank's map register beside it at 250 ps at FF, for example, which leaves
7 ps of hold against the 8 ps margin. The input stage's hold comes from the
port budgets, which count from the mean clock arrival, while the first stage
sits behind its word gate about 35 ps later.

2. Runs
=======

Each run below went from synthesis to detailed routing on the release 1.1
RTL, with the tile of release 1.0.1 (unchanged). Cells are the flow's count
after routing, which includes the 16 SRAMs and 8 tiles (the sign-off's
placed standard cells are 24 fewer). Setup is at SS and hold at FF, both on
the router's extraction before the ECO.

=== ============================================================= ======== ======== ========
Run Change against the run before it, or against run 1            Cells    Setup    Hold
=== ============================================================= ======== ======== ========
1   SRAM clock gates at their release 1.0.1 arrival                n/a      n/a      n/a
2   1 and the top's chains stitched again by clock leaf            97,359   +34.1    +7.3
3   2 without hold repair behind the tree, default area price,     96,242   +34.2    +7.1
    repeaters every 400 um
4   2 with setup margin 0 and hold margin 6 behind the tree        97,246   +43.9    +7.9
5   2 without the setup repair on placement wires                  93,551   +19.2    -6.0
6   2 with the kit's delay cells (HB*xp67) for hold                96,938   +34.5    +9.6
7   2 with an LVT tree                                             95,836   +17.9    -55.7
8   5 with each first input stage fed one tree level earlier       97,791   +6.7     +1.0
    and no setup repair behind the tree
9   8 with setup repair behind the tree but no buffering           98,297   +14.7    +8.5
10  9 with power recovery on global routes                         98,297   +13.2    +8.6
11  5 with setup repair behind the tree by sizing alone            95,252   +26.9    +5.5
12  11 with the scan output kept off shared repair buffers         95,233   +34.1    +3.9
13  12 with each chain stepping to the least late of the next      94,032   +24.4    -5.1
    four leaves
=== ============================================================= ======== ======== ========

Run 1 was stopped behind the tree once its SRAM arrivals were known, with
97,742 cells there against release 1.0.1's 97,301.
Run 11 restitched one chain through a repair buffer that also drove the
last flip-flop's logic, so that flip-flop's loads moved to another register,
and the sign-off ``equiv`` check found ``g_sector[4].u_receiver.event_count[6]``
different from the synthesized netlist. The walk back from a scan output now
stops at a repeater with other loads (run 12). Run 12 is the flow of release
1.1. Its ECO found two scan paths between clock leaves 5.1 ps short of the
6 ps hold target at FF with no room in the rows for a delay cell, swapped
their launching flip-flops from SLVT to RVT of the same size, and met hold
at FF with 8.2 ps and setup at SS with 32.1 ps, at 95,233 cells. Run 13,
which chose the next leaf by its arrival, left one scan path 3.9 ps short
after the ECO, and was dropped.

3. Findings
===========

- Stitching each chain by clock leaf after the tree (run 2) took the scan
  hold cells from about 5,900 to about 550, and is kept.
- The setup repair on placement wires before global routing (removed in
  run 5) added about 3,800 cells that the later repairs did not need: the
  repair on global routes alone met setup at placement (+8.5 ps) and the
  routed top with +19 to +31 ps. Run 5 itself left hold 6 ps short at FF,
  where hold repair found no room in the rows near the west edge.
- Behind the tree, setup on placement wires reads up to 150 ps short at the
  enables of clock gates across the die, which the routed top meets.
  Buffering and new logic there spent up to 5,000 cells (runs 8 and 9), so
  the tree step now repairs setup by sizing alone (run 11).
- Feeding the first input stage earlier (runs 8 and 9) moved the hold cells
  from the port to the path between the stages and to the SRAM pins, as the
  design review's DR-17 expects, and saved none after routing.
- The LVT tree (run 7) is 47 ps slower at SS (440 ps mean at the flip-flops
  against 393 ps). The SRAM clock pins keep their release 1.0.1 arrival and
  lead the registers by about 40 ps, but the worst hold paths are at the
  link inputs. Run 7 misses hold by 74.1 ps at SS and 55.7 ps at FF, and its
  five worst paths at SS run from the link 1 ports into the first input
  stage, which hold repair found no room to pad (runs record *SRAM clock
  gates*, section 4). The top's tree stays SLVT.
- The delay cells (run 6) replaced buffers one for one, as hold repair chose
  the smallest, and saved about 400 cells.

4. Result
=========

The top of release 1.1 (run 12, rebuilt in the release's ``make signoff``)
has 95,209 placed standard cells against the target of 92,000 and release
1.0.1's 102,698, so 22,854 were added beyond synthesis against 30,437. They
are given by cause in the next table (``make report-added-cells`` on the
release build).

================ ========= ======= ======= ======= =========
Cause            place     cts     route   eco     in final
================ ========= ======= ======= ======= =========
port buffers     641       0       0       0       641
hold repair      64        3,233   2,485   0       5,782
setup repair     5,472     0       483     0       5,738
design repair    6,113     63      0       0       6,093
repeaters        4,106     30      0       0       3,827
clock cells      0         1,324   0       0       1,324
ties             7         0       0       0       7
================ ========= ======= ======= ======= =========

The hold cells now delay the first input stage (2,135), the reader's band
copies (1,357), the SRAM write data (749), the output registers and ports
(616) and the scan inputs (about 520). The target is missed by 3,209 cells
and stays in ``signoff/pending``. Design repair and repeaters are placed for
the slew limit and long wires across the array, and most of the rest is the
hold of the logic-free link input chain against the port budget and the
SRAM's 50 ps hold.
