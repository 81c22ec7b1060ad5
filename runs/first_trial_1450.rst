=====================================
Release 1.2 at 689.7 ps, first trial
=====================================

1. Runs
=======

Release 1.2's final layouts were timed at the 1.45 GHz grade's period of
689.7 ps, with no change to the layouts, the flow or the constraints other
than the period. These are the tile after its ECO and the top after the
error flag clear (commit ``656838d``, the build of the release run, whose
DEF and netlist checksums equal those of the runs record *Release 1.2
rebuild checksums*). The copy of ``constraints/`` that the
trial reads differs from the release only in the period of the ``func`` and
``free`` modes (740.7 to 689.7 ps). Uncertainty
(22 ps setup, 8 ps hold), the 5% derates and every port budget stay as they
are.

Every session is one check at one corner in functional mode, with the clock
tree propagated: setup at SS and hold at FF. The three levels were read as
follows, all from the hand-off views of ``build/idr_tile/views`` and
``build/idr_top_eco/views``.

=========== ====================================== =============================================
Level       Netlists and models                    Parasitics
=========== ====================================== =============================================
Tile        ``idr_tile.v``                         ``idr_tile_ss.spef``, ``idr_tile_ff.spef``
Top         ``idr_top.v``, tile as                 ``idr_top_ss.spef``, ``idr_top_ff.spef``
            ``idr_tile_ss.lib`` / ``_ff.lib``
Flat        ``idr_tile.v`` and ``idr_top.v``,      the top's, and the tile's on each of
            linked through the hierarchy           ``u_tile0`` to ``u_tile7`` (``read_spef -path``)
=========== ====================================== =============================================

The tile uses ``idr_tile_func.sdc`` and the other two ``idr_top_func.sdc``,
as the sign-off and ``make check-flat-timing`` do. The script is
``scripts/period_trial.tcl``, run in the router's timer (``PNR`` of the tool
include) with four threads. It reads its inputs from ``TRIAL_*`` settings,
which ``make period-trial`` (``flow/period_trial.mk``) sets for each level,
after it copies ``constraints/`` to ``build/period_trial/constraints`` with
the period of ``func`` and ``free`` set to ``TRIAL_PERIOD`` (689.7 ps). The
figures below were first taken with three small wrappers that set the same
settings; ``make period-trial`` on the same build gave the same figures.
One session per level and check is run, setup at SS and hold at FF.

Each session assigns every endpoint to a path group by its worst path,
counts the failing endpoints and the worst 200 by group, searches the worst
path of each named group on its own, and writes the full path of each
group's worst to ``build/period_trial/<level>_<check>_<corner>.rpt``.
The same sessions on the release constraints read +13.1 ps of setup and
+7.2 ps of hold flat, the release run's own flat figures (flat-6), so the
method repeats the flat check.

2. Result
=========

The next table gives the worst slack of each level. The worst setup slack
of every level and group at 689.7 ps lies 51.0 ps below the same session's
at 740.7 ps, because the functional budgets of the constraints are fixed
times (only the scan budgets follow the period). Hold does not depend on
the period and is unchanged.

========== ============ ============ ============ ================ ============
Level      Setup SS     Setup SS     TNS SS       Failing          Hold FF
           740.7 (ps)   689.7 (ps)   689.7 (ps)   endpoints        (ps)
========== ============ ============ ============ ================ ============
Tile       +13.1        -37.9        -9,349.7     1,090 of 10,055  +8.3
Top        +34.3        -16.7        -369.7       49 of 46,538     +8.1
Flat       +13.1        -37.9        -76,337.9    8,910 of 125,674 +7.2
========== ============ ============ ============ ================ ============

The header lines of the three setup sessions read::

  TRIAL idr_tile setup period 689.7 worst -37.9 tns -9349.7 failing 1090 of 10055 endpoints, 1 drivers unannotated
  TRIAL idr_top setup period 689.7 worst -16.7 tns -369.7 failing 49 of 46538 endpoints, 0 drivers unannotated
  TRIAL idr_top setup period 689.7 worst -37.9 tns -76337.9 failing 8910 of 125674 endpoints, 8 drivers unannotated

