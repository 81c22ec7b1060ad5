================
SRAM clock gates
================

1. Change
=========

Release 1.1 clocks each SRAM through a clock gate whose enable is a
flip-flop beside the bank (*Indigobird-DR track-duplicate merger*, section
3.1). In release 1.0.1 the tree step took every SRAM clock pin off the tree
and hung it on a BUFx6f of its own, fed from the net ahead of the nearest
ungated leaf. In release 1.1 the tree step takes the gate's clock input off
the tree instead, places the gate at the SRAM pin and feeds it from the
tree once the tree stands, so that the netlist's SRAM clock is the gated one
(sign-off ``equiv`` and ``rtl`` pass on it). Each SRAM clock pin is to keep
its release 1.0.1 arrival within 10 ps at SS and FF.

2. Runs
=======

Three ways of feeding the gates were run. Arrivals behind the tree are the
tree step's own, on placement wires. Flat arrivals come from ``make
check-clock-flat`` on the routed and extracted block, the same check run on
the release 1.0.1 build for the reference.

=== ================================================ ======================== ========================
Run Feed and size                                    Behind the tree, SS      Flat, against 1.0.1
=== ================================================ ======================== ========================
1   ICGx4 SLVT, fed ahead of the nearest leaf or one  -46 to +50 ps off        not routed
    tree level higher
2   each gate on the net up the tree and at the size  within 8.9 ps            SS -4.9 to +15.6 ps,
    (ICGx2 to ICGx5, LVT or SLVT) nearest both                                 FF -12.4 to +10.0 ps
    corners' release 1.0.1 arrival
3   2 without ICGx2                                   up to 19.6 ps early      not routed
=== ================================================ ======================== ========================

Run 1 showed that the gate is 20 to 30 ps slower than the buffer that it
replaces, and that one level of the tree is about as much, so no single
level serves every SRAM. Run 2 is the flow of release 1.1. On the routed
block its gates driven by ICGx2 arrived about 10 ps later against the tree
step's estimate than the larger sizes did, and their edge at the pin is
118 to 120 ps at SS, against 45 to 80 ps for the others (the sign-off
``electrical`` and ``clocks`` checks pass). Run 3 left five SRAMs more
than 10 ps early behind the tree, because without the slowest size the
nets of the tree give steps of 20 ps and more, and was dropped.

3. Result
=========

In run 2, the release 1.1 layout, thirteen of the sixteen SRAM clock pins
keep their release 1.0.1 arrival within 10 ps at both corners, as the next
table gives for the other three (``make check-clock-flat`` on the release
1.1 and 1.0.1 builds).

========================= ========= ========= ========= =========
SRAM                      SS 1.0.1  SS 1.1    FF 1.0.1  FF 1.1
========================= ========= ========= ========= =========
``g_sector[2].g_bank[1]`` 368.9 ps  384.5 ps  246.7 ps  250.3 ps
``g_sector[3].g_bank[0]`` 371.3 ps  385.2 ps  249.3 ps  251.1 ps
``g_sector[5].g_bank[0]`` 381.9 ps  377.0 ps  255.6 ps  243.2 ps
========================= ========= ========= ========= =========

The whole register tree of the top is about 8 ps slower at SS than in
release 1.0.1 (flip-flops 360.9 to 400.9 ps against 352.2 to 379.9 ps), so
the SRAMs do not lead the registers by more than before. The edge at every
SRAM clock pin is at most 120.2 ps at SS, within the SRAM view's 227 ps
limit. The arrival target stays open in ``signoff/pending``. A tuning of
the gates on routed wires, in the ECO, is the next step that the runs
suggest.

4. Clock tree flavour
=====================

The top's tree was also built of LVT cells (run 7 of the runs record *Top
cells added beyond synthesis*). It reached 479.1 ps of insertion at SS,
within the 650 ps limit, but its registers came 47 ps later (440.0 ps mean
against 393 ps), while the SRAM pins kept their release 1.0.1 arrival
(398.5 ps mean). The SRAM pins then lead the registers by about 40 ps, which
gives hold into the SRAMs margin and takes it from the paths out of the SRAMs.

The worst hold paths of run 7 lie elsewhere. Its routed top misses hold by
74.1 ps at SS and 55.7 ps at FF, and the five worst paths at SS (-72.6 to
-74.1 ps) all run from the link 1 ports into the first input stage of link 1.
The ports are timed from a clock arrival of 387.0 ps, while that stage's
flip-flops are clocked at 482.5 ps. Hold repair found no room in the rows for
more cells. The route summary and the worst path of run 7
(``build/idr_top/route/idr_top.summary`` and ``idr_top.timing.rpt``) read
as follows.

::

  ss         setup wns     17.9 ps  tns        0.0 ps   hold wns    -74.1 ps  tns    -7986.5 ps
  ff         setup wns    220.9 ps  tns        0.0 ps   hold wns    -55.7 ps  tns    -8215.1 ps

  Startpoint: fit1_data[38] (input port clocked by clk)
  Endpoint: g_sector[1].u_stage1.out_data[38]$_DFF_P_
  ...
  Corner: ss
  ...
   387.0  387.0   clock network delay (propagated)
     0.0  387.0 v input external delay
     7.4  394.4 v fit1_data[38] (in)
    28.8  423.1 v input108/Y (BUFx2_ASAP7_75t_R)
  ...
   482.5  482.5   clock network delay (propagated)
  ...
          -74.1   slack (VIOLATED)

The timing report lists hold paths at SS only, so the paths behind the FF
figure were not read, and no path at an SRAM pin appears among the worst.
The top's tree stays SLVT.
