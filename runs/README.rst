==================
Indigobird-DR runs
==================

1. Run table
============

Every run that decided something is listed in the next table, newest last.
Slack is the worst at the slow corner (setup) and over both corners (hold),
with ideal clocks before the clock tree. Area is the standard-cell area
without macros and tiles. A record of each run stands beside this file.

======================= ========= ========= ========== ========= ========== ===== ============ ========================
Run                     Stage     WNS (ps)  TNS (ps)   Hold (ps) Overflow   DRC   Area (um2)   Record
======================= ========= ========= ========== ========= ========== ===== ============ ========================
synth-1 tile (W 18)     synthesis -23.7     n/a        n/a       n/a        n/a   2,956        first_synthesis.rst
synth-1 top             synthesis -129.4    n/a        n/a       n/a        n/a   n/a          first_synthesis.rst
place-1 tile            placement -15.4     -162.3     0.9       0          n/a   3,437        tile_placement.rst
place-2 tile            placement +40.4     0          +0.5      0          n/a   3,458        tile_placement.rst
place-1 top             placement -30.1     -549.9     -1.9      0          n/a   12,047       top_placement.rst
cts-1 tile              cts       +28.0     0          +12.0     n/a        n/a   3,586        tile_route.rst
route-1 tile            route     +21.5     0          +10.3     0          0     3,608        tile_route.rst
signoff-1 tile          sign-off  +26.3     0          +9.9      0          0     3,608        tile_route.rst
signoff-2 tile (PASS)   sign-off  +26.3     0          +9.9      0          0     3,608        tile_route.rst
place-2 top             placement -57.8     n/a        -0.8      0          n/a   n/a          top_route.rst
cts-1 top               cts       +12.0     0          +10.0     n/a        n/a   n/a          top_route.rst
route-1 top             route     +34.7     0          +5.7      0          0     16,717       top_route.rst
signoff-1 top           sign-off  +39.4     0          +5.0      0          597   16,717       top_route.rst
route-2 top (5.4 grid)  route     +34.8     0          +1.1      0          n/a   n/a          top_route.rst
signoff-2 top (checks)  sign-off  +27.6     0          +0.2      0          n/a   n/a          top_route.rst
place-3 tile (2:1)      placement +31.9     0          +1.4      0          n/a   3,488        outline_2to1.rst
route-2 tile (2:1)      route     +23.4     0          +10.2     0          0     3,649        outline_2to1.rst
place-3 top (2:1)       placement +2.9      0          -3.8      33 edges   n/a   n/a          outline_2to1.rst
route-3 top (2:1)       route     -22.4     -22.4      +10.6     0          0     n/a          outline_2to1.rst
route-4 top (skew)      route     +21.9     0          +10.4     0          0     n/a          outline_2to1.rst
flat-1 (2:1)            flat      +2.9      0          +10.2     n/a        n/a   n/a          outline_2to1.rst
route-3 tile (fd min)   route     +16.9     0          +8.5      0          0     3,644        outline_2to1.rst
place-4 top (fd min)    placement -3.4      -3.4       -2.1      48 edges   n/a   n/a          outline_2to1.rst
route-5 top (fd min)    route     +23.6     0          +10.7     0          0     n/a          outline_2to1.rst
flat-2 (fd min)         flat      +15.7     0          +8.5      n/a        n/a   n/a          outline_2to1.rst
signoff-3 top (r4)      sign-off  +28.8     0          +10.4     0          0     17,095       outline_2to1.rst
signoff-4 tile (PASS)   sign-off  +25.8     0          +8.3      0          0     3,644        outline_2to1.rst
signoff-4 top (ir)      sign-off  +28.8     0          +10.4     0          0     17,095       outline_2to1.rst
ir-1 top (six rows)     sign-off  n/a       n/a        n/a       n/a        0     n/a          outline_2to1.rst
signoff-5 tile (PASS)   sign-off  +25.8     0          +8.3      0          0     3,644        release.rst
signoff-5 top (PASS)    sign-off  +30.4     0          +2.9      0          0     16,696       release.rst
flat-3 (release)        flat      +16.9     0          +2.9      n/a        n/a   n/a          release.rst
eco-1 top (1.0 route)   eco       +30.3     0          +7.9      n/a        n/a   n/a          eco_hold.rst
route-4 tile (clones)   route     +13.1     0          +8.3      0          0     3,627        scan_clones.rst
eco-2 top (clones)      eco       +19.1     0          +8.9      n/a        0     n/a          eco_hold.rst
signoff-6 tile (PASS)   sign-off  +27.7     0          +7.5      0          0     3,627        release.rst
signoff-6 top (PASS)    sign-off  +18.8     0          +8.9      0          0     16,484       release.rst
flat-4 (release 1.0.1)  flat      +12.1     0          +8.3      n/a        n/a   n/a          release.rst
route-5 top (1.1 gates) route     +34.1     0          +7.3      0          0     n/a          top_cells.rst
route-6 top (no place)  route     +19.2     0          -6.0      0          0     n/a          top_cells.rst
route-7 top (LVT tree)  route     +17.9     0          -74.1     0          0     n/a          sram_clock.rst
route-8 top (sizing)    route     +26.9     0          +5.5      0          0     n/a          top_cells.rst
eco-3 top (equiv fail)  eco       +30.6     0          +6.1      n/a        0     n/a          top_cells.rst
eco-4 top (RVT swap)    eco       +32.1     0          +8.2      n/a        0     n/a          top_cells.rst
signoff-7 tile (PASS)   sign-off  +27.7     0          +7.5      0          0     3,627        release.rst
signoff-7 top (PASS)    sign-off  +32.4     0          +8.2      0          0     16,165       release.rst
flat-5 (release 1.1)    flat      +13.1     0          +7.7      n/a        n/a   n/a          release.rst
eco-5 top (clear)       eco       +30.7     0          +8.2      n/a        0     n/a          error_clear_eco.rst
signoff-8 eco (trial)   sign-off  +31.0     0          +8.2      0          0     16,174       error_clear_eco.rst
signoff-9 tile (PASS)   sign-off  +27.7     0          +7.5      0          0     3,627        release.rst
signoff-10 eco (PASS)   sign-off  +31.0     0          +8.2      0          0     16,174       release.rst
flat-6 (release 1.2)    flat      +13.1     0          +7.2      n/a        n/a   n/a          release.rst
rebuild-1 (656838d)     rebuild   n/a       n/a        n/a       n/a        n/a   n/a          release12_checksums.rst
trial-1 tile (689.7)    route     -37.9     -9,349.7   +8.3      n/a        n/a   n/a          first_trial_1450.rst
trial-1 top (689.7)     eco       -16.7     -369.7     +8.1      n/a        n/a   n/a          first_trial_1450.rst
trial-1 flat (689.7)    flat      -37.9     -76,337.9  +7.2      n/a        n/a   n/a          first_trial_1450.rst
synth-1450 tile         synthesis -15.1     n/a        n/a       n/a        n/a   3,017        first_trial_1450.rst
synth-1450 top          synthesis -65.9     n/a        n/a       n/a        n/a   n/a          first_trial_1450.rst
route-1450-1 tile       route     +23.8     0          +9.6      0          0     3,675        grade_1450_closure.rst
eco-1450-1 top          eco       -5.4      -5.4       +7.2      0          0     n/a          grade_1450_closure.rst
flat-1450-1             flat      -20.1     -330.5     +6.0      n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-2 top          eco       -72.8     -5,931.8   +8.3      0          0     n/a          grade_1450_closure.rst
flat-1450-2             flat      -66.5     -17,145.6  n/a       n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-3 top          eco       +16.6     0          +8.1      0          0     n/a          grade_1450_closure.rst
flat-1450-3             flat      +7.0      0          +5.2      n/a        n/a   n/a          grade_1450_closure.rst
route-1450-4 tile       route     +15.4     0          +11.2     0          0     3,671        grade_1450_closure.rst
eco-1450-4 top          eco       +7.7      0          +11.1     0          0     n/a          grade_1450_closure.rst
flat-1450-4             flat      -8.8      -11.5      +8.9      n/a        n/a   n/a          grade_1450_closure.rst
cts-1450-5 top          cts       -56.6     -6,164.3   -44.8     n/a        n/a   n/a          grade_1450_closure.rst
route-1450-6 top        route     +15.6     0          -36.6     0          0     n/a          grade_1450_closure.rst
eco-1450-7 top          eco       -0.5      -0.5       +13.0     0          0     n/a          grade_1450_closure.rst
flat-1450-7             flat      -11.3     -141.1     n/a       n/a        n/a   n/a          grade_1450_closure.rst
route-1450-8 top        route     +29.4     0          -60.8     0          0     n/a          grade_1450_closure.rst
eco-1450-9 top          eco       +7.7      0          +11.1     0          0     n/a          grade_1450_closure.rst
flat-1450-9             flat      +1.4      0          +8.9      n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-10 top         eco       +7.7      0          +11.1     0          0     n/a          grade_1450_closure.rst
flat-1450-10            flat      +1.4      0          +10.7     n/a        n/a   n/a          grade_1450_closure.rst
route-1450-11 tile      route     +23.8     0          +9.6      0          0     3,675        grade_1450_closure.rst
eco-1450-11 top         eco       +12.7     0          +1.8      0          0     n/a          grade_1450_closure.rst
flat-1450-11            flat      +4.1      0          +2.1      n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-12 top         eco       +3.5      0          +3.9      0          0     n/a          grade_1450_closure.rst
flat-1450-12            flat      +2.5      0          +2.0      n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-13 top         eco       +3.4      0          +8.2      0          0     n/a          grade_1450_closure.rst
flat-1450-13            flat      +2.4      0          +8.3      n/a        n/a   n/a          grade_1450_closure.rst
cts-1450-14 top         cts       -78.0     -7,250.6   +3.0      n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-15 top         eco       -7.8      n/a        +5.9      0          0     n/a          grade_1450_closure.rst
flat-1450-15            flat      -12.9     n/a        +6.6      n/a        n/a   n/a          grade_1450_closure.rst
eco-1450-16 top         eco       -12.9     -112.6     +7.1      0          0     n/a          grade_1450_closure.rst
flat-1450-16            flat      -19.1     n/a        +8.3      n/a        n/a   n/a          grade_1450_closure.rst
route-1450-17 top       route     +13.7     0          +9.1      0          0     n/a          grade_1450_closure.rst
eco-1450-17 top         eco       +13.1     0          +10.1     0          0     n/a          grade_1450_closure.rst
flat-1450-17            flat      +6.2      0          +9.6      n/a        n/a   n/a          grade_1450_closure.rst
signoff-1450-17 tile    sign-off  +29.0     0          +9.4      0          0     3,675        grade_1450_closure.rst
eco-1450-18 top         eco       +2.9      0          +12.1     0          0     n/a          grade_1450_closure.rst
flat-1450-18            flat      +2.7      0          +9.7      n/a        n/a   n/a          grade_1450_closure.rst
signoff-1450-18 tile    sign-off  +29.1     0          +9.6      0          0     3,675        grade_1450_closure.rst
signoff-1450-18 top     sign-off  +3.2      0          +12.0     0          0     n/a          grade_1450_closure.rst
eco-1450-19 top         eco       +3.0      0          +12.1     0          0     n/a          grade_1450_closure.rst
route-1450-20 top       route     +22.7     0          -60.5     0          0     n/a          grade_1450_closure.rst
eco-1450-21 top         eco       +2.9      0          +12.1     0          0     n/a          grade_1450_closure.rst
flat-1450-21            flat      +2.7      0          +9.7      n/a        n/a   n/a          grade_1450_closure.rst
signoff-1450-21 tile    sign-off  +29.1     0          +9.6      0          0     3,675        release.rst
signoff-1450-21 top     sign-off  +3.2      0          +12.0     0          0     16,372       release.rst
eco-1450-22 top         eco       -20.2     n/a        +11.0     0          0     n/a          bank_turnaround.rst
eco-135-22 top (1.1)    eco       -39.6     -180.1     -46.7     0          0     n/a          bank_turnaround.rst
eco-1450-23 top         eco       +0.7      0          +9.3      0          0     n/a          bank_turnaround.rst
flat-1450-23            flat      -10.3     n/a        +9.4      n/a        n/a   n/a          bank_turnaround.rst
eco-135-24 top          eco       +28.8     0          +13.2     0          0     n/a          bank_turnaround.rst
flat-135-24             flat      +16.4     0          +10.4     n/a        n/a   n/a          bank_turnaround.rst
signoff-135-24 tile     sign-off  +25.2     0          +10.1     0          0     3,636        bank_turnaround.rst
signoff-135-24 top      sign-off  +28.8     0          +13.2     0          0     17,004       bank_turnaround.rst
signoff-1450-24 tile    sign-off  +24.9     0          +10.7     0          0     3,681        bank_turnaround.rst
eco-1450-26 top         eco       +1.8      0          +9.8      0          0     n/a          bank_turnaround.rst
flat-1450-26            flat      -4.9      n/a        +9.9      n/a        n/a   n/a          bank_turnaround.rst
eco-1450-27 top         eco       +8.6      0          +9.8      0          0     n/a          bank_turnaround.rst
flat-1450-27            flat      -3.1      n/a        +9.9      n/a        n/a   n/a          bank_turnaround.rst
eco-1450-28 top         eco       +12.2     0          +7.4      0          0     n/a          bank_turnaround.rst
flat-1450-28            flat      +2.1      0          +7.6      n/a        n/a   n/a          bank_turnaround.rst
signoff-1450-28 top     sign-off  +13.6     0          +7.4      0          0     16,746       bank_turnaround.rst
signoff-135-29 tile     sign-off  +25.2     0          +10.1     0          0     3,636        release.rst
signoff-135-29 top      sign-off  +28.8     0          +13.2     0          0     17,004       release.rst
signoff-1450-29 tile    sign-off  +24.9     0          +10.7     0          0     3,681        release.rst
signoff-1450-29 top     sign-off  +13.6     0          +7.4      0          0     16,746       release.rst
======================= ========= ========= ========== ========= ========== ===== ============ ========================