3. Worst paths by group
=======================

The next table gives the worst setup slack at SS of each group at 689.7 ps,
with the number of failing endpoints whose own worst path lies in that
group. An endpoint counts once, so a group whose paths end at another
group's endpoints can show a negative slack and no failing endpoint
(``u_match.match_partial`` counts under ``u_window -> u_match``). The other
groups are those that fail or stand among the 200 worst endpoints.

============================== ================ ================ =================
Group                          Tile (ps, fail)  Top (ps, fail)   Flat (ps, fail)
============================== ================ ================ =================
Sort lanes (``u_sort``)        -30.9 (1,036)    n/a              -30.9 (8,288)
Broadcast to match             -33.5 (0)        n/a              -33.5 (0)
Feeder crossing (``fd_*``)     +10.1 (0)        -15.0 (3)        -33.2 (110)
Results to output (``res_*``)  +199.3 (0)       +53.0 (0)        +53.4 (0)
Fitter links (``fit*``)        n/a              -10.7 (4)        -14.4 (5)
Into SRAM pins                 n/a              +31.7 (0)        +31.7 (0)
``u_window -> u_match``        -37.9 (2)        n/a              -37.9 (16)
``u_product -> u_broadcast``   -27.1 (12)       n/a              -27.1 (96)
``u_product -> u_product``     -25.1 (6)        n/a              -25.1 (48)
``u_broadcast -> u_broadcast`` -24.7 (11)       n/a              -24.7 (88)
``u_reorder -> u_azimuth``     -12.6 (22)       n/a              -12.6 (209)
``u_azimuth -> u_product``     -2.7 (1)         n/a              -2.7 (8)
``u_reader -> u_error_flags``  n/a              -16.7 (1)        -16.7 (1)
``u_reader -> u_reader``       n/a              -15.2 (23)       -15.2 (23)
``u_reset -> u_reader``        n/a              -15.2 (7)        -15.2 (7)
``u_bank -> u_reader``         n/a              -11.4 (5)        -11.4 (5)
``u_receiver -> u_receiver``   n/a              -11.2 (1)        -11.2 (1)
``u_stage2 -> u_bank``         n/a              -11.0 (3)        -11.0 (3)
``u_reset -> u_bank``          n/a              -9.9 (1)         -9.9 (1)
``u_receiver -> u_reader``     n/a              -0.5 (1)         -0.5 (1)
============================== ================ ================ =================

Every path out of an SRAM runs through the feeder multiplexer to a tile, so
the paths out of the SRAM pins are the feeder group. Among the 200 worst
endpoints, the tile holds 190 sort lane endpoints, the top 83 of
``u_reader -> u_reader``, 38 of ``u_reset -> u_reader``, 28 of
``u_bank -> u_reader``, 19 of ``u_stage2 -> u_bank`` and 13 of the feeder,
and the flat block 128 sort lane endpoints, 24 of
``u_product -> u_broadcast``, 16 each of ``u_window -> u_match`` and
``u_product -> u_product``, and 8 each of the feeder and
``u_broadcast -> u_broadcast``.

The worst paths of the named groups are made up as follows. Launch and
capture are clock arrivals with the SS derates.

- ``u_window.window_z0[111]`` to ``u_match.match_partial`` (-37.9 ps). The
  launch register sits behind the window's clock gate and is clocked at
  212.1 ps, the capture register at 169.9 ps, and pessimism removal returns
  10.6 ps. Clock to output takes 123.4 ps (SDFHx1 into seven loads) and 13
  cells follow, the slowest an OA332x1 (76.7 ps) and an AO32x1 (72.7 ps).
  Setup is 28.1 ps.
