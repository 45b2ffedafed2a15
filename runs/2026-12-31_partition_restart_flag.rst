.. ============================================================
.. 2026-12-31_partition_restart_flag.rst  partition on the current RTL, from synthesis to sign-off
.. ============================================================

Partition on the current RTL, with the flush restart flag
=========================================================

The partition was laid out again from synthesis on 31 December from 06:43,
on the partition sources of e8bf277 (the ingress's flush restart flag; the
partition's sources are unchanged from there to this record's commit), in
the outline of the RTL freeze (94.176 x 85.32 um), with 12 threads through
the detailed route and in the ECO stage, nothing else of size beside it.
The build folder of the layout of 30 December (run record "Partition laid
out again for the flush restart flag") was lost with its build machine, so
the run started from synthesis again (``make mce_port-final``).

Stages
------

Every stage before the ECO stage's reroute gave the same figures as the
layout of 30 December on the same sources and thread count.

====================  ==============================================================
Stage                 Result
====================  ==============================================================
synthesis             3,998.4 um2, as on 30 December
tree and hold         shift at both corners, then the fast corner: hold +10.0 ps,
                      setup -5.3 ps on placement estimates (07:04 to 07:29)
global route          no overflow, 243,616 um
detailed route        0 violations (14,350, 2,294, 1,765, 99, 5, 5 and 0 by pass);
                      the route step took 2 h 24 min 44 s on 12 threads (peak
                      14.6 GB), 07:28 to 09:52 with the final stage
ECO stage             hold repaired from -0.42 to +2.92 ps, setup +18.40 ps, 509
                      new, moved or resized cells; the wires of all 24,674 signal
                      nets removed at 10:08 and routed again (16,409 and 1,881 violations after the first two passes, 10:44 and 11:29)
====================  ==============================================================

The detailed route used 12 cores (``top``: about 1,180% CPU) on a 15-core
2.0 GHz machine; its first passes took 20 to 30 minutes each, as on 30
December.

Sign-off
--------

The ECO stage's reroute ended with 0 violations at about 12:45 (16,409,
1,881, then 43, 6, 6 and 0 in its last passes); the final stage, views
(one session a corner) and ``make signoff-mce_port`` (11 threads) followed
from 12:54. The run ended at 13:54 with SIGNOFF FAIL, 26 passed, failed slack; frozen,
macros, antenna, rebuilt, levels, faults and record not applicable:

- FAIL slack, 29 of 30 items: setup func SS -5.2 ps on one of 18,057
  endpoints, from the input ``ingress_ready`` to
  ``u_ingress.head_entry[84]`` (the class that headed the partition's
  setup in the earlier runs; the ECO stage's own timing on the SPEF read
  +18.05 ps). Setup func TT +122.3 ps, FF +183.5 ps; shift SS +641.2 ps;
  hold +27.1 ps SS, +16.6 ps TT, +7.8 ps FF in func and +16.5, +16.6 and
  +7.8 ps in shift (worst slack in each report).
- PASS lock, placement, size, structure, grid, design, crossings,
  parasitics, electrical, corners, equiv, lvs, routing, coverage,
  exceptions, clocks, constrained, sdc, bench (16 of 16), rtl, drc, power,
  ir, mutants (survivors listed by the step include the flush acknowledge
  synchronizer's stage and ``~flush_seen`` stuck at 1, read before),
  gatesim (24 of 24) and goals; size counts 22,384 synthesized cells, die
  8,035.1 um2.

So this layout is not signed off: SIGNOFF FAIL on one setup endpoint by
5.2 ps. The repair is an ECO on the routed database aimed at that input
path, then sign-off again; it was not run, since the session ended first.

Not yet run
-----------

Own checks, run after the sign-off (13:54 to 14:15), each with its planted
case failing as it must: scan-shift-port pass (4 of 4 chains, 2,248 to
2,249 flops); cell-shares-port pass (hold cells 4.52% of the standard-cell
area, limit 8%; SLVT 7.99% of the standard cells, limit 28%);
clock-report-port pass (6 of 6 mode and corner runs); liberty-compare
pass. The Liberty comparison's planted case had not run at this record's
commit. The layout picture was not written.
