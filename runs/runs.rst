.. ============================================================
.. runs.rst  table of implementation runs
.. ============================================================

Runs
====

Each row is one run of the flow; the record named in the last column holds
its report lines and diagnosis. Setup slack is at the slow corner (SS, 5%
OCV, 30 ps uncertainty). Hold and DRC are not judged before the clock tree
and routing; overflow is the trial global route's.

========================  ========  ==========  ========  ==========  =======  ===========  =====  ==========  ==========================
Run                       Level     Stage       WNS (ps)  TNS (ns)    Hold     Overflow     DRC    Cells um2   Record
========================  ========  ==========  ========  ==========  =======  ===========  =====  ==========  ==========================
first RTL                 mce_port  placement   +3.1      0           n/a      not run      n/a    4,393       2026-12-25_placement
rx path                   mce_port  placement   +13.0     0           n/a      0            n/a    4,134       2026-12-25_placement
ingress skid              mce_top   placement   -68.6     -20.6       n/a      stopped      n/a    11,191      2026-12-25_placement
four formatter lines      mce_port  placement   +49.1     0           n/a      0            n/a    4,568       2026-12-25_placement
four drain buffers, keep  mce_top   placement   -3.7      -0.01       n/a      378,372      n/a    13,311      2026-12-25_placement
rx path, first tree       mce_port  cts         n/a       n/a         -41.4    n/a          n/a    n/a         2026-12-25_cts_trial
no port buffers (trial)   mce_top   global pl.  -368.0    -67.2       n/a      179,287      n/a    n/a         2026-12-25_top_congestion_trial
aspect 1.3 (trial)        mce_top   global pl.  -373.5    -34.5       n/a      50,229       n/a    n/a         2026-12-25_top_congestion_trial
scan area in outline      mce_port  placement   +54.6     0           n/a      not run      n/a    4,571       2026-12-25_partition_first_pass
spine floorplan, bands    mce_top   placement   +8.8      0           n/a      791          n/a    12,897      2026-12-25_top_spine_floorplan
first pass, routed        mce_port  sign-off    +20.6     0           -479.1   0            0      5,107       2026-12-25_partition_first_pass
second pass, routed       mce_port  sign-off    -14.2     -0.01       -96.0    0            0      5,215       2026-12-25_partition_second_pass
upright SRAMs, placed     mce_top   placement   +7.6      0           n/a      not run      n/a    n/a         2026-12-25_top_first_pass
bank 0 west, placed       mce_top   placement   +0.4      0           n/a      71           n/a    12,887      2026-12-25_top_west_bank
bank 0 west, global rt    mce_top   global rt.  -1,959.6  -819.0      -812.2   0            n/a    n/a         2026-12-25_top_west_bank
root moved, tree delayed  mce_top   cts         -306.6    -87.8       n/a      n/a          n/a    n/a         2026-12-25_top_west_bank
no insertion delay        mce_top   cts         -240.4    -7.4        n/a      n/a          n/a    n/a         2026-12-25_top_west_bank
first ECO, routed         mce_port  sign-off    -329.9    -1.56       +4.7     0            0      5,223       2026-12-25_partition_eco
second ECO, routed        mce_port  sign-off    -14.2     -0.01       -63.3    0            0      5,220       2026-12-25_partition_eco
third ECO, routed         mce_port  sign-off    -90.9     -0.24       +4.7     0            0      5,223       2026-12-25_partition_eco
second tree, global rt.   mce_top   global rt.  -274.5    -46.5       n/a      0            n/a    n/a         2026-12-26_top_route
second tree, routed       mce_top   sign-off    -311.1    -66.3       -353.4   0            0      14,563      2026-12-26_top_route
floorplan check, roots    mce_top   cts         n/a       n/a         n/a      n/a          n/a    n/a         2026-12-26_floorplan_check_top
hold reading, ECO trial   mce_port  ECO repair  +11.7     0           +5.5     n/a          n/a    5,236       2026-12-26_hold_figures
aligned tree, hold        mce_port  cts         +10.4     0           +10.0    n/a          n/a    5,146       2026-12-26_hold_figures
clock and hold report     both      report      -311.1    -266.5      -224.9   n/a          n/a    n/a         2026-12-26_clock_hold_report
third ECO, Liberty        mce_port  views       -90.9     n/a         n/a      n/a          n/a    n/a         2026-12-26_liberty_compare
new grid, placed          mce_top   placement   -2.5      -0.003      n/a      10           n/a    12,908      2026-12-26_top_grid
designed tree             mce_top   cts         -226.2    -39.0       -314.4   n/a          n/a    n/a         2026-12-26_top_tree
aligned trees, routed     mce_port  sign-off    +34.2     0           +4.3     0            n/a    5,282       2026-12-26_partition_rebuild
designed tree, tree st.   mce_top   cts         -524.8    -33.7       -134.5   n/a          n/a    n/a         2026-12-26_top_rebuild
designed tree, global rt  mce_top   global rt.  -327.7    -103.5      -104.3   0            n/a    n/a         2026-12-26_top_rebuild
setup repair trial        mce_top   global rt.  -96.5     -15.7       n/a      n/a          n/a    n/a         2026-12-26_top_rebuild
gate copies, tree stage   mce_top   cts         -270.8    -68.6       -73.4    n/a          n/a    n/a         2026-12-26_top_gate_copies
gate copies, global rt.   mce_top   global rt.  -332.2    -163.8      -132.3   0            n/a    n/a         2026-12-26_top_gate_copies
taps balanced, setup st.  mce_top   global rt.  -68.0     -13.3       -132.1   0            n/a    n/a         2026-12-26_top_gate_copies
clock on M5 up (trial)    mce_top   global rt.  n/a       n/a         n/a      0            n/a    n/a         2026-12-26_top_gate_copies
M5 clock, tree stage      mce_top   cts         n/a       n/a         +1.4     n/a          n/a    n/a         2026-12-26_top_m5_clock
M5 clock, setup stage     mce_top   global rt.  -64.8     -10.0       -83.4    0            n/a    n/a         2026-12-26_top_m5_clock
M5 clock, routed          mce_top   route       -138.6    -45.1       -77.3    n/a          0      n/a         2026-12-26_top_m5_clock
M5 ECO, taps balanced     mce_top   eco         -114.0    -36.5       n/a      n/a          n/a    n/a         2026-12-27_top_eco
M5 ECO, first session     mce_top   eco         -25.9     -0.96       +2.1     n/a          n/a    n/a         2026-12-27_top_eco
M5 ECO joined, shift      mce_top   eco         n/a       n/a         -8.8     n/a          n/a    n/a         2026-12-27_top_eco_joined
release run, partition    mce_port  sign-off    +22.6     0           +8.3     0            0      5,290       2026-12-27_release_run
release run, setup st.    mce_top   global rt.  -138.8    -15.0       -91.7    0            n/a    n/a         2026-12-27_release_run
release run, routed       mce_top   route       -151.8    -43.0       -80.6    n/a          2      n/a         2026-12-27_release_run
release ECO, first sess.  mce_top   eco         -71.8     -7.16       -0.8     n/a          n/a    n/a         2026-12-27_release_run
release ECO, shift sess.  mce_top   eco         n/a       n/a         -1.8     n/a          n/a    n/a         2026-12-27_release_run
release ECO, routed       mce_top   route       n/a       n/a         n/a      n/a          1      n/a         2026-12-27_release_run
release run, top          mce_top   sign-off    -189.9    -50.55      -5.4     n/a          1      14,332      2026-12-27_release_run
release run, flat         both      report      -499.9    -139.7      -10.3    n/a          n/a    n/a         2026-12-27_release_run
pin access probes         mce_top   probe       n/a       n/a         n/a      n/a          2      n/a         2026-12-27_route_markers
flat against the view     both      probe       -499.9    -139.7      n/a      n/a          n/a    n/a         2026-12-28_flat_timing_read
ECO round 2, func sess.   mce_top   eco         -95.8     -1.92       -2.3     n/a          n/a    n/a         2026-12-28_top_eco_rounds
ECO round 2, routed       mce_top   route       -253.3    -92.38      -13.7    n/a          4,533  n/a         2026-12-28_top_eco_rounds
vt ECO, release top       mce_top   eco         -124.2    -8.51       -8.7     n/a          n/a    n/a         2026-12-28_top_vt_eco
vt ECO, sign-off probe    mce_top   sign-off    -124.2    -8.50       -5.4     n/a          n/a    n/a         2026-12-28_top_vt_eco
rebuild, setup stage      mce_top   global rt.  -75.5     -22.1       -107.0   0            n/a    n/a         2026-12-28_top_rebuild_limit
rebuild, routed           mce_top   route       -167.5    -73.1       -117.3   n/a          0      n/a         2026-12-28_top_rebuild_limit
rebuild, ECO and vt ECO   mce_top   eco         -103.3    -13.14      +0.1     n/a          2      n/a         2026-12-28_top_rebuild_limit
repaired RTL, 58%         mce_port  sign-off    +6.9      0           +9.0     0            0      5,430       2026-12-29_partition_repairs
repaired RTL, freeze      mce_port  sign-off    +5.7      0           +9.9     0            0      5,401       2026-12-29_partition_freeze_outline
ingress flush match       mce_port  sign-off    +11.7     0           +10.2    0            0      5,328       2026-12-29_partition_flush_match
trial, clock step         mce_top   global rt.  -402.9    -75.4       -85.1    0            n/a    n/a         2026-12-29_top_trial
trial, setup stage        mce_top   global rt.  -338.3    -65.9       n/a      0            n/a    n/a         2026-12-29_top_trial
run of 29 Dec, setup st.  mce_top   global rt.  -465.3    -11.85      -55.0    0            n/a    n/a         2026-12-29_top_fence_placement
critical nets (trial)     mce_top   global rt.  -464.6    -74.2       n/a      0            n/a    n/a         2026-12-29_top_fence_placement
fence fixed (trial)       mce_top   global rt.  -52.8     -6.64       -48.6    0            n/a    n/a         2026-12-29_top_fence_placement
current RTL, setup st.    mce_top   global rt.  -63.8     -12.73      -43.7    0            n/a    n/a         2026-12-29_top_fence_placement
current RTL, route 1      mce_top   det. route  n/a       n/a         n/a      0            1      n/a         2026-12-30_top_route
current RTL, route 2      mce_top   route       -164.1    -46.87      -44.6    n/a          1      n/a         2026-12-30_top_route
route 2, ECO sessions     mce_top   eco         +0.07     0           +5.0     n/a          n/a    n/a         2026-12-30_top_route
flush restart flag        mce_port  det. route  n/a       n/a         n/a      0            0      n/a         2026-12-30_partition_link_periods
restart flag, rebuilt     mce_port  sign-off    -5.2      -0.01       +7.8     0            0      n/a         2026-12-31_partition_restart_flag
========================  ========  ==========  ========  ==========  =======  ===========  =====  ==========  ==========================