- ``u_broadcast.bcast_phi_high[1]`` to ``u_match.match_partial`` (-33.5 ps)
  takes 99.6 ps from the clock and 15 cells, two of them AO222x2 of 64.8
  and 63.3 ps, with the launch at 205.5 ps and the capture at 169.9 ps.
- ``u_sort.sort2_lane[589]`` to ``u_reorder.g_entry[2].entry_stored[0]``
  (-30.9 ps) takes 82.2 ps from the clock and 17 cells, the slowest an
  AO32x1 (60.1 ps) and an AO221x1 (58.4 ps), with the launch at 212.0 ps
  and the capture at 174.3 ps.
- The flat feeder path runs from ``rd_out[30]`` of the SRAM of
  ``g_sector[6].g_bank[0]`` to ``u_tile5/u_gather.g_slot[0].slot_word[30]``
  (-33.2 ps). The SRAM is clocked at 401.9 ps behind its ICGx4 (83.6 ps
  edge) and the tile register at 335.2 ps, and pessimism removal returns
  13.7 ps. The SRAM takes 239.8 ps, the top 154.2 ps to the tile pin (two
  BUFx3 repeaters, then the AO332x1 and AO221x1 of the feeder multiplexer)
  and the tile 195.2 ps from its pin (the BUFx2 input buffer, then two
  INVx1, the second driving eight loads with a 147 ps edge). Setup at that
  edge is 58.7 ps. At the top the same path ends at ``u_tile5/fd_data[30]``
  (-15.0 ps), where the tile's view asks for 66.2 ps of setup.
- ``fit1_cfg`` to ``g_sector[1].u_stage1.out_cfg`` (-10.7 ps at the top,
  -14.4 ps flat) passes the input buffer, six hold buffers of 211.5 ps
  together and one AND2 after the 330 ps budget. Flat, the budget counts
  from a register clocked 3.7 ps later, because the mean clock arrival then
  includes the tiles' registers.
- ``g_sector[5].u_reader.event_number[0]`` to ``u_error_flags.err_stall[5]``
  (-16.7 ps) takes 69.1 ps from the clock, 17 cells and 20.5 ps of wire.
- The results keep +53.0 ps at the top (a tile result into the clock gate
  enable of ``g_sector[3].u_output``), and the SRAM inputs +31.7 ps
  (``u_reader.read_bank`` to an SRAM address, with 50.0 ps of SRAM setup).

At FF every level meets hold: +8.3 ps in the tile (scan input inside
``u_gather``), +8.1 ps at the top and +7.2 ps flat (both from ``scan_in[39]``
into ``g_sector[4].g_bank[1]``). The named groups read +14.1 (feeder),
+38.0 (results), +9.4 (sort) and +15.6 ps (broadcast) in the tile,
+31.0 (feeder), +28.3 (results), +13.6 (fitter) and +14.4 ps (into SRAM)
at the top, and +23.3, +28.2, +12.8 and +14.4 ps flat.

4. Against the estimate
=======================

Section 12.4 of *Indigobird-DR track-duplicate merger* estimated misses of
23.3 ps in the tile, 20.0 ps at the top and 37.9 ps flat. The estimate took
the tile's and the top's slack from the release run's sign-off, which times
with OpenSTA (inside OpenROAD) on its own extraction, and the flat slack from
the flat check, which times with the router's timer on the hand-off
parasitics. The same wrappers were therefore also run at 689.7 ps with the
other timer and with the sign-off's parasitics
(``build/signoff/<level>/parasitics``), with the results in the next table. The OpenSTA rows ran in ``sta``, except
the tile and the top on the sign-off's parasitics, which ran in OpenROAD as
the sign-off does.

=============================================== ========= ========= =========
Setup SS at 689.7 ps (ps)                       Tile      Top       Flat
=============================================== ========= ========= =========
Router's timer, hand-off parasitics (trial)     -37.9     -16.7     -37.9
Router's timer, sign-off parasitics             -32.4     -20.3     -32.4
OpenSTA, hand-off parasitics                    -31.4     -16.2     -32.9
OpenSTA, sign-off parasitics                    -23.3     -20.0     -27.1
Estimate of section 12.4                        -23.3     -20.0     -37.9
=============================================== ========= ========= =========

