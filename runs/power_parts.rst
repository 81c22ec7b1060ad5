======================================
Block power by part, workload and idle
======================================

1. Runs
=======

The power of release 1.0.1 was broken down by part and measured at idle on
its own build, the ``make signoff`` of commit ``ec6ea07``, after release 1.1's
scripts were written: ``make views-power POWER_CORNERS=tt`` (881 s) and
``make views-power-idle`` (883 s), both pointed at that build. Both read the
top's routed netlist and the eight tiles' netlists flat with their extracted
parasitics at TT in OpenROAD, as the release's own power report does, and
``scripts/power.tcl`` gives each cell one part.

The workload activity is the sign-off command's gate-level run of the
workload test, as in release 1.0.1 (all 1,217,988 pin names found). The idle
activity comes from ``tb/idle/idr_idle_tb.sv`` on both final netlists with the
kit's cell models: reset for four edges, the restart word on every link at
edge 6, the seven configuration words at edges 7 to 13, and then no word on
any link and ``scan_en`` low. The window is 2,000 cycles of 740 ps from cycle
500 after the restart word. Flip-flops start from a random state, because
twelve counters in each tile are never reset and run freely at idle (all
1,215,348 pin names found, none unknown in the window).

2. Release 1.0.1 at TT
======================

The parts of release 1.0.1's power are given in the next table in mW. Clock
network cells are found by tracing ``clk`` through buffers and clock gate
clock pins (1,444 cells in the top and 2,152 in the tiles). Buffers outside
the clock network are counted by the step that named them.

============================== ========== ========== ========== ==========
Part                           Workload   Workload   Idle       Idle
                               top        tiles      top        tiles
============================== ========== ========== ========== ==========
SRAMs (16, est.)               60.18                 60.17
Clock network                  8.84       12.65      3.74       6.20
Flip-flops                     16.88      46.61      4.95       12.29
Logic                          1.76       15.34      0.11       0.58
Buffers from synthesis         1.17       4.51       0.01       0.07
Hold cells                     1.77       0.76       0.00       0.01
Setup repair (rebuffer, remap) 3.91       2.78       0.08       0.57
Design repair (load_slew)      2.61       0.01       0.06       0.00
Repeaters (max_length)         1.08                  0.03
Port buffers                   0.29       1.24       0.00       0.00
Clones                                    3.00                  0.00
Total                          185.36                88.88
============================== ========== ========== ========== ==========

The parts add up to within 0.03 mW of the totals. At idle the SRAMs draw
60.17 mW of 88.88 mW, the same as on the workload, because the macro's view
charges 1.345 pJ on every clock edge whatever its enables. The rest of the
idle power is the clock network and the flip-flops' clock pins behind it.

3. Release 1.1 at TT
====================

The same two reports ran in release 1.1's ``make signoff`` on its own
layout (``make views-power`` and ``make views-power-idle``, both at TT, with
the same script, test and window). Their parts are given in the next table
in mW, beside release 1.0.1's totals of each part.

============================== ========== ========== ========== ========== ==========
Part                           Workload   Workload   Idle       Idle       1.0.1
                               top        tiles      top        tiles      workload
============================== ========== ========== ========== ========== ==========
SRAMs (16, est.)               40.20                 2.06                  60.18
Clock network                  8.71       12.65      3.52       6.20       21.49
Flip-flops                     17.57      46.61      5.18       12.34      63.49
Logic                          1.84       15.34      0.10       0.59       17.10
Buffers from synthesis         2.05       4.51       0.02       0.09       5.68
Hold cells                     1.44       0.76       0.01       0.01       2.54
Setup repair (rebuffer, remap) 2.03       2.78       0.06       0.57       6.69
Design repair (load_slew)      2.90       0.01       0.08       0.00       2.62
Repeaters (max_length)         1.07                  0.05                  1.08
Port buffers                   0.30       1.28       0.00       0.00       1.52
Clones                                    3.00                  0.00       3.00
Total                          165.03                30.87                 185.36
============================== ========== ========== ========== ========== ==========

The workload power fell by 20.3 mW, of which 20.0 mW are the SRAMs, whose
clocks now run only in the cycles with an access. The top's own cells draw
0.4 mW less with 7,489 fewer cells, because most of the cells removed were
hold and repair buffers on quiet paths. The idle power fell from 88.88 to
30.87 mW (35%), the SRAMs from 60.17 to their 2.06 mW of leakage. What is
left at idle is the clock network and the clock pins of the registers that
no gate covers, 27.2 mW of the 30.87 mW.
