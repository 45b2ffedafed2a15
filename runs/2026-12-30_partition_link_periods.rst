.. ============================================================
.. 2026-12-30_partition_link_periods.rst  partition laid out again, flush restart flag
.. ============================================================

Partition laid out again for the flush restart flag
===================================================

A fence from a source that held nothing, accepted 2 to 6 core cycles after
its source's ``lnk_rst_n`` fell, was answered on C + 4 at link periods of
0.8 and 0.85 ns and on C + 5 at 1.1 to 1.25 ns. At a flush's start the
index that the hold match compares restarts on the flush's first core edge,
while the synchronized write pointer restarts when the link side's
restarted pointer has crossed its synchronizer, a cycle before or after
``core_flush`` rises. The ingress now keeps a flag that the restarted
pointer has been seen in the flush (commit b7d953d); until it is set the
hold is at its limit and a limit taken in the flush is cleared. A reading of
the RTL for the same kind of cause found that the flag outlived a flush
when a second flush followed after a single core cycle; the flag now ends
with the flush's last cycle (commit e8bf277).

Testbench
---------

The link reset run (``test=reset_link``) now moves every link clock to
0.8, 0.85, 1.1, 1.2 and 1.25 ns in turn after its 30 cases at 1.0 ns, and
runs 200 cases at each: six one-beat writes of a source to six new lines
of groups 0 and 1, a fence that empties the source, the pin falling 2 to 40
core cycles later between core edges, and a fence accepted 2 to 6 core
cycles after the fall, which must be answered on edge C + 3 (commit
1cefb20). The run list stays at twelve, the sign-off command's limit.

==========  ======================  ======================  =================
Link (ns)   Before b7d953d          From b7d953d            Late answers
==========  ======================  ======================  =================
0.8         191 of 200 on C + 3     200 of 200              9 on C + 4
0.85        191 of 200              200 of 200              9 on C + 4
1.1         198 of 200              200 of 200              2 on C + 5
1.2         191 of 200              200 of 200              9 on C + 5
1.25        190 of 200              200 of 200              10 on C + 5
==========  ======================  ======================  =================

The run passes at ingress FIFO depths 6 and 10 as well (200 of 200 at each
period, and the fence run), and the four-state reset check passes (both
forms). The run takes about 64 s against 10 s before.

A second flush that follows the first after a single core cycle is reached
two ways within the specification: the link reset pin high for exactly two
link cycles between two resets (link periods 0.8 to 0.95 ns), or a link
reset falling as the link side leaves a core reset's flush. The link reset
and core reset runs end with 32 cases of each at 0.8, 0.85, 0.9 and 0.95 ns,
one beat accepted in the gap, a fence accepted 2 to 3 ns after the last
fall (commit ec3c299):

=========================  ======  ============================  =========
Sequence                   Cases   Ingress before e8bf277        Current
=========================  ======  ============================  =========
two link resets, gap 2     32      32 fail (C + 39 to C + 41,    32 on
                                   later beats before the        C + 3
                                   answer)
core reset, then link      32      32 fail (C + 40 to C + 42)    32 on
reset                                                            C + 3
=========================  ======  ============================  =========

The bench passes 12 of 12 runs on the current RTL (157.8 s in all on a
loaded machine; the link reset run 73.5 s).

Left open: a fence accepted less than 2 ns after the pin's fall, with the
dropped beat still in the FIFO, is still answered on C + 4 in some phases
(trigger of the core reset then link reset with the fence on R0 + 14: 115
of 640 cases at 0.8 ns, 64 of 1,280 at 0.95 ns, in scratch runs outside the
bench). The interface does not say how soon after the pin's fall a source
counts as in link reset; the bench holds the answer to C + 3 from 2 core
cycles after the fall, as the sweep above does.

Layout
------

