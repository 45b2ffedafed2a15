.. ============================================================
.. 2026-12-30_top_route.rst  top on the current RTL: detailed route
.. ============================================================

Top on the current RTL: detailed route
======================================

The top's run on the current RTL and partition views (started at commit
1cbd2a6, flow of ec4fdf2; run record "Top: fence registers fixed before
placement") had ended its setup stage on the global route at -63.8 ps,
TNS -12.73 ns, hold -43.7 ps, with no overflow. This record holds its
detailed route, in the build folder of that run, with ``make mce_top-final``
and then ``make mce_top-route`` at 12 threads with nothing else on the top.

First detailed route (stopped, no database)
-------------------------------------------

Started at 21:45 on 29 December (``make mce_top-final``), 12 threads, peak
30.6 GB. Violations by pass (``5_2_route.log``, kept outside the build):

- pass 0: 54,977 (about 25 min); pass 1: 14,370 (29 min); pass 2: 13,152
  (30 min); pass 3: 1,378 (23 min);
- passes 4 to 9: 492, 268, 215, 198, 141, 83 (2 to 7 min each);
- passes 10 to 18: 38, 34, 34, 12, 12, 12, 2, 2, 2 (1 to 13 min each);
- passes 19 to 41: 1 at every pass (0 to 5 min each).

The release run's route (RTL before the repairs) took 1 h 24 min in all and
kept two markers from pass 15 to pass 63. This route reached its single
violation about 3 h in, and passes 19 to 41 took about 30 minutes without
removing it.

At 01:16 on 30 December, in its 42nd pass, the route was stopped by a
monitoring script of this session that was meant to stop the flow once the
routed top's final stage was made, before the ECO stage. Its pattern,
``results/6_eco.done``, also matched the partition's up-to-date ECO mark
that ``make mce_top-final`` prints at its start, so it stopped the route.
ORFS writes ``5_2_route.odb`` only at the route's end: no routed database
was written, and the 3.5 hours of routing are lost.

Cap on the route's passes
-------------------------

