.. ============================================================
.. 2026-12-27_top_eco_joined.rst  top: joined ECO stage on the M5 pass's routed top
.. ============================================================

Top ECO stage, joined, on the M5 pass's routed top
==================================================

This record follows the run record "Top ECO stage of the M5 pass", whose
ECO reroutes were stopped before they ended. It holds the change that makes
the top's ECO stage route once for both of its sessions (flow commit
7c808fc) and its run on the same routed top (the M5 pass's ``5_route``,
made final again), in the main build folder, 12 threads, beside the release
run's partition ECO stage on 4 threads.

Why one route
-------------

The top's ECO stage has two sessions: the first repairs slew, setup and hold
in the flow's constraints with both corners loaded, the second repairs hold
in shift and keeps each endpoint's functional setup slack. Each session
routed its own result again, and since the narrow reroute of the earlier
record did not converge, every signal net is routed again (about the first
detailed route's 2 h 40 min each, plus an extraction between the sessions
for the second session's parasitics and setup slack).

Joined (``MCE_ECO_JOIN_mce_top = 1`` in ``flow/flow.mk``), the first session
legalizes its cells, ends its incremental global route (which routes the
nets of the cells that it changed and stores their guides in the database),
writes its setup slack per endpoint and the names of the cells it changed,
and stops before the detailed route. The second session reads that result
and the routed top's SPEF, repairs, legalizes, and routes every signal net
once, with the clock nets on the cells that either session changed.

What this costs: the second session times the nets that the first changed on
their old wires (SPEF) or, where they are new, on wire-load estimates
(EST-0027), and the setup slack that it keeps is the first session's, in the
flow's constraints with both corners loaded and on the same parasitics,
rather than a functional-only reading of the extracted result. Sign-off,
which reads the extracted result one corner a session, judges both.

A probe on the partition's routed database before the change (OpenROAD,
``global_route -start_incremental`` after ``read_db``) showed why the first
session has to end its own incremental route: the global router holds no
route of an unchanged database (0 routed nets), marks only nets whose pins
moved to another place (cells moved and moved back, and swapped masters,
gave 0 nets to reroute), and writes the guides of the nets that it reroutes
into the database (a moved buffer's net: 6 guides changed). A second session
could not have found the first session's nets itself.

The run
-------

First session (``flow/mce_top/eco.tcl``): the same figures as the earlier
record's, repeated exactly at 12 threads: taps balanced on the extracted
parasitics, repair_design, 13 buffers to split loads, setup repair to
-25.9 ps (TNS -0.96 ns), hold repair and the hold step to +2.1 ps. It handed
on 2,912 changed cells and the setup slack of 23,851 endpoints.

Second session (``flow/mce_top/eco_shift.tcl``), shift constraints, both
corners: hold -24.55 ps at its start (a bank buffer's scan enable pin);
repair_design took 93 slew and 5 capacitance misses (98 nets); the setup
slack was kept at 23,835 endpoints in 149 groups; repair_timing -hold added
114 cells and stopped at -8.76 ps (RSZ-0064) at
``u_fence.fence_req_ready``'s D pin; the hold step kept 3 delay cells and
found none for the last pin within the 20 ps setup margin. Worst hold left:
-8.76 ps in shift, on the session's parasitics.

Reroute: the wires of 98,242 signal nets were removed (the first session's
incremental route had already rerouted the nets of its 2,912 cells), for
3,029 changed cells. Detailed route, violations after each pass against the
M5 pass's first route of the same top:

======  ===============  ============
Pass    First route      This reroute
======  ===============  ============
0       48,178           51,637
1       11,457           7,833
2       9,429            5,235
3       762              945
4       191              591
5       85               396
10      39               201
15      10               53
20      4                35
21-26   3, then 0 at 26  16
27-31                    13
32-44                    12
======  ===============  ============

Passes are counted from 0, as the router counts them.

The reroute came down to 945 violations in four passes, and then more
slowly than the first route, which reached 0 at its 26th pass. From pass 32
it stayed at 12 (M2 to M4: spacing, shorts, end of line; two cut
spacing on V4 and V5), with the router's later passes taking up to 18
minutes each. Its process was given a lower priority at 15:00 so that the
release run keeps the cores, and it was stopped at 15:58 in pass 45, still
at 12 (not converging; the 19 passes left to its limit of 64 would have
run past the session's end). No database was written and no sign-off run
was made on it; its markers are not known beyond the router's table.

Marker round, first trial
-------------------------

A probe ran one round of ``mce_eco_reroute_markers`` on the M5 pass's routed
top before any ECO (clean), with the three markers that its own first route
had at pass 25 (``tests/cases/eco_markers/markers.rpt``: shorts on M6 at
the pins of bank 0's inner data SRAM), reach 1 um, 6 threads. The detailed
route stopped in its first pass with DRT-1231 (a pin without an access
point) at a scan enable pin in bank 1, far from the markers. The nets of the
cells beside a marker include scan enable, test mode and reset nets that
span the die, which was taken as the cause; the second probe below rules it
out.
A second probe kept every net of more than 20 pins routed
(``MCE_ECO_MARKER_MAX_PINS``) and, on DRT-1231, routed again the nets
within four and then sixteen times the reach: it stopped on DRT-1231 at
the same scan enable pin in bank 1 (``u_bank_1.g_buffer[3].u_buffer.
buffer_data[416]``), whose net it had not touched, and was stopped in its
retry. So the pin's lost access does not come from the nets that the round
removes; the help's remedy (the wires of the nets on the named pin removed
too) needs the pin's name, which the router gives only in its log, not in
the error that the script catches. The marker rounds stay off
(``MCE_ECO_MARKER_ROUNDS = 0``).

The ECO's full reroute is now capped at 40 passes (``MCE_ECO_ROUTE_PASSES``),
which this run reached at 12 violations; passes 32 to 44 changed nothing and
each of the late ones took up to 18 minutes.

Judgement
---------

- Joined, the ECO stage's two sessions took 30 minutes (functional, to its
  hand-off, 09:37 to 10:07) and under 30 minutes (shift, to the start of its
  reroute, before 10:35) on this top, and one full reroute follows, where
  there were two extractions and two full reroutes before.
- The full signal reroute after an ECO converges to a few violations where
  the narrow reroute of the earlier record stalled at 5,521, but it does not
  reach 0 as the first route did. A last scripted step (the nets at the
  router's remaining markers, and those of the cells beside them, unrouted
  and routed again: ``mce_eco_reroute_markers``, commit 9c63491, off by
  default) follows from it; a cap on the ECO route's passes would stop the
  plateau's cost.
- The shift session's last miss (-8.8 ps at ``u_fence.fence_req_ready``) is
  a fence register on a port path; the hold step kept no delay cell there
  within the 20 ps setup margin, so the functional setup slack kept at that
  D pin is under 20 ps plus the cell's delay.