The tile and the top on the sign-off's timer and parasitics miss exactly
the estimate, at the sign-off's own worst
endpoints (``u_broadcast.bcast_phi_high[1]`` to ``u_match.match_partial``,
and the feeder into ``u_tile5/fd_data[30]``), and read the sign-off's hold
(+7.5 and +8.2 ps). The flat block on OpenSTA and the sign-off's
parasitics misses 27.1 ps, at the feeder crossing. The flat estimate of
37.9 ps therefore belongs to the router's timer, whose worst flat path is
the tile's ``u_window -> u_match``.

Two effects part the rows. The hand-off parasitics cost the tile 5 to
8 ps against the sign-off's and give the top about 4 ps. The router's
timer also reads some complex cells slower than OpenSTA. On
``window_z0[111]`` to ``match_partial`` it reads the OA332x1 11.3 ps and the
AO331x1 4.5 ps slower, and the whole path at -37.9 against -20.4 ps. The
feeder crossing misses by 27.1 to 33.2 ps flat in all four rows, so every
way of timing puts it near the top. OpenSTA on the hand-off
parasitics reads hold +8.2, +8.1 and +7.6 ps.

The top timed with the tile's Liberty view misses the feeder crossing by
18.2 ps less than the flat block does (-15.0 against -33.2 ps). The view
was written without derates, and a setup arc receives none, so the 5% of
the tile's own 195 ps of data delay and 169 ps of clock from its pin are
left out at the top. The sign-off times the top in the same way, so its
top figure carries the same optimism on the crossing.

5. Synthesis at 689.7 ps
========================

Both levels were then synthesized at 689.7 ps from release 1.2's sources
(the tile from ``rtl/``, the top from the patched copy) with the grade's
constraints (``make tile-1450-synth top-1450-synth``). The next table gives
the synthesis tool's own figures beside those of release 1.2's synthesis at
740.7 ps. Its slack is an estimate of the layout.

========== ========== ============ ============ ========= ===================
Level      Period     Cells        Area (um2)   SLVT      Worst setup (ps)
========== ========== ============ ============ ========= ===================
Tile       740.7 ps   19,302       2,970.2      7.4%      -21.9
Tile       689.7 ps   19,614       3,017.2      10.4%     -15.1
Top        740.7 ps   72,432       22,485.2     3.7%      -78.8
Top        689.7 ps   72,727       22,529.6     4.6%      -65.9
========== ========== ============ ============ ========= ===================

The tile's worst path at 689.7 ps runs from a sort lane
(``u_sort.sort2_lane[143]``) into the reorder buffer, as the trial's worst
group does, and the top's from a bank's configuration snapshot through the
reader's compare into ``g_sector[2].u_reader.word_select``. Synthesis holds
the SLVT share far below the 28% ceiling at both levels, and adds 1.6% of
cells to the tile and 0.4% to the top. Both levels were therefore laid out
from these netlists with release 1.2's scripts first
(``runs/grade_1450_closure.rst``).

6. Not checked
==============

Shift mode, the TT corner and hold at SS were not timed, and the sign-off
command was not run. A flat session in OpenROAD on the sign-off's parasitics
left 648 drivers without parasitics (the flat check allows one in a thousand
cells, 273), so its figures (-23.3 ps setup, +1.9 ps hold) were not used,
and flat hold on the sign-off's parasitics was not timed otherwise. Slew,
capacitance and fanout limits were not read. The group of an endpoint
follows its own worst path only, and a group's worst path was searched among
its 2,000 worst endpoints. The tile's views were not rewritten at 689.7 ps,
since their arcs do not depend on the period. The cause of the two timers'
difference on the complex cells was not traced beyond the cell delays of the
one path.