The ECO stage routes every signal net again (``MCE_ECO_REROUTE = all``),
so the first route's last markers do not reach the layout; the passes after
the route has come down to a few violations buy nothing there. The top's
detailed route now ends after 22 passes, numbered 0 to 21
(``DETAILED_ROUTE_END_ITERATION`` in the top's config, commit 3f1c383), a
few passes past where this route reached one violation. The route was
started again at 01:16 from the saved global route (``make
mce_top-route``), at the same thread count, so it repeats the first route's
passes. It was stopped at 01:30 in its first pass: at about three hours it
would have ended after this session's landing time, and the session's stop
ends every run, so no routed database could come of it here. The global
route's saved database (``5_1_grt.odb`` after its setup stage) is kept in
the build folder, and the route starts from it.

Schedule of the top's remaining stages
--------------------------------------

From the saved global route, measured on this run and the release run: the
detailed route about 3 h 05 min with the cap (12 threads), the final stage
about 10 min, the ECO's functional and shift sessions about 40 min, the
ECO's full reroute about 2 h (30 passes at most), the threshold-voltage
ECO about 30 min, the top's sign-off about 55 min at 8 threads, and its own
checks, flat timing and pin map about 30 min: about 7 h 30 min in all,
more than one session's six hours before its landing. The stages save
their databases and done marks, so the work goes in two sessions: the
detailed route, final stage and the ECO's functional and shift sessions
(``6_0_eco_shift.done``) in the first; the ECO's reroute, the
threshold-voltage ECO, sign-off and the own checks in the second.

Reading: parasitics with two corners loaded
-------------------------------------------

The notes on closing of the sign-off command (version 1.6d) say that with
several corners loaded, a SPEF read once left fast-corner hold about 6 ps
off sign-off's, and reading it with ``-corner`` for each corner equalled
sign-off's. The flow's sessions with both corners loaded (the ECO stage and
the threshold-voltage ECO) read the final SPEF once
(``mce_parasitics`` in ``flow/lib/timing.tcl``). The probe
``runs/probes/spef_per_corner.tcl`` compared the two on the signed-off
partition (run record "Partition laid out again for the ingress flush
match"; func constraints, slow and fast loaded):

=========================  =================  =================  ================
Worst slack (ps)           SPEF read once     Read per corner    Sign-off
=========================  =================  =================  ================
hold, FF, core_clk         +8.64              +10.64             +10.2 (func FF)
hold, FF, lnk_clk          +9.14              +10.22
setup, SS, core_clk        +11.62             +13.49             +11.7
=========================  =================  =================  ================

The order of the corners' reads does not change the per-corner figures. So
on this block the single read is 1.6 ps pessimistic in hold at FF and right
in setup at SS, and the read per corner is right in hold at FF and 1.8 ps
optimistic in setup at SS. The flow keeps the single read, which errs on
the safe side in both. The release run's top read hold about 0 ps in its
ECO stage and -5.4 ps at FF at sign-off, but that ECO's hold figure was
taken before its full reroute, so that gap is not explained by this
reading; it is to be read again on the ECO of this run.

Reading: global route estimates against extraction
--------------------------------------------------

On the release run's and the rebuild's tops, the routed top read 13 and 92
ps worse in setup than the end of the global route's setup stage (-151.8
against -138.8 ps, -167.5 against -75.5 ps), and the ECO's full reroute
read about 130 ps worse than the ECO's repair had (run record "Top rebuild
under the 320 ps pin limit"). The probe ``runs/probes/estimate_bias.tcl``
times one routed netlist twice, slow corner alone, func constraints: from
its final SPEF, and from a fresh global route's estimates with the flow's
layer adjustments. On the signed-off partition (run record "Partition laid
out again for the ingress flush match"), 18,461 endpoints:

======================================  ==========================
Estimate minus extraction, setup slack  ps
======================================  ==========================
worst endpoint                          -15.9 against +11.7
median, all endpoints                   -4.0 (mean -6.6)
mean, 184 endpoints under 100 ps        -18.7
1st and 99th percentile                 -27.4 and +4.0
======================================  ==========================

So on the partition the global route's estimates are pessimistic, not
optimistic: the top's loss from global route to routed wires is not a
general bias of the estimates. It is to be read on the routed top with the
same probe (``make mce_top-orfs ORFS_TARGETS="run
RUN_SCRIPT=runs/probes/estimate_bias.tcl RUN_LOG_NAME_STEM=probe_estimate"``
with ``MCE_PROBE_OUT`` set), by class and by net, before the ECO stage's
reroute: the spine's long nets, the clock trunk (estimated on M5 at the
tree stage) and the partitions' pins are the first suspects; none has been
read yet.

Pin map
-------

The integration notes' pin map still showed the release views (the old
``credit_header`` width, no ``fence_wait``). ``make pin-map-early`` (new)
writes a LEF abstract of the top's ``5_1_grt`` database
(``flow/lib/abstract_lef.tcl``, in the flow's session at 2 threads) and
makes the tables from it and the partition's signed-off LEF view. Changes
against the release views: the partition's pins of the freeze outline
(``fence_wait`` added, ``credit_header[4:0]``, pins moved by up to 0.4 um),
812 top signal pins (810), and the supply straps of the current grid as the
abstract gives them. ``make pin-map`` makes the tables again from both final
views once the top is routed.

Reading: the worst classes on the saved global route
----------------------------------------------------

``runs/probes/grt_path.tcl`` printed the worst SS setup path of each of the
three worst classes on ``5_1_grt.odb`` (both corners loaded, the flow's
constraints, global route estimates; the same worst slack as the setup
stage's end, -63.8 ps):

- ``u_crossbar.b1_data[393]`` (-63.8 ps) from ``g_port[1].u_skid.read_pointer``:
  936 ps of data path. The pointer's QN drives a BUFx6f (fanout 7) and an
  INVx11 (fanout 12), the skid's select; then an AO21x1 drives 16.7 fF at a
  slew of 182.7 ps (84.7 ps, then 15.4 ps of wire), which the setup stage
  did not resize, and a chain of OR4, OR5 and OR3 gates of 1x drive
  (73.3, 70.1 and 47.4 ps) and the read mux's AO222 and AO21/AO221 stages.
  The launch clock reaches the pointer at 577.5 ps (late, through the tap
  of ``core_group_register_3_1``), the capture clock reaches the data
  register at 475.5 ps (early, through ``core_group_gate24_4_0`` and the
  clock gate copy ``u_crossbar.g_bank[1].u_gate.u_icg_copy_9``), with a
  pessimism credit of 20.7 ps. Without the 5% derates the two are about 550
  and 500 ps: the capture register lands about 47 ps before its tap's mean
  (547.6 ps in the clock step's tap table), while the taps' means are
  balanced (545.2 and 547.6 ps).
- ``u_crossbar.b1_be[54]`` (-55.3 ps): the same start and the same AO21x1,
  capture through ``u_icg_copy_22`` at 485.7 ps; its last AO221x1 drives
  9.5 fF (62.4 ps).
- ``u_drain.bus_data[6]`` (-45.7 ps) from ``u_drain.dbuf_rd_beat[1]``:
  launch at 581.3 ps, capture through ``u_drain.u_bus_gate.u_icg_copy_7``
  at 497.6 ps.

So the three classes run from a plain register late in its tree to a gated
register early in its own, and in the crossbar class one weak gate drives a
long net. ``runs/probes/grt_skew_room.tcl`` measured the room for a later
capture clock at these register groups (global route estimates):

===========================  =========  ============  =============  =============  =============
Registers                    Count      Setup in      Setup out      Hold in, SS    Hold in, FF
===========================  =========  ============  =============  =============  =============
``u_crossbar.b1_data*``      512        -63.8         +290.7         +27.4          +8.1
``u_crossbar.b1_be*``        64         -55.3         +165.2         +33.7          +11.3
``u_drain.bus_data*``        128        -45.7         +154.3         +135.4         +62.0
===========================  =========  ============  =============  =============  =============

A capture clock later by t gains t on the first column and loses t on the
other three. The drain's bus registers have room for about 50 ps with no
hold repair; the crossbar's bank 1 registers have room in setup but only
8.1 ps of FF hold, so a later clock there needs hold delay on their short
input paths. The other failing classes at this stage are the skid's own
registers (``in_ready`` -38.9 ps, ``read_pointer`` -31.4, ``entry_valid``
-31.0, from the same pointer) and bank 1's open line bytes and their clock
gate enables (-36.0 and -36.8 ps from ``u_open_line.line_index``).

The same probe with the bank 1 crossbar registers' ``b1_port`` (-34.3 ps in,
+247.0 ps out, +43.6 ps FF hold in) and ``b1_valid`` (-33.0 in, +2.8 out,
+60.3 in) shows that not every register behind those gates has room: the
valid bits launch paths with 2.8 ps to spare. A trial that put two BUFx2
ahead of the CLK pin of each clock gate copy of
``u_crossbar.g_bank[1].u_gate`` and ``u_drain.u_bus_gate`` in the same
session (``runs/probes/grt_gate_delay.tcl``) stopped with signal 8 (a
floating-point exception) at the insertion, before it printed any figure
after it; it stopped the same way with each buffer placed at its gate and
inside an incremental global route, and was not run further in this
session. The flow's own ``insert_buffer`` calls on leaf nets of the
``cfg_clk`` tree (the port registers' delay in
``flow/mce_top/clock_trunk.tcl``) run in its tree and global route clock
steps; why this one stops has not been read. Where the delay goes (the gate copies, the data registers alone,
or register copies of the skid's pointer for its fanout) is left to the
next layout run to decide from these figures.

Later clocks at clock gates and registers (ECO step, tried on the global route)
-------------------------------------------------------------------------------

Session of 30 December, second part. The route was started again from the
saved global route (``make mce_top-route``, 12 threads, 03:31) and ran
beside the probes below (3 threads each, on ``5_1_grt.odb``, nothing
written).

``runs/probes/grt_gate_skew.tcl`` traced each of the 433 failing SS setup
endpoints up its clock net: 386 sit behind 65 clock gates (the crossbar's
``g_bank[0]`` and ``g_bank[1]`` gate copies, the drain's bus gate copies,
bank 0 and bank 1 open line byte gates); 47 behind none (the crossbar
skids). Per gate it printed the worst setup into its registers, the worst
setup of the paths they launch, and their FF hold. A first trial, with
buffers made by odb at each gate (``insert_buffer`` had stopped with signal 8
on these pins), showed one BUFx2 ahead of a gate's CLK pin moving its
registers' clock 25 to 31 ps later at SS.

The ECO stage now has that step, ahead of its repairs
(``flow/lib/gate_skew.tcl``, called from ``flow/mce_top/eco.tcl``):

- gate rounds: each gate of a register failing by more than 5 ps takes one
  BUFx2 ahead of its CLK pin, if the paths its registers launch keep 20 ps
  after a stage of 28 ps; up to three rounds;
- register rounds: each register still failing takes one BUFx2 ahead of
  its own CLK pin under the same limits; up to two rounds.

The same code, run by the probe on the saved global route, then legalized
and routed by an incremental global route (global route estimates, both
corners loaded):

==========================  ============  ============  ==============
Global route, SS setup      Worst (ps)    TNS (ns)      Failing ends
==========================  ============  ============  ==============
as saved                    -63.8         -12.73        433
three gate rounds           -48.2         -1.31         68
and two register rounds     -30.7         -0.20         23
==========================  ============  ============  ==============

The gate rounds put 125 buffers ahead of 65 gates and the register rounds
91 ahead of 53 registers (216 in all). The gates with no room are bank 1
gate copies whose valid and port registers launch paths with under 20 ps to
spare. Of the 23 endpoints left, nearly all are in the crossbar skids,
whose read pointer both launches and captures the worst paths (-30.7 ps at
``g_port[4].u_skid.read_pointer``); the ECO's setup repair comes after the
step. The cost is hold: before any repair, hold at SS fell from -43.7 to
-71.4 ps and at FF from -40.5 to -49.2 ps, on the scan inputs of delayed
registers whose chain neighbours keep their clocks and on the bank
registers' short inputs. The ECO's hold repair follows the step. These are
global route figures; the routed figures are in the next section.

Detailed route and the ECO's repair sessions (current RTL)
----------------------------------------------------------

``make mce_top-route`` from the saved global route, 12 threads, 03:31 to
06:30 (``5_2_route.log``: 2 h 58 min 55 s, peak 31.2 GB): 22 passes, one
violation left (a short of net ``_041515_`` to VDD on M4 at 56.60, 107.18
um), 1,203,388 um of wire. The final stage, the ECO's functional session
and its shift session then ran (``6_0_eco_shift.done``, 06:30 to 07:24, ECO
scripts of commit e20386d).
Picture of the routed top before the ECO: ``runs/pictures/mce_top_current_routed_layout.png``.

Routed top, before the ECO (``6_0_eco.log``, flow constraints, SS and FF
loaded, final SPEF read once): setup -164.1 ps, TNS -46.87 ns, hold -44.6
ps. The global route's setup stage had read -63.8 ps on the same cells.

The ECO's functional session, in order (same log):

=======================================  ============  ============  ============
Step                                     Setup (ps)    TNS (ns)      Hold (ps)
=======================================  ============  ============  ============
read                                     -164.1        -46.87        -44.6
tap balance (4 passes, worst tap 11.9)   -164.4        -45.66
gate rounds: 284 buffers, 163 gates      -118.8        -16.71        -71.5
register rounds: 681 buffers, 404 regs   -83.3         -5.89         -103.7
setup repair (476 resized, 6 cloned)     +0.07         0             
hold repair (983 endpoints at start)     +0.07         0             +5.0
=======================================  ============  ============  ============

The shift session then repaired hold in shift (264 endpoints, 314 cells)
with the functional setup slack kept, and removed the wires of every
signal net for the reroute (102,349 nets, 3,842 changed cells). These ECO
figures time new and changed nets without wire (the routed SPEF is kept),
so they are not routed figures: the earlier tops lost about 130 ps from the
ECO's figures to its reroute. The reroute (``6_0_eco_detail.done``) started
at 07:30 and was still in its second pass (10,095 violations after the
first) when this session landed; the session's stop ends it, and it starts
again from ``6_0_eco_shift.done``.

Reading: global route estimates against extraction on the routed top
---------------------------------------------------------------------

``runs/probes/estimate_bias.tcl`` on the routed top (``6_final``, before
the ECO; slow corner alone, func constraints), 40,723 endpoints:

======================================  ==========================
Estimate minus extraction, setup slack  ps
======================================  ==========================
worst endpoint                          -63.8 against -164.1
median, all endpoints                   +0.35 (mean +8.5)
mean, 2,447 endpoints under 100 ps      +31.6
1st and 99th percentile                 -14.1 and +58.9
======================================  ==========================

Unlike the partition, the top's estimates are optimistic, and the more so
the worse the endpoint. By class (worst extraction against worst estimate):
the drain's ``bus_data`` -164.1 against -45.6 (mean gap 38.2 ps), the
crossbar's bank data and byte enables -125.3 and -123.5 against -63.8 and
-55.3, the fence's ``fence_ack_source`` -108.2 against -4.6, the bank
ports and valids about -100 against -34, the skids -84 to -74 against -39
to -31, the open line bytes -72.5 against -36.0.

``runs/probes/routed_path.tcl`` printed the worst path of three of them
both ways. On ``u_drain.bus_data[6]`` (-164.1 against -45.7) the launch
clock is 15 ps earlier extracted (566.0 against 581.3 ps at
``u_drain.dbuf_rd_beat[1]``) and the capture clock about the same; the loss
is in the data path, 104 ps longer: the read beat select's buffer tree
(fanouts 6, 5, 3, 41 and 79; the last a BUFx6f driving 54.9 fF) takes 60.7
ps more to the OA211 at its far end (275.6 against 214.9 ps, slew 36.6),
the BUFx3 ahead of it 26.6 ps more, and the last OA21 10.7 ps more on a
32.4 fF net. So the high-fanout select nets of the wide read muxes, long
in the routed top, are where the estimates fall short; the layers that the
router gave those nets have not been read. The next session reads the
routed ECO result with the same probes before its threshold-voltage ECO.
