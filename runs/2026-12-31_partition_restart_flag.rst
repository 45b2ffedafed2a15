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

Not yet run
-----------

At this record's commit the ECO stage's reroute is running (1,259
violations in its third pass at 12:03). The views, sign-off and the own
checks (scan shift, cell shares, clock report, Liberty comparison) follow
it. No figure of this layout is a sign-off figure yet.