A first layout on b7d953d (12 threads) was stopped in its detailed route at
17:00, when the second mend came, and started again from synthesis at
17:00:55 on e8bf277, in the outline of the RTL freeze (94.176 x 85.32 um),
with 12 threads through the detailed route and in the ECO stage (commit
b7d953d sets the count, since nothing of size runs beside the partition).

====================  ==============================================================
Stage                 Result
====================  ==============================================================
synthesis             22,384 cells (22,387 in the run of 35bdf5c), 3,998.4 um2;
                      the core at 58% is 8,024.3 um2 in the frozen outline
tree and hold         shift at both corners, then the fast corner: hold +10.0 ps,
                      setup -5.3 ps on placement estimates (17:22 to 17:37)
global route          no overflow, 37.72% usage, 243,616 um
detailed route        0 violations after 2 h 00 min on 12 threads (14,350, 2,294,
                      1,765, 99, 5, 5 and 0 by pass), 185,396 um, peak 15.1 GB
ECO stage             functional slack written (+18.05 ps setup, own timing on
                      the SPEF); hold repaired from -0.42 to +2.92 ps, setup
                      +18.40 ps, 509 new, moved or resized cells; the wires of
                      24,674 nets removed at 19:50 for the reroute, which was
                      stopped at 19:52 (below)
====================  ==============================================================

The detailed route took longer on 12 threads than the run of 35bdf5c on 7
(1 h 22 min), on a build machine that was replaced between the two runs.
Its first three passes took about 20 minutes each. The cause was not
read.

Not run
-------

The ECO stage's reroute of every signal net took 1 h 29 min on 8 threads
in the run of 35bdf5c, and the first route of this run took 2 h on 12, so
it could not end before this session's landing, and a session's stop ends
every run. It was stopped two minutes in, and the machine ran the
continuous integration instead. The ECO stage starts again from the routed
database (``5_route.odb``), then the views, sign-off and the own checks
(scan shift, cell shares, clock report, Liberty comparison). No figure of
this layout is a sign-off figure.

Weaknesses of the new bench cases, read while writing them:

- the second-flush cases need a beat accepted in the two-cycle gap; the
  bench reports how many were accepted but does not fail when none is,
  since the interface lets ``rx_ready`` stay low then;
- their phases come from scratch runs on the bench's fixed timeline, and at
  0.95 ns the failing window is about 0.1 ns wide, so a change earlier in
  either run could move cases out of it without a failure;
- a case that sees a dropped beat delivered accepts a later answer; in the
  core reset cases a line evicted before the group mask is written would be
  discarded, and the bench would then ask C + 3 of a legal later answer
  (no chosen case does this on the current RTL).

The top
-------

The top's build folder of 29 and 30 December (routed, through the ECO's
functional and shift sessions, run record "Top on the current RTL:
detailed route") was lost when the build machine was replaced, before the
ECO's reroute. Its next run starts from synthesis on this partition's
views. Two changes from that run's reading go into it:

- A synthesis trial of the top (``read_slang`` and ``synth -run :fine``,
  coarse cells) showed the drain's per-bank read selects ``dbuf_rd_beat``
  and ``dbuf_rd_buf`` merged with the sequencer's ``rd_beat`` and ``rd_buf``
  (``assign dbuf_rd_beat = { rd_beat, rd_beat }``): one 2-bit register drove
  the beat multiplexers of all eight drain buffers in both banks, the
  select tree that made the routed ``bus_data`` class 118 ps worse than its
  estimate. Both blocks are now marked ``keep`` (commit bf5513d), and the
  same trial shows three registers: ``u_drain.rd_beat``,
  ``u_bank_0.dbuf_rd_beat`` and ``u_bank_1.dbuf_rd_beat``.
- The later clocks at failing gated registers (three gate rounds, two
  register rounds) run in the global route's setup stage before its setup
  repair (commit 777656c); on the saved global route of 29 December they
  took setup from -63.8 to -30.7 ps (probe ``grt_gate_skew.tcl``).

Neither has been laid out.
